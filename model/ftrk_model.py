#!/usr/bin/env python3
# Feature tracker reference model

import sys
from operator import mul

WIDTH = 512
PLANE_WIDTHS = (512, 256, 128)

# Status codes
CONVERGED = 0
ITER_LIMIT = 1
LEFT_WINDOW = 2
LOW_TEXTURE = 3
AXI_ERROR = 4
NO_CORNER = 5
DETECTED = 6

PACKET_WORDS = 135
RING_STAGES = 78
LFSR_MASK = 0xB400
LFSR_DEFAULT_SEED = 0xACE1


# Integer helpers

def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap40(value):
    return wrap(value, 40)


def iteration_limit(max_iterations):
    return clamp(max_iterations, 1, 5)


# Configuration

class Config:
    def __init__(self, **fields):
        self.rows = 512
        self.harris_k = 10
        self.corner_threshold = 64
        self.start_delay = 1024
        self.base0 = 0x000000
        self.base1 = 0x100000
        self.base2 = 0x200000
        self.base3 = 0x300000
        self.hypotheses = 64
        self.max_draws = 32
        self.inlier_threshold = 128
        self.pivot_min = 16
        self.seed = 0xACE1
        self.control = 1
        self.det_min = [16] * 4
        self.epsilon = [2] * 4
        self.max_iterations = [5] * 4
        # Set the given fields, an int setting all four lanes of a lane field
        for name, value in fields.items():
            if not hasattr(self, name):
                raise AttributeError(f"no ring field {name}")
            if name in ("det_min", "epsilon", "max_iterations") and isinstance(value, int):
                value = [value] * 4
            setattr(self, name, value)

    # Results depend on which lane takes a feature unless the lanes agree.
    def lane_settings(self):
        settings = set(zip(self.det_min, self.epsilon, self.max_iterations))
        if len(settings) != 1:
            raise ValueError("lanes differ in det_min, epsilon or max_iterations, so results depend on lane assignment")
        return settings.pop()

    def ring_bytes(self):
        stages = []

        # Append little-endian fields
        def put(value, count):
            for i in range(count):
                stages.append((value >> (8 * i)) & 0xFF)

        put(self.rows, 2)
        put(self.harris_k, 1)
        put(self.corner_threshold, 2)
        put(self.start_delay, 3)
        for base in (self.base0, self.base1, self.base2, self.base3):
            put(base, 4)
        put(self.hypotheses, 1)
        put(self.max_draws, 1)
        put(self.inlier_threshold, 2)
        put(self.pivot_min, 2)
        put(self.seed, 2)
        put(self.control, 1)
        for lane in range(4):
            put(self.det_min[lane], 2)
            put(self.epsilon[lane], 1)
            put(self.max_iterations[lane], 1)
            put(0, 4)
        put(0, 13)
        assert len(stages) == RING_STAGES
        return stages


# Pyramid

def downsample(plane):
    result = []
    for y in range(0, len(plane), 2):
        upper = plane[y]
        lower = plane[y + 1]
        pairs = [a + b for a, b in zip(upper, lower)]
        result.append([(pairs[x] + pairs[x + 1] + 2) >> 2 for x in range(0, len(pairs), 2)])
    return result


def pyramid(frame, rows):
    level0 = [list(frame[y]) for y in range(rows)]
    level1 = downsample(level0)
    level2 = downsample(level1)
    return [level0, level1, level2]


# Corner detection

def harris_responses(frame, rows, harris_k):
    zero_row = [0] * WIDTH

    # Smooth rows horizontally for iy
    smooth_x = []
    for row in frame:
        line = [0] * WIDTH
        line[1:WIDTH - 1] = [a + 2 * b + c for a, b, c in zip(row, row[1:], row[2:])]
        smooth_x.append(line)

    # Take Sobel gradient products
    pxx = [zero_row] * rows
    pyy = [zero_row] * rows
    pxy = [zero_row] * rows
    for y in range(1, rows - 1):
        above = frame[y - 1]
        here = frame[y]
        below = frame[y + 1]
        smooth_y = [a + 2 * b + c for a, b, c in zip(above, here, below)]
        ix = [0] + [c - a for a, c in zip(smooth_y, smooth_y[2:])] + [0]
        iy = [c - a for a, c in zip(smooth_x[y - 1], smooth_x[y + 1])]
        iy[0] = 0
        iy[WIDTH - 1] = 0
        pxx[y] = [(g * g) >> 10 for g in ix]
        pyy[y] = [(g * g) >> 10 for g in iy]
        pxy[y] = [(g * h) >> 10 for g, h in zip(ix, iy)]

    # Sum products over 3 x 3 boxes
    def box(products, y):
        column = [a + b + c for a, b, c in zip(products[y - 1], products[y], products[y + 1])]
        line = [0] * WIDTH
        line[2:WIDTH - 2] = [a + b + c for a, b, c in zip(column[1:], column[2:], column[3:WIDTH - 1])]
        return line

    # Form the response
    responses = [zero_row] * rows
    for y in range(2, rows - 2):
        sxx = box(pxx, y)
        syy = box(pyy, y)
        sxy = box(pxy, y)
        line = []
        for a, b, c in zip(sxx, syy, sxy):
            trace = a + b
            line.append(a * b - c * c - ((harris_k * trace * trace) >> 8))
        line[0] = line[1] = line[WIDTH - 2] = line[WIDTH - 1] = 0
        responses[y] = line
    return responses


# Compress the response
def harris_scores(frame, rows, harris_k):
    return [[0 if response <= 0 else min(response >> 13, 65535) for response in line]
            for line in harris_responses(frame, rows, harris_k)]


def find_corners(scores, rows, corner_threshold):
    corners = []
    least = max(corner_threshold, 1)
    for y in range(3, rows - 3):
        above = scores[y - 1]
        here = scores[y]
        below = scores[y + 1]
        for x in range(3, WIDTH - 3):
            s = here[x]
            if s < least:
                continue
            if s > above[x - 1] and s > above[x] and s > above[x + 1] and s > here[x - 1] \
                    and s >= here[x + 1] and s >= below[x - 1] and s >= below[x] and s >= below[x + 1]:
                corners.append((s, x, y))
    return corners


def cell_height(rows):
    return (rows - 80) // 8


def detect(frame, rows, harris_k, corner_threshold):
    scores = harris_scores(frame, rows, harris_k)
    height = cell_height(rows)
    best = [None] * 128

    # Keep the first best corner of every cell
    for s, x, y in find_corners(scores, rows, corner_threshold):
        if not (40 <= x < 472 and 40 <= y < 40 + 8 * height):
            continue
        cell = 16 * ((y - 40) // height) + (x - 40) // 27
        if best[cell] is None or s > best[cell][0]:
            best[cell] = (s, x, y)

    return [(NO_CORNER, 0, 0) if entry is None else (DETECTED, entry[1], entry[2]) for entry in best]


# Tracking

def template_gradients(template):
    values = []
    grad_x = []
    grad_y = []
    for i in range(16):
        above = template[i]
        here = template[i + 1]
        below = template[i + 2]
        values.append(here[1:17])
        grad_x.append([c - a for a, c in zip(here, here[2:])])
        grad_y.append([c - a for a, c in zip(above[1:17], below[1:17])])
    return values, grad_x, grad_y


# Form the Hessian
def hessian(grad_x, grad_y):
    gxx = sum(sum(map(mul, row, row)) for row in grad_x)
    gyy = sum(sum(map(mul, row, row)) for row in grad_y)
    gxy = sum(sum(map(mul, a, b)) for a, b in zip(grad_x, grad_y))
    return gxx, gyy, gxy, gxx * gyy - gxy * gxy


def determinant(template):
    _, grad_x, grad_y = template_gradients(template)
    return hessian(grad_x, grad_y)[3]


def lk_level(template, window, start_x, start_y, det_min, epsilon, max_iterations):
    values, grad_x, grad_y = template_gradients(template)
    gxx, gyy, gxy, det = hessian(grad_x, grad_y)

    # A zero determinant cannot be divided by, so it ends the level even with det_min 0.
    if det < det_min << 20 or det == 0:
        return LOW_TEXTURE, 0, start_x, start_y

    scaled = [[64 * t for t in row] for row in values]
    limit = iteration_limit(max_iterations)
    ux = start_x
    uy = start_y
    iterations = 0
    status = ITER_LIMIT
    while True:
        if ux < 0 or uy < 0 or ux >= 1024 or uy >= 1024:
            status = LEFT_WINDOW
            break

        # Warp the patch and sum the error
        ax = ux & 63
        ay = uy & 63
        bx = ux >> 6
        by = uy >> 6
        w00 = (64 - ax) * (64 - ay)
        w01 = ax * (64 - ay)
        w10 = (64 - ax) * ay
        w11 = ax * ay
        bx_sum = 0
        by_sum = 0
        for i in range(16):
            upper = window[by + i]
            lower = window[by + i + 1]
            error = [((w00 * a + w01 * b + w10 * c + w11 * d + 32) >> 6) - t
                     for a, b, c, d, t in zip(upper[bx:bx + 16], upper[bx + 1:bx + 17],
                                              lower[bx:bx + 16], lower[bx + 1:bx + 17], scaled[i])]
            bx_sum += sum(map(mul, grad_x[i], error))
            by_sum += sum(map(mul, grad_y[i], error))

        # Apply the update
        nx = gyy * bx_sum - gxy * by_sum
        ny = gxx * by_sum - gxy * bx_sum
        dx = clamp(trunc_div(-2 * nx, det), -2047, 2047)
        dy = clamp(trunc_div(-2 * ny, det), -2047, 2047)
        ux += dx
        uy += dy
        iterations += 1

        if epsilon != 0 and abs(dx) <= epsilon and abs(dy) <= epsilon:
            status = CONVERGED
            break
        if iterations >= limit:
            break

    # Report the position as the 12-bit result field carries it
    return status, iterations, wrap(ux, 12), wrap(uy, 12)


def window_origin(px, py, level, rows):
    cx = px + 8 * 64
    cy = py + 8 * 64
    wx = clamp(((cx - 16 * 64 + 4 * 64) >> 9) * 8, 0, PLANE_WIDTHS[level] - 32)
    wy = clamp((cy - 16 * 64 + 32) >> 6, 0, (rows >> level) - 32)
    return wx, wy


def block(plane, left, top, size):
    return [plane[top + r][left:left + size] for r in range(size)]


def rows_hit(rule, level, first, count):
    if rule is None or rule[1] != level:
        return False
    return first <= rule[3] and first + count - 1 >= rule[2]


def track_feature(x, y, levels_n, levels_prev, rows, lane, error_rule=None):
    det_min, epsilon, max_iterations = lane
    template_rule = error_rule if error_rule is not None and error_rule[0] == "template" else None
    window_rule = error_rule if error_rule is not None and error_rule[0] == "window" else None
    reached_limit = False
    trace = []
    qx = qy = 0
    for level in (2, 1, 0):
        fx = x >> level
        fy = y >> level

        # Predict the patch position
        px = 64 * (fx - 8)
        py = 64 * (fy - 8)
        if level < 2:
            px += 2 * (qx - 64 * ((x >> (level + 1)) - 8))
            py += 2 * (qy - 64 * ((y >> (level + 1)) - 8))
        wx, wy = window_origin(px, py, level, rows)

        # Saturate the start to the command field
        start_x = saturate(px - 64 * wx, 12)
        start_y = saturate(py - 64 * wy, 12)

        template = block(levels_n[level], fx - 9, fy - 9, 18)
        window = block(levels_prev[level], wx, wy, 32)
        status, iterations, pos_x, pos_y = lk_level(template, window, start_x, start_y,
                                                     det_min, epsilon, max_iterations)
        trace.append((level, status, iterations, wx, wy, start_x, start_y, pos_x, pos_y))

        # Let an error response override the level result
        if rows_hit(template_rule, level, fy - 9, 18) or rows_hit(window_rule, level, wy, 32):
            return AXI_ERROR, 0, 0, trace

        if status in (LEFT_WINDOW, LOW_TEXTURE):
            return status, 0, 0, trace
        reached_limit = reached_limit or status == ITER_LIMIT
        qx = pos_x + 64 * wx
        qy = pos_y + 64 * wy

    u = (qx + 8 * 64) & 0xFFFF
    v = (qy + 8 * 64) & 0xFFFF
    return (ITER_LIMIT if reached_limit else CONVERGED), u, v, trace


# RANSAC

def lfsr_step(state):
    lsb = state & 1
    state >>= 1
    if lsb:
        state ^= LFSR_MASK
    return state


def normalise(entry, rows):
    status, x, y, u, v = entry
    center_y = rows // 2
    return 256 * (x - 256), 256 * (y - center_y), 4 * (u - 64 * 256), 4 * (v - 64 * center_y)


def solve(points, pivot_min):
    matrix = []
    for a, b, p, q in points:
        matrix.append([a, b, 65536, 0, 0, 0, wrap40(-((a * p) >> 16)), wrap40(-((b * p) >> 16)), p])
        matrix.append([0, 0, 0, a, b, 65536, wrap40(-((a * q) >> 16)), wrap40(-((b * q) >> 16)), q])

    # Eliminate with partial pivoting
    recip = [0] * 8
    for k in range(8):
        pivot = k
        for r in range(k + 1, 8):
            if abs(matrix[r][k]) > abs(matrix[pivot][k]):
                pivot = r
        magnitude = abs(matrix[pivot][k])

        # A zero pivot cannot be divided by, so it rejects even with pivot_min 0.
        if magnitude < pivot_min or magnitude == 0:
            return None, k
        matrix[k], matrix[pivot] = matrix[pivot], matrix[k]
        pivot_row = matrix[k]
        recip[k] = wrap40(trunc_div(1 << 32, pivot_row[k]))
        for r in range(k + 1, 8):
            row = matrix[r]
            factor = wrap40((row[k] * recip[k]) >> 16)
            for c in range(k + 1, 9):
                row[c] = wrap40(row[c] - ((factor * pivot_row[c]) >> 16))
            row[k] = 0

    # Substitute back
    h = [0] * 8
    for k in range(7, -1, -1):
        s = matrix[k][8]
        for c in range(k + 1, 8):
            s = wrap40(s - ((matrix[k][c] * h[c]) >> 16))
        h[k] = wrap40((s * recip[k]) >> 16)
    return h, None


def score(h, points, inlier_threshold):
    mask = 0
    count = 0
    for index, (a, b, p, q) in points:
        den = wrap40(((h[6] * a) >> 16) + ((h[7] * b) >> 16) + 65536)
        nu = wrap40(((h[0] * a) >> 16) + ((h[1] * b) >> 16) + h[2])
        nv = wrap40(((h[3] * a) >> 16) + ((h[4] * b) >> 16) + h[5])
        ex = wrap40(nu - ((p * den) >> 16))
        ey = wrap40(nv - ((q * den) >> 16))
        if den > 0 and abs(ex) + abs(ey) <= (4 * inlier_threshold * den) >> 16:
            mask |= 1 << index
            count += 1
    return count, mask


IDENTITY = [65536, 0, 0, 0, 65536, 0, 0, 0]


def ransac(entries, rows, cfg, log=None):
    valid = [i for i, entry in enumerate(entries) if entry[0] in (CONVERGED, ITER_LIMIT)]
    result = dict(round_status=1, h=list(IDENTITY), mask=0, inliers=0, solved=0,
                  valid=len(valid), repeats=0, invalid_draws=0, abandoned=0, rejected=0)
    if len(valid) < 4:
        return result

    points = {i: normalise(entries[i], rows) for i in valid}
    scored = [(i, points[i]) for i in valid]
    state = cfg.seed & 0xFFFF or LFSR_DEFAULT_SEED
    best = None
    for hypothesis in range(cfg.hypotheses):

        # Draw four distinct valid indices
        sample = []
        draws = 0
        repeats = 0
        while len(sample) < 4 and draws < cfg.max_draws:
            state = lfsr_step(state)
            draws += 1
            index = state & 127
            if index in sample:
                repeats += 1
            elif index not in points:
                result["invalid_draws"] += 1
            else:
                sample.append(index)
        result["repeats"] += repeats
        if len(sample) < 4:
            result["abandoned"] += 1
            if log is not None:
                log.append(dict(hypothesis=hypothesis, result="abandoned", sample=sample, draws=draws, repeats=repeats))
            continue

        h, column = solve([points[i] for i in sample], cfg.pivot_min)
        if h is None:
            result["rejected"] += 1
            if log is not None:
                log.append(dict(hypothesis=hypothesis, result="rejected", sample=sample, draws=draws,
                                repeats=repeats, column=column))
            continue
        result["solved"] += 1

        count, mask = score(h, scored, cfg.inlier_threshold)
        if log is not None:
            log.append(dict(hypothesis=hypothesis, result="solved", sample=sample, draws=draws,
                            repeats=repeats, inliers=count))
        if best is None or count > best[0]:
            best = (count, mask, h)

    if best is None:
        result["round_status"] = 2
        return result
    result.update(round_status=0, inliers=best[0], mask=best[1], h=best[2])
    return result


# Result packet

def entry_word(status, x, y, u, v):
    return status | x << 4 | y << 13 | (u & 0xFFFF) << 22 | (v & 0xFFFF) << 38


def track_round(frame_n, frame_prev, rows, cfg, error_rule=None):
    lane = cfg.lane_settings()
    levels_n = pyramid(frame_n, rows)
    levels_prev = pyramid(frame_prev, rows)
    features = detect(frame_n, rows, cfg.harris_k, cfg.corner_threshold)
    entries = []
    traces = []
    for status, x, y in features:
        if status == NO_CORNER:
            entries.append((NO_CORNER, 0, 0, 0, 0))
            traces.append([])
            continue
        status, u, v, trace = track_feature(x, y, levels_n, levels_prev, rows, lane, error_rule)
        entries.append((status, x, y, u, v))
        traces.append(trace)
    return entries, traces


def build_packet(frame_number, rows, entries, outcome):
    header = (frame_number & 0xFFFF) | outcome["valid"] << 16 | outcome["inliers"] << 24 \
        | outcome["solved"] << 32 | outcome["round_status"] << 40 | rows << 48
    words = [header]
    words += [entry_word(*entry) for entry in entries]
    words.append(outcome["mask"] & (2 ** 64 - 1))
    words.append(outcome["mask"] >> 64)
    h = outcome["h"]
    for i in range(0, 8, 2):
        words.append((h[i] & 0xFFFFFFFF) | (h[i + 1] & 0xFFFFFFFF) << 32)
    assert len(words) == PACKET_WORDS
    return words


# An error rule is (side, level, first_row, last_row), with side "template" for reads of frame_n
# and "window" for reads of frame_prev. Every read of that plane touching those rows gets SLVERR.
def round_packet(frame_n, frame_prev, rows, cfg, frame_number, error_rule=None):
    entries, _ = track_round(frame_n, frame_prev, rows, cfg, error_rule)
    outcome = ransac(entries, rows, cfg)
    return build_packet(frame_number, rows, entries, outcome)


# Self-test

def decode_entry(word):
    return (word & 0xF, (word >> 4) & 0x1FF, (word >> 13) & 0x1FF,
            (word >> 22) & 0xFFFF, (word >> 38) & 0xFFFF)


def translation_errors(entries, shift_x, shift_y):
    errors = []
    for status, x, y, u, v in entries:
        if status in (CONVERGED, ITER_LIMIT):
            errors.append(max(abs(u / 64 - (x + shift_x)), abs(v / 64 - (y + shift_y))))
    return errors


def translation_holds(entries, shift_x, shift_y, least_valid):
    errors = translation_errors(entries, shift_x, shift_y)
    return len(errors) >= least_valid and max(errors) <= 1 / 16


def map_normalised(h, a, b):
    den = h[6] * a / 65536 + h[7] * b / 65536 + 65536
    return ((h[0] * a / 65536 + h[1] * b / 65536 + h[2]) * 65536 / den,
            (h[3] * a / 65536 + h[4] * b / 65536 + h[5]) * 65536 / den)


def homography_holds(outcome, entries, rows, truth, outliers, tolerance):
    if outcome["round_status"] != 0:
        return False
    for index, entry in enumerate(entries):
        inlier = (outcome["mask"] >> index) & 1
        if entry[0] not in (CONVERGED, ITER_LIMIT):
            continue
        if inlier == (index in outliers):
            return False
        a, b, _, _ = normalise(entry, rows)
        p, q = map_normalised(outcome["h"], a, b)
        x, y = truth(entry[1], entry[2])
        if index not in outliers and max(abs(p / 256 + 256 - x), abs(q / 256 + rows // 2 - y)) > tolerance:
            return False
    return True


def selftest():
    import random
    import ftrk_scene

    results = []

    def check(name, passed):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}", flush=True)

    # Check the integer helpers
    check("trunc division and 40-bit wrap",
          trunc_div(-7, 2) == -3 and trunc_div(7, -2) == -3 and trunc_div(-7, -2) == 3
          and wrap40(1 << 39) == -(1 << 39) and wrap40(-1) == -1 and lfsr_step(1) == 0xB400)
    check("12-bit saturation", saturate(-3262, 12) == -2048 and saturate(4158, 12) == 2047
          and saturate(-2048, 12) == -2048 and saturate(2047, 12) == 2047 and saturate(-5, 12) == -5)

    # Check the pyramid rounding
    plane = [[1, 2, 3, 5], [4, 4, 0, 0]]
    check("pyramid rounded mean", downsample(plane) == [[3, 2]])

    # Check tracking on a flat and a shifted template
    rng = random.Random(7)
    window = [[rng.randint(0, 255) for _ in range(32)] for _ in range(32)]
    template = [row[7:25] for row in window[7:25]]
    status, iterations, pos_x, pos_y = lk_level(template, window, 8 * 64, 8 * 64, 16, 2, 5)
    check("zero motion converges in place", (status, iterations, pos_x, pos_y) == (CONVERGED, 1, 512, 512))
    status, iterations, _, _ = lk_level(template, window, 8 * 64, 8 * 64, 16, 0, 9)
    check("epsilon 0 runs the limit", (status, iterations) == (ITER_LIMIT, 5))
    flat_template = [[90] * 18 for _ in range(18)]
    check("flat template is low texture", lk_level(flat_template, window, 512, 512, 0, 2, 5)[0] == LOW_TEXTURE)
    check("start outside leaves window", lk_level(template, window, -1, 512, 16, 2, 5)[:2] == (LEFT_WINDOW, 0))

    # Track a textured frame under pure translation
    rows = 128
    margin = 32
    scene = ftrk_scene.texture(WIDTH + 2 * margin, rows + 2 * margin, 11, lattice=(27, cell_height(rows)))
    shift_x = 1.73
    shift_y = -0.61
    frame_prev = ftrk_scene.render(scene, margin, rows, ftrk_scene.homography(rows))
    frame_n = ftrk_scene.render(scene, margin, rows, ftrk_scene.homography(rows, tx=shift_x, ty=shift_y))
    cfg = Config(rows=rows)
    entries, _ = track_round(frame_n, frame_prev, rows, cfg)
    errors = translation_errors(entries, shift_x, shift_y)
    print(f"      {len(errors)} valid, largest error {max(errors, default=0):.4f} pixel", flush=True)
    check("translation recovered within 1/16 pixel", translation_holds(entries, shift_x, shift_y, 120))
    check("wrong translation is caught", not translation_holds(entries, shift_x + 0.125, shift_y, 120))

    # Check the packet fields
    packet = round_packet(frame_n, frame_prev, rows, cfg, 0x1234)
    header = packet[0]
    fields_agree = all(decode_entry(packet[1 + i]) == entries[i] for i in range(128))
    check("packet header and entries",
          fields_agree and header & 0xFFFF == 0x1234 and (header >> 16) & 0xFF == len(errors)
          and header >> 48 == rows and (header >> 40) & 0xF == 0)

    # Solve an exact homography with outliers
    truth_matrix = ftrk_scene.homography(rows, tx=2.5, ty=-1.25, angle=0.8, scale=1.01, px=2e-5, py=-1e-5)

    def truth(x, y):
        return ftrk_scene.apply(truth_matrix, x, y)

    exact = []
    outliers = {5, 17, 40, 77, 101, 126}
    for index in range(128):
        x = 40 + 27 * (index % 16) + rng.randint(0, 26)
        y = 40 + 6 * (index // 16) + rng.randint(0, 5)
        u, v = truth(x, y)
        if index in outliers:
            u += rng.choice((-1, 1)) * rng.uniform(3, 9)
            v += rng.choice((-1, 1)) * rng.uniform(3, 9)
        exact.append((CONVERGED, x, y, round(64 * u), round(64 * v)))
    exact[60] = (NO_CORNER, 0, 0, 0, 0)
    outcome = ransac(exact, rows, cfg)
    print(f"      {outcome['inliers']} inliers of {outcome['valid']}, {outcome['solved']} solved", flush=True)
    check("inliers found and mapped within 1 pixel", homography_holds(outcome, exact, rows, truth, outliers, 1))
    broken = list(exact)
    broken[3] = broken[3][:3] + (broken[3][3] + 640, broken[3][4])
    check("moved correspondence is caught",
          not homography_holds(ransac(broken, rows, cfg), broken, rows, truth, outliers, 1))

    # Solve from four spread points alone
    spread = [(NO_CORNER, 0, 0, 0, 0)] * 128
    for index, (x, y) in zip((0, 15, 112, 127), ((44, 44), (466, 44), (44, 84), (466, 84))):
        u, v = truth(x, y)
        spread[index] = (CONVERGED, x, y, round(64 * u), round(64 * v))
    outcome = ransac(spread, rows, Config(rows=rows, max_draws=255))
    print(f"      four points, {outcome['solved']} solved, {outcome['repeats']} repeated draws", flush=True)
    check("four spread points mapped within 1/16 pixel", homography_holds(outcome, spread, rows, truth, set(), 1 / 16))

    # Check the round status rules
    few = [(CONVERGED, 100, 60, 6400, 3840)] * 3 + [(NO_CORNER, 0, 0, 0, 0)] * 125
    check("three valid skips the solve", ransac(few, rows, cfg)["round_status"] == 1)
    line = [(CONVERGED, 100 + 50 * i, 64, 64 * (100 + 50 * i), 64 * 64) for i in range(6)] + [(NO_CORNER, 0, 0, 0, 0)] * 122
    collinear = ransac(line, rows, Config(rows=rows, max_draws=255))
    check("collinear sample is rejected", collinear["round_status"] == 2 and collinear["rejected"] > 0)

    passed = all(results)
    print("PASS" if passed else "FAIL", flush=True)
    return passed


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        print("usage: ftrk_model.py --selftest", file=sys.stderr)
        sys.exit(2)
    sys.exit(0 if selftest() else 1)
