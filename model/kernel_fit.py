"""Offline fit of the interpolation kernel into 128-bit segment words.

The kernel is a 32-tap sinc under the four-term Blackman-Harris window. Every
tap is cut into eight segments of 1/8 sample, and each segment is a cubic in
the local abscissa s = x / 4096 with coefficients c3..c0 in signed 32-bit words
scaled by 2^30. The fit runs in plain Python floats (no vector library) so the
words come out the same on every machine.
"""

import math
from functools import lru_cache

TAPS = 32
SEGMENTS = 8
CENTRE_TAP = 15
HALF_LENGTH = 16.0

COEF_SCALE_BITS = 30
X_BITS = 12
GRID_POINTS = 256

WINDOW_TERMS = (0.35875, 0.48829, 0.14128, 0.01168)


def window(t):
    u = (t + HALF_LENGTH) / (2.0 * HALF_LENGTH)
    a0, a1, a2, a3 = WINDOW_TERMS
    return (a0
            - a1 * math.cos(2.0 * math.pi * u)
            + a2 * math.cos(4.0 * math.pi * u)
            - a3 * math.cos(6.0 * math.pi * u))


def sinc(t):
    if t == 0.0:
        return 1.0
    return math.sin(math.pi * t) / (math.pi * t)


def kernel(t):
    if abs(t) > HALF_LENGTH:
        return 0.0
    return sinc(t) * window(t)


def tap_argument(tap, segment, x):
    return tap - CENTRE_TAP - (segment + x / 4096.0) / SEGMENTS


def _solve(matrix, vector):
    # Gaussian elimination with partial pivoting on a 4x4 system
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[row][k] -= factor * rows[column][k]
    solution = [0.0] * size
    for row in reversed(range(size)):
        total = rows[row][size]
        for k in range(row + 1, size):
            total -= rows[row][k] * solution[k]
        solution[row] = total / rows[row][row]
    return solution


def fit_segment(tap, segment):
    """Least-squares cubic over the segment, returned as (c3, c2, c1, c0) floats."""
    normal = [[0.0] * 4 for _ in range(4)]
    right = [0.0] * 4
    step = (1 << X_BITS) // GRID_POINTS
    for j in range(GRID_POINTS):
        x = j * step + step // 2
        s = x / 4096.0
        powers = (s ** 3, s ** 2, s, 1.0)
        value = kernel(tap_argument(tap, segment, x))
        for a in range(4):
            right[a] += powers[a] * value
            for b in range(4):
                normal[a][b] += powers[a] * powers[b]
    return _solve(normal, right)


def quantize(value):
    return int(math.floor(value * (1 << COEF_SCALE_BITS) + 0.5))


def pack_word(c3, c2, c1, c0):
    word = 0
    for part in (c3, c2, c1, c0):
        word = (word << 32) | (part & 0xFFFF_FFFF)
    return word


def unpack_word(word):
    parts = []
    for shift in (96, 64, 32, 0):
        part = (word >> shift) & 0xFFFF_FFFF
        parts.append(part - (1 << 32) if part >> 31 else part)
    return tuple(parts)


@lru_cache(maxsize=1)
def fitted_words():
    words = []
    for tap in range(TAPS):
        for segment in range(SEGMENTS):
            coefficients = fit_segment(tap, segment)
            words.append(pack_word(*(quantize(c) for c in coefficients)))
    return tuple(words)
