Algorithms
==========

This document gives the arithmetic of detection, tracking and RANSAC exactly, so that the reference model (``model/ftrk_model.py``) and the RTL give the same bits. All values are integers. ``>>`` is an arithmetic shift (floor for negative values), ``trunc(a / b)`` divides with the quotient rounded toward zero, and ``clamp(v, lo, hi)`` limits *v* to the range. Pixel (*x*, *y*) is column *x*, row *y*.

Corner detection
----------------

Detection runs on the pixel stream of frame N at one pixel per cycle. Pixels outside the frame are never used, because only pixels at least 40 from each edge can become features.

Gradients by the 3 x 3 Sobel operator, for 1 <= *x* <= 510 and 1 <= *y* <= rows - 2::

    ix = (I[y-1][x+1] + 2 I[y][x+1] + I[y+1][x+1]) - (I[y-1][x-1] + 2 I[y][x-1] + I[y+1][x-1])
    iy = (I[y+1][x-1] + 2 I[y+1][x] + I[y+1][x+1]) - (I[y-1][x-1] + 2 I[y-1][x] + I[y-1][x+1])

Gradient products, 10 bits (``pxx``, ``pyy``) and 11 bits signed (``pxy``)::

    pxx = (ix * ix) >> 10
    pyy = (iy * iy) >> 10
    pxy = (ix * iy) >> 10

Box sums over the 3 x 3 neighbourhood, for 2 <= *x* <= 509 and 2 <= *y* <= rows - 3::

    sxx = sum of pxx[y+j][x+i], i, j in -1..1     (and syy, sxy alike)

Response, with *k* the ring setting ``harris_k``::

    det   = sxx * syy - sxy * sxy
    trace = sxx + syy
    r     = det - ((harris_k * trace * trace) >> 8)

Compressed score, 16 bits::

    s = 0                         if r <= 0
    s = min(r >> 13, 65535)       otherwise

Non-maximum suppression, for 3 <= *x* <= 508 and 3 <= *y* <= rows - 4. Pixel (*x*, *y*) is a corner where ``s >= corner_threshold``, ``s > 0``, *s* is greater than each of its four neighbours that come earlier in raster order (the row above and the pixel to the left), and *s* is greater than or equal to each of the four that come later.

Grid. The area inside a 40-pixel border is divided into 16 columns of 27 pixels and 8 rows of ``h = (rows - 80) / 8`` pixels (6 at 128 rows, 54 at 512). A corner at (*x*, *y*) with 40 <= *x* < 472 and 40 <= *y* < 40 + 8 *h* falls in column ``(x - 40) / 27`` and row ``(y - 40) / h``. Corners outside that area are dropped. Each cell keeps the corner with the highest score, and the earlier in raster order where scores are equal. Feature *i* = 16 row + column. A cell without a corner gives status ``NO_CORNER`` with *x* = *y* = 0, a cell with one gives status ``DETECTED`` and its corner's position.

Tracking
--------

Each feature is tracked at levels 2, 1 and 0 in turn. At level *L* the feature lies at ``fx = x >> L``, ``fy = y >> L``. All positions below are in level-*L* pixels with 6 fractional bits (units of 1/64 pixel) unless they are called integer.

Template. The template is the 18 x 18 block of frame N's level *L* with its top-left pixel at integer (``fx - 9``, ``fy - 9``). Its patch is the inner 16 x 16, with top-left at (``fx - 8``, ``fy - 8``). For patch pixel (*i*, *j*), row *i* and column *j* from 0 to 15, with ``T`` indexed by template row and column::

    t  = T[i+1][j+1]
    tx = T[i+1][j+2] - T[i+1][j]
    ty = T[i+2][j+1] - T[i][j+1]

Hessian and determinant, once per level::

    gxx = sum of tx * tx       gxy = sum of tx * ty       gyy = sum of ty * ty
    det = gxx * gyy - gxy * gxy

If ``det < det_min * 2^20``, or ``det`` is zero, the level ends at once with status ``LOW_TEXTURE``, 0 iterations and the start position.

Window. The window is the 32 x 32 block of frame N-1's level *L* with its top-left at integer (``wx``, ``wy``), chosen by the fetch engine from the predicted patch position ``(px, py)`` in level coordinates::

    cx = px + 8*64                               predicted centre
    cy = py + 8*64
    wx = clamp(((cx - 16*64 + 4*64) >> 9) * 8, 0, width_L - 32)
    wy = clamp((cy - 16*64 + 32) >> 6, 0, rows_L - 32)

The command's start position is ``(px - 64 wx, py - 64 wy)``. At level 2 the prediction is the patch's own position, ``px = 64 (fx - 8)``. At a finer level it is twice the previous level's result, ``px = 64 (fx - 8) + 2 (qx - 64 (fx' - 8))`` with ``fx'`` the feature at the coarser level and ``qx`` the coarser result in its level coordinates.

Iteration. The lane holds the position ``(ux, uy)`` in window coordinates, starting at the command's start position. An iteration:

1. If ``ux < 0``, ``uy < 0``, ``ux >= 16*64`` or ``uy >= 16*64``, the level ends with status ``LEFT_WINDOW``.
2. With ``ax = ux & 63``, ``ay = uy & 63``, ``bx = ux >> 6``, ``by = uy >> 6`` and window pixels ``W``, the warped patch pixel (*i*, *j*) is::

       w = ((64-ax)(64-ay) W[by+i][bx+j] + ax (64-ay) W[by+i][bx+j+1]
            + (64-ax) ay W[by+i+1][bx+j] + ax ay W[by+i+1][bx+j+1] + 32) >> 6

3. The error and the two sums over the patch are::

       e  = w - 64 t
       bx_sum = sum of tx * e      by_sum = sum of ty * e

4. The update, in 1/64 pixel::

       nx = gyy * bx_sum - gxy * by_sum
       ny = gxx * by_sum - gxy * bx_sum
       dx = clamp(trunc(-2 nx / det), -2047, 2047)
       dy = clamp(trunc(-2 ny / det), -2047, 2047)
       ux = ux + dx
       uy = uy + dy

5. If ``epsilon`` is not zero, ``|dx| <= epsilon`` and ``|dy| <= epsilon``, the level ends with status ``CONVERGED``. An ``epsilon`` of zero disables convergence, so every level runs ``max_iterations`` iterations. Otherwise, after ``max_iterations`` iterations it ends with status ``ITER_LIMIT``, and else the next iteration starts at step 1.

A level that ends with ``LEFT_WINDOW`` in step 1 of a later iteration returns the position that failed the test, and that iteration is not counted. The result carries the final ``(ux, uy)``, and the top turns it into level coordinates, ``qx = ux + 64 wx``. Start positions travel in the command's 12-bit two's complement fields, and the fetch engine saturates a start outside -2048 to 2047 to the nearer end of that range, in x and y separately. A saturated start lies outside the window, so its level ends with ``LEFT_WINDOW`` in step 1 of the first iteration. Result positions travel in 12-bit two's complement fields as well, and a result outside -2048 to 2047 wraps.

The factor 2 in step 4 comes from the central differences, which are twice the gradient. The 6 fractional bits of the warp weights are the requirements' figure. The reference document (Requicha, *Digital Filtering Techniques for Broadband Beamforming*, section 1.2) treats a fractional shift as an FIR interpolation whose order is chosen to meet magnitude and phase tolerances, and bilinear interpolation is its two-tap case. It does not state a coefficient width. A 6-bit weight places the sample point within 1/128 pixel of its true place, below the 1/64 pixel step of the result.

Correspondence. After level 0 with status ``CONVERGED`` or ``ITER_LIMIT``, the feature's position in frame N-1 is ``u = qx + 8*64``, ``v = qy + 8*64`` (the patch centre), in level-0 pixels with 6 fractional bits. The feature's status is ``ITER_LIMIT`` if any level reached the limit, else ``CONVERGED``. A level that ends with ``LEFT_WINDOW`` or ``LOW_TEXTURE`` ends the feature with that status and *u* = *v* = 0. An AXI error response on any read of the template or window of a level ends the feature at that level with status ``AXI_ERROR`` and *u* = *v* = 0, before the level's result counts. Errors on reads for levels that the feature never reaches (a prefetched template) are ignored. Features with status ``NO_CORNER`` are not tracked.

RANSAC
------

RANSAC works on the valid correspondences (status 0 or 1) of the round, in normalized coordinates with 16 fractional bits. With ``c_x = 256`` and ``c_y = rows / 2``::

    a = 256 (x - c_x)         b = 256 (y - c_y)
    p = 4 (u - 64 c_x)        q = 4 (v - 64 c_y)

so that one unit is 1/65536 of 256 pixels. If fewer than four correspondences are valid, the round status is 1 and nothing below runs.

Sampling. A 16-bit Galois LFSR with mask 0xB400 is loaded with ``seed`` when RANSAC starts, after the round's last table write. A draw steps it once (``lsb = s & 1; s = s >> 1; if lsb: s = s ^ 0xB400``) and takes index ``s & 127``. A hypothesis draws until it holds four distinct valid indices, accepting a drawn index only if it is valid and not yet in the sample. If it needs more than ``max_draws`` draws it is abandoned and the next hypothesis starts with the LFSR where it stopped. ``hypotheses`` hypotheses are tried.

System. For sample point *k* = 0 to 3, in drawing order, rows 2 *k* and 2 *k* + 1 of the 8 x 9 matrix ``A`` are::

    [a, b, 65536, 0, 0, 0, -((a p) >> 16), -((b p) >> 16), p]
    [0, 0, 0, a, b, 65536, -((a q) >> 16), -((b q) >> 16), q]

Elimination, for column *k* = 0 to 7:

1. Pivot row: the row *r* >= *k* with the largest ``|A[r][k]|``, the lowest *r* on equal magnitudes. If that magnitude is below ``pivot_min``, the hypothesis is rejected. Otherwise rows *r* and *k* are swapped.
2. ``recip[k] = trunc(2^32 / A[k][k])``.
3. For each row *r* > *k*: ``f = (A[r][k] * recip[k]) >> 16``, then for *c* = *k* + 1 to 8, ``A[r][c] = A[r][c] - ((f * A[k][c]) >> 16)``, and ``A[r][k] = 0``.

Back substitution, for *k* = 7 down to 0::

    s = A[k][8] - sum over c = k+1..7 of ((A[k][c] * h[c]) >> 16)
    h[k] = (s * recip[k]) >> 16

Matrix entries, ``f``, ``recip``, ``s`` and ``h`` are kept in 40-bit two's complement and wrap there, and so are ``den``, ``nu``, ``nv``, ``ex`` and ``ey`` in scoring. Products are exact before their shift, and ``|ex| + |ey|`` and the threshold product are exact. A zero pivot rejects the hypothesis whatever ``pivot_min`` is. The packet carries the low 32 bits of each ``h``.

Factor ranges. Every product of the solve and of scoring has one factor from the following list, and the values that can wrap (``s``, ``h`` and ``den``) only ever appear as the other factor. The RTL's multiplier recodes this factor, so its range decides which radix-4 digits can ever be non-zero.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Factor
     - Largest magnitude
     - Reason
   * - ``a``, ``b``
     - 2^16, 114,432
     - *x* and *y* are 9-bit, and ``c_y`` is at least 64
   * - ``p``, ``q``
     - 196,604, 245,756
     - *u* and *v* are 16-bit
   * - ``4 inlier_threshold``
     - 262,140
     - the threshold is 16-bit
   * - ``f``
     - 2^16
     - the pivot is the largest magnitude in its column, so ``|A[r][k] recip[k]|`` is at most 2^32
   * - ``recip[k]``
     - 2^32
     - a pivot is at least 1 in magnitude
   * - entries of ``A``
     - below 2^26
     - the entries start below 2^18 (``|(a p) >> 16|`` is at most 2^18), and each elimination step adds ``(f A[k][c]) >> 16``, at most ``|A[k][c]| + 1``, so each of the seven steps that reach a row at most doubles the largest entry and adds 1

No factor therefore reaches 2^33 in magnitude. In 40-bit two's complement, bits 35 to 33 of such a factor are all 0 or all 1, and the radix-4 digit over them is 0. A digit of -2 there would need those bits at 100, which is a magnitude of 3 x 2^33 (2^34.6) or more.

Scoring. For each valid correspondence, against the hypothesis ``h``::

    den = ((h[6] a) >> 16) + ((h[7] b) >> 16) + 65536
    nu  = ((h[0] a) >> 16) + ((h[1] b) >> 16) + h[2]
    nv  = ((h[3] a) >> 16) + ((h[4] b) >> 16) + h[5]
    ex  = nu - ((p den) >> 16)
    ey  = nv - ((q den) >> 16)
    inlier  if den > 0 and |ex| + |ey| <= (4 inlier_threshold den) >> 16

The hypothesis with the most inliers is kept, the earlier one on equal counts. If no hypothesis was solved the round status is 2. The packet carries the kept hypothesis's ``h[0..7]``, its inlier count and its mask.
