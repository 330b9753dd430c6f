# Synthetic scenes

import math
import random

WIDTH = 512


def cuts(rng, length, shortest, longest):
    edges = [0]
    while edges[-1] < length:
        edges.append(edges[-1] + rng.randint(shortest, longest))
    return edges


def texture(width, height, seed, lattice):
    rng = random.Random(seed)

    # Tile with blocks of random size and level
    image = []
    row_edges = cuts(rng, height, 4, 9)
    for top, bottom in zip(row_edges, row_edges[1:]):
        line = []
        column_edges = cuts(rng, width, 4, 12)
        for left, right in zip(column_edges, column_edges[1:]):
            value = rng.uniform(20, 90) if rng.random() < 0.5 else rng.uniform(165, 235)
            line += [value] * (right - left)
        image += [line[:width] for _ in range(bottom - top)]
    image = image[:height]

    # Paint rectangles over the tiles
    for n in range(width * height // 600):
        w = rng.randint(8, 40)
        h = rng.randint(8, 40)
        left = rng.randint(-w + 1, width - 1)
        top = rng.randint(-h + 1, height - 1)
        value = rng.uniform(20, 90) if n % 2 else rng.uniform(165, 235)
        span = min(left + w, width) - max(left, 0)
        for y in range(max(top, 0), min(top + h, height)):
            image[y][max(left, 0):min(left + w, width)] = [value] * span

    # Mark a lattice at the detector's cell pitch
    # A 3 x 3 dot in every cell keeps a strong corner there when the random tiles leave a cell plain.
    pitch_x, pitch_y = lattice
    for top in range(rng.randint(0, pitch_y - 1), height - 3, pitch_y):
        for left in range(rng.randint(0, pitch_x - 1), width - 3, pitch_x):
            value = 10.0 if image[top + 1][left + 1] > 128 else 245.0
            for y in range(top, top + 3):
                image[y][left:left + 3] = [value] * 3
    return image


def flat(value, height, margin):
    return [[float(value)] * (WIDTH + 2 * margin) for _ in range(height + 2 * margin)]


def homography(rows, tx=0.0, ty=0.0, angle=0.0, scale=1.0, px=0.0, py=0.0):
    cx = 255.5
    cy = rows / 2 - 0.5
    c = scale * math.cos(math.radians(angle))
    s = scale * math.sin(math.radians(angle))

    # Turn and tilt about the frame centre
    to_centre = [[1.0, 0.0, -cx], [0.0, 1.0, -cy], [0.0, 0.0, 1.0]]
    motion = [[c, -s, 0.0], [s, c, 0.0], [px, py, 1.0]]
    back = [[1.0, 0.0, cx + tx], [0.0, 1.0, cy + ty], [0.0, 0.0, 1.0]]
    return compose(compose(to_centre, motion), back)


def apply(matrix, x, y):
    w = matrix[2][0] * x + matrix[2][1] * y + matrix[2][2]
    return ((matrix[0][0] * x + matrix[0][1] * y + matrix[0][2]) / w,
            (matrix[1][0] * x + matrix[1][1] * y + matrix[1][2]) / w)


def invert(matrix):
    (a, b, c), (d, e, f), (g, h, i) = matrix
    det = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    return [[(e * i - f * h) / det, (c * h - b * i) / det, (b * f - c * e) / det],
            [(f * g - d * i) / det, (a * i - c * g) / det, (c * d - a * f) / det],
            [(d * h - e * g) / det, (b * g - a * h) / det, (a * e - b * d) / det]]


# Apply first, then second
def compose(first, second):
    return [[sum(second[r][k] * first[k][c] for k in range(3)) for c in range(3)] for r in range(3)]


def render(scene, margin, rows, matrix):
    height = len(scene)
    width = len(scene[0])
    frame = []
    for y in range(rows):
        line = []
        # Sample the scene bilinearly
        for x in range(WIDTH):
            sx, sy = apply(matrix, x, y)
            sx += margin
            sy += margin
            ix = math.floor(sx)
            iy = math.floor(sy)
            fx = sx - ix
            fy = sy - iy
            ix = min(max(ix, 0), width - 2)
            iy = min(max(iy, 0), height - 2)
            upper = scene[iy]
            lower = scene[iy + 1]
            value = (upper[ix] * (1 - fx) + upper[ix + 1] * fx) * (1 - fy) \
                + (lower[ix] * (1 - fx) + lower[ix + 1] * fx) * fy
            line.append(min(max(int(value + 0.5), 0), 255))
        frame.append(line)
    return frame
