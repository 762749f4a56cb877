"""Bit-exact reference model of niltava_me at its ports, and the host side that feeds it."""

from dataclasses import dataclass, field

import numpy as np


WINDOW_WIDTH = 128
WINDOW_HEIGHT = 64
CU_SIZE = 16
SUBBLOCK_SIZE = 4
WINDOW_BANDS = 16
MAP_BANDS = 280
MAP_WORDS = 56
BANDS_PER_WORD = 5
RASTER_COLUMNS = 32
RASTER_ROWS = 16
COST_MAX = (1 << 20) - 1
MV_BITS = 18
ACCUMULATOR_BITS = 48
UNKNOWN = -1

OP_SEARCH = 0x1
OP_MAP_WRITE = 0x2
OP_MAP_SWAP = 0x3

END_LIMIT = 0
END_INVALID = 1
END_SINGULAR = 2
END_NOT_RUN = 3

CONTROL_RESET = 0xF

# 8-tap luma filters by 1/16 phase, H.266 8.5.6.3.2
LUMA_FILTER = {
    0: (0, 0, 0, 64, 0, 0, 0, 0),
    4: (-1, 4, -10, 58, 17, -5, 1, 0),
    8: (-1, 4, -11, 40, 40, -11, 4, -1),
    12: (0, 1, -5, 17, 58, -10, 4, -1),
}

# 6-tap affine filters by 1/16 phase, H.266 8.5.6.3.2, held as eight taps with zero ends
AFFINE_FILTER = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (0, 1, -3, 63, 4, -2, 1, 0),
    (0, 1, -5, 62, 8, -3, 1, 0),
    (0, 2, -8, 60, 13, -4, 1, 0),
    (0, 3, -10, 58, 17, -5, 1, 0),
    (0, 3, -11, 52, 26, -8, 2, 0),
    (0, 2, -9, 47, 31, -10, 3, 0),
    (0, 3, -11, 45, 34, -10, 3, 0),
    (0, 3, -11, 40, 40, -11, 3, 0),
    (0, 3, -10, 34, 45, -11, 3, 0),
    (0, 3, -10, 31, 47, -9, 2, 0),
    (0, 2, -8, 26, 52, -11, 3, 0),
    (0, 1, -5, 17, 58, -10, 3, 0),
    (0, 1, -4, 13, 60, -8, 2, 0),
    (0, 1, -3, 8, 62, -5, 1, 0),
    (0, 1, -2, 4, 63, -3, 1, 0),
)

NEIGHBOURS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))
HALF_INDEX = 512
QUARTER_INDEX = 520


# Bit fields

def get_field(value, low, width, signed=False):
    bits = (value >> low) & ((1 << width) - 1)
    if signed and bits >> (width - 1):
        bits -= 1 << width
    return bits


def put_field(value, low, width):
    return (value & ((1 << width) - 1)) << low


# Integer rules

def clip(value, low, high):
    return max(low, min(high, value))


def sat(value, width):
    return clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def clip18(value):
    return sat(value, MV_BITS)


def sign(value):
    return (value > 0) - (value < 0)


def bitlen(value):
    return abs(value).bit_length()


def rnd_shift(value, shift):
    if shift == 0:
        return value
    return sign(value) * ((abs(value) + (1 << (shift - 1))) >> shift)


def div_q16(numerator, denominator):
    quotient = (2 * abs(numerator) * (1 << 16) + abs(denominator)) // (2 * abs(denominator))
    return sat(sign(numerator) * sign(denominator) * quotient, 32)


def mvd_bits(difference):
    if difference == 0:
        return 1
    return 2 * (bitlen(difference) - 1) + 3


def mv_bits(mv_x, mv_y, mvp_x, mvp_y):
    return mvd_bits(mv_x - mvp_x) + mvd_bits(mv_y - mvp_y)


def affine_mv_bits(cp0, cp1, mvp_x, mvp_y):
    return (mvd_bits(cp0[0] - mvp_x) + mvd_bits(cp0[1] - mvp_y)
            + mvd_bits(cp1[0] - cp0[0]) + mvd_bits(cp1[1] - cp0[1]))


def cost(sad, lambda_, bits):
    return min(sad + ((lambda_ * bits) >> 4), COST_MAX)


def better(first, second):
    """True if candidate first beats second; each is (valid, cost, order) and order breaks ties."""
    if first[0] != second[0]:
        return first[0]
    if not first[0]:
        return first[2] < second[2]
    return (first[1], first[2]) < (second[1], second[2])


# Commands

@dataclass
class Search:
    tag: int = 0
    cu_x: int = 0
    cu_y: int = 0
    win_x: int = 0
    win_y: int = 0
    ref_idx: int = 0
    clamp: int = 0
    affine_limit: int = 0
    refill_mask: int = 0
    lambda_: int = 0
    mvp_x: int = 0
    mvp_y: int = 0
    start_mv_x: int = 0
    start_mv_y: int = 0
    cp0_x: int = 0
    cp0_y: int = 0
    cp1_x: int = 0
    cp1_y: int = 0

    @property
    def x0(self):
        return 8 * self.win_x

    @property
    def y0(self):
        return 4 * self.win_y


SEARCH_BEAT0 = (
    ('tag', 4, 8, False), ('cu_x', 12, 12, False), ('cu_y', 24, 12, False),
    ('win_x', 36, 11, True), ('win_y', 47, 10, True), ('ref_idx', 57, 2, False),
    ('clamp', 59, 1, False), ('affine_limit', 60, 2, False), ('refill_mask', 62, 8, False),
    ('lambda_', 70, 16, False), ('mvp_x', 86, 18, True), ('mvp_y', 104, 18, True),
)

SEARCH_BEAT1 = (
    ('start_mv_x', 0, 18, True), ('start_mv_y', 18, 18, True), ('cp0_x', 36, 18, True),
    ('cp0_y', 54, 18, True), ('cp1_x', 72, 18, True), ('cp1_y', 90, 18, True),
)


def encode_search(search, reserved0=0, reserved1=0):
    beat0 = OP_SEARCH | put_field(reserved0, 122, 6)
    for name, low, width, _ in SEARCH_BEAT0:
        beat0 |= put_field(getattr(search, name), low, width)
    beat1 = put_field(reserved1, 108, 20)
    for name, low, width, _ in SEARCH_BEAT1:
        beat1 |= put_field(getattr(search, name), low, width)
    return beat0, beat1


def decode_search(beat0, beat1):
    search = Search()
    for name, low, width, signed in SEARCH_BEAT0:
        setattr(search, name, get_field(beat0, low, width, signed))
    for name, low, width, signed in SEARCH_BEAT1:
        setattr(search, name, get_field(beat1, low, width, signed))
    return search


def encode_map_write(ref_idx, word, entries, reserved=0):
    beat = OP_MAP_WRITE | put_field(ref_idx, 4, 2) | put_field(word, 6, 6) | put_field(reserved, 72, 56)
    for k, extent in enumerate(entries):
        beat |= put_field(extent, 12 + 12 * k, 12)
    return beat


def encode_map_swap(reserved=0):
    return OP_MAP_SWAP | put_field(reserved, 4, 124)


# Results

def result_beats(tag, translational, affine):
    beat0 = put_field(tag, 0, 8)
    if translational.valid:
        beat0 |= (put_field(1, 9, 1) | put_field(translational.cost, 10, 20)
                  | put_field(translational.mv_x, 30, 18) | put_field(translational.mv_y, 48, 18)
                  | put_field(translational.index, 66, 10))
    beat1 = put_field(tag, 0, 8) | put_field(1, 8, 1)
    if affine.valid:
        beat1 |= (put_field(1, 9, 1) | put_field(affine.cost, 10, 20)
                  | put_field(affine.cp0[0], 30, 18) | put_field(affine.cp0[1], 48, 18)
                  | put_field(affine.cp1[0], 66, 18) | put_field(affine.cp1[1], 84, 18))
    beat1 |= put_field(affine.evaluations, 102, 2) | put_field(affine.end, 104, 2) | put_field(affine.best, 106, 2)
    return beat0, beat1


def decode_result(beat):
    fields = {'tag': get_field(beat, 0, 8), 'beat': get_field(beat, 8, 1), 'valid': get_field(beat, 9, 1),
              'cost': get_field(beat, 10, 20)}
    if fields['beat'] == 0:
        fields.update(mv_x=get_field(beat, 30, 18, True), mv_y=get_field(beat, 48, 18, True),
                      index=get_field(beat, 66, 10))
    else:
        fields.update(cp0_x=get_field(beat, 30, 18, True), cp0_y=get_field(beat, 48, 18, True),
                      cp1_x=get_field(beat, 66, 18, True), cp1_y=get_field(beat, 84, 18, True),
                      evaluations=get_field(beat, 102, 2), end=get_field(beat, 104, 2),
                      best=get_field(beat, 106, 2))
    return fields


# Reference access

def band(y):
    if y < 0:
        return 0
    return min(y >> 2, MAP_BANDS - 1)


class Reference:
    """The window and band extents as one search sees them."""

    def __init__(self, window, x0, y0, extents, clamp):
        self.window = window
        self.x0 = x0
        self.y0 = y0
        self.extents = extents
        self.clamp = clamp

    def row_inside(self, y):
        return self.y0 <= y <= self.y0 + WINDOW_HEIGHT - 1

    def extent(self, y):
        return self.extents[(y - self.y0) >> 2]

    def used_column(self, x, y):
        if self.clamp:
            return min(x, self.extent(y) - 1)
        return x

    def readable(self, x, y):
        if not self.row_inside(y):
            return False
        if self.clamp and self.extent(y) == 0:
            return False
        return self.x0 <= self.used_column(x, y) <= self.x0 + WINDOW_WIDTH - 1

    def sample(self, x, y):
        # Word column (x >>> 3) & 15, byte x & 7 is memory column x & 127.
        return int(self.window[y - self.y0][self.used_column(x, y) & (WINDOW_WIDTH - 1)])

    def plane(self, x_low, x_high, y_low, y_high):
        """Samples and readability over an inclusive rectangle; unreadable samples read as UNKNOWN."""
        height = y_high - y_low + 1
        width = x_high - x_low + 1
        values = np.full((height, width), UNKNOWN, dtype=np.int64)
        readable = np.zeros((height, width), dtype=bool)
        columns = np.arange(x_low, x_high + 1)
        for i in range(height):
            y = y_low + i
            if not self.row_inside(y):
                continue
            used = columns
            if self.clamp:
                extent = self.extent(y)
                if extent == 0:
                    continue
                used = np.minimum(columns, extent - 1)
            inside = (used >= self.x0) & (used <= self.x0 + WINDOW_WIDTH - 1)
            readable[i] = inside
            values[i, inside] = self.window[y - self.y0][used[inside] & (WINDOW_WIDTH - 1)]
        return values, readable


def footprint_status(reference, y_low, y_high, x_left, x_right):
    """Validity of a footprint by the per-row rule; returns (reasons, clamp kinds), valid when reasons is empty."""
    reasons = set()
    kinds = set()
    window_left = reference.x0
    window_right = reference.x0 + WINDOW_WIDTH - 1
    for y in range(y_low, y_high + 1):
        if not reference.row_inside(y):
            reasons.add('rows')
            continue
        left, right = x_left, x_right
        if reference.clamp:
            extent = reference.extent(y)
            if extent == 0:
                reasons.add('zero_extent')
                continue
            left = min(x_left, extent - 1)
            right = min(x_right, extent - 1)
            if extent - 1 < x_right:
                kinds.add('inside' if extent - 1 >= x_left else 'beyond')
        if left < window_left:
            reasons.add('extent_left' if left < x_left else 'left')
        if right > window_right:
            reasons.add('right')
    return frozenset(reasons), frozenset(kinds)


# Prediction

def interpolate(reference, xi, yi, fx, fy, width, height, table):
    """Separable prediction of H.266 8.5.6.3.2 for 8-bit video followed by default uni-prediction rounding."""
    horizontal = np.array(table[fx], dtype=np.int64)
    vertical = np.array(table[fy], dtype=np.int64)
    values, readable = reference.plane(xi - 3, xi + width + 3, yi - 3, yi + height + 3)

    # Samples under a non-zero tap
    column_used = np.zeros(width + 7, dtype=bool)
    for t in np.nonzero(horizontal)[0]:
        column_used[t:t + width] = True
    row_used = np.zeros(height + 7, dtype=bool)
    for k in np.nonzero(vertical)[0]:
        row_used[k:k + height] = True
    needed = np.outer(row_used, column_used)
    if not (readable[needed].all() and (values[needed] >= 0).all()):
        raise ValueError('prediction reads a sample outside the window or never written')
    values = np.where(needed, values, 0)

    intermediate = sum(horizontal[t] * values[:, t:t + width] for t in range(8))
    vertical_sum = sum(vertical[k] * intermediate[k:k + height, :] for k in range(8))
    return np.clip(((vertical_sum >> 6) + 32) >> 6, 0, 255)


def sad(source, prediction):
    return int(np.abs(source.astype(np.int64) - prediction).sum())


# Integer phase

def raster_origin(search):
    x_start = search.cu_x + (search.start_mv_x >> 4)
    y_start = search.cu_y + (search.start_mv_y >> 4)
    left = 8 * ((x_start - 12) >> 3)
    top = y_start - 8
    return left, top


@dataclass
class Candidate:
    index: int
    mv_x: int
    mv_y: int
    valid: bool
    reasons: frozenset = frozenset()
    kinds: frozenset = frozenset()
    sad: int = 0
    cost: int = 0

    def key(self):
        return (self.valid, self.cost, self.index)


def integer_phase(reference, search, source):
    left, top = raster_origin(search)
    values, readable = reference.plane(left, left + RASTER_COLUMNS + CU_SIZE - 2,
                                       top, top + RASTER_ROWS + CU_SIZE - 2)
    candidates = []
    for r in range(RASTER_ROWS):
        for c in range(RASTER_COLUMNS):
            x = left + c
            y = top + r
            mv_x = 16 * (x - search.cu_x)
            mv_y = 16 * (y - search.cu_y)
            reasons, kinds = footprint_status(reference, y, y + CU_SIZE - 1, x, x + CU_SIZE - 1)
            candidate = Candidate(32 * r + c, mv_x, mv_y, not reasons, reasons, kinds)
            block = values[r:r + CU_SIZE, c:c + CU_SIZE]
            if readable[r:r + CU_SIZE, c:c + CU_SIZE].all() != candidate.valid:
                raise AssertionError('footprint rule and sample readability disagree')
            if candidate.valid:
                if (block < 0).any():
                    raise ValueError('integer candidate reads a window sample never written')
                candidate.sad = sad(source, block)
                candidate.cost = cost(candidate.sad, search.lambda_,
                                      mv_bits(mv_x, mv_y, search.mvp_x, search.mvp_y))
            candidates.append(candidate)
    return candidates


def best_of(candidates):
    best = None
    for candidate in candidates:
        if best is None or better(candidate.key(), best.key()):
            best = candidate
    return best


# Fractional phase

def fractional_footprint(xi, yi, fx, fy):
    x_left, x_right = (xi - 3, xi + 19) if fx else (xi, xi + 15)
    y_low, y_high = (yi - 3, yi + 19) if fy else (yi, yi + 15)
    return y_low, y_high, x_left, x_right


def fractional_candidate(reference, search, source, index, mv_x, mv_y):
    xi = search.cu_x + (mv_x >> 4)
    yi = search.cu_y + (mv_y >> 4)
    fx = mv_x & 15
    fy = mv_y & 15
    y_low, y_high, x_left, x_right = fractional_footprint(xi, yi, fx, fy)
    reasons, kinds = footprint_status(reference, y_low, y_high, x_left, x_right)
    candidate = Candidate(index, mv_x, mv_y, not reasons, reasons, kinds)
    if candidate.valid:
        prediction = interpolate(reference, xi, yi, fx, fy, CU_SIZE, CU_SIZE, LUMA_FILTER)
        candidate.sad = sad(source, prediction)
        candidate.cost = cost(candidate.sad, search.lambda_,
                              mv_bits(mv_x, mv_y, search.mvp_x, search.mvp_y))
    return candidate


def fractional_phase(reference, search, source, integer_best):
    half = [fractional_candidate(reference, search, source, HALF_INDEX + k,
                                 integer_best.mv_x + 8 * dx, integer_best.mv_y + 8 * dy)
            for k, (dx, dy) in enumerate(NEIGHBOURS)]
    best_half = best_of([integer_best] + half)
    quarter = [fractional_candidate(reference, search, source, QUARTER_INDEX + k,
                                    best_half.mv_x + 4 * dx, best_half.mv_y + 4 * dy)
               for k, (dx, dy) in enumerate(NEIGHBOURS)]
    return half, quarter, best_of([best_half] + quarter)


# Affine phase

def round_subblock_mv(value):
    # H.266 8.5.2.14 with rightShift 7: rounds half toward zero.
    return (value + 64 - (1 if value >= 0 else 0)) >> 7


def fallback_mode(cp0, cp1):
    """fallbackModeTriggered of H.266 8.5.5.9 for uni-prediction and a 16x16 CU."""
    d_hor_x = (cp1[0] - cp0[0]) << 3
    d_ver_x = (cp1[1] - cp0[1]) << 3
    d_hor_y = -d_ver_x
    d_ver_y = d_hor_x

    def extent(value):
        return ((max(0, 4 * value) - min(0, 4 * value)) >> 11) + 9

    bx_wx_h, bx_hx_h = extent(2048 + d_hor_x), extent(d_ver_x)
    bx_wx_v, bx_hx_v = extent(d_hor_y), extent(2048 + d_ver_y)
    return not (bx_wx_h * bx_hx_h <= 165 and bx_wx_v * bx_hx_v <= 165)


def subblock_mvs(cp0, cp1, fallback=True):
    """4-parameter subblock MVs of H.266 8.5.5.9 for a 16x16 CU, indexed n = 4 sy + sx. A set in fallback
    mode gives every subblock the MV at the CU centre (8, 8); fallback=False derives each at its own centre."""
    d_hor_x = (cp1[0] - cp0[0]) << 3
    d_ver_x = (cp1[1] - cp0[1]) << 3
    d_hor_y = -d_ver_x
    d_ver_y = d_hor_x
    centre = fallback and fallback_mode(cp0, cp1)
    mvs = []
    for sy in range(4):
        for sx in range(4):
            xc = 8 if centre else 4 * sx + 2
            yc = 8 if centre else 4 * sy + 2
            mx = (cp0[0] << 7) + d_hor_x * xc + d_hor_y * yc
            my = (cp0[1] << 7) + d_ver_x * xc + d_ver_y * yc
            mvs.append((clip18(round_subblock_mv(mx)), clip18(round_subblock_mv(my))))
    return mvs


def subblock_position(search, n, mv):
    sx = n % 4
    sy = n // 4
    xi = search.cu_x + 4 * sx + (mv[0] >> 4)
    yi = search.cu_y + 4 * sy + (mv[1] >> 4)
    return xi, yi, mv[0] & 15, mv[1] & 15


def subblock_footprint(xi, yi, fx, fy):
    x_left, x_right = (xi - 2, xi + 6) if fx else (xi, xi + 3)
    y_low, y_high = (yi - 2, yi + 6) if fy else (yi, yi + 3)
    return y_low, y_high, x_left, x_right


def affine_verdict(reference, search, mvs):
    reasons = set()
    kinds = set()
    for n, mv in enumerate(mvs):
        xi, yi, fx, fy = subblock_position(search, n, mv)
        sub_reasons, sub_kinds = footprint_status(reference, *subblock_footprint(xi, yi, fx, fy))
        reasons |= sub_reasons
        kinds |= sub_kinds
    return frozenset(reasons), frozenset(kinds)


def affine_prediction(reference, search, mvs):
    prediction = np.zeros((CU_SIZE, CU_SIZE), dtype=np.int64)
    for n, mv in enumerate(mvs):
        xi, yi, fx, fy = subblock_position(search, n, mv)
        row = 4 * (n // 4)
        column = 4 * (n % 4)
        prediction[row:row + 4, column:column + 4] = interpolate(
            reference, xi, yi, fx, fy, SUBBLOCK_SIZE, SUBBLOCK_SIZE, AFFINE_FILTER)
    return prediction


def normal_equations(source, prediction):
    """Gradient normal equations A q = B of the 4-parameter update, summed over the 256 samples."""
    p = prediction.astype(np.int64)
    error = source.astype(np.int64) - p
    right = np.minimum(np.arange(16) + 1, 15)
    left = np.maximum(np.arange(16) - 1, 0)
    gx = p[:, right] - p[:, left]
    gy = p[right, :] - p[left, :]
    y, x = np.mgrid[0:16, 0:16]
    phi = (gx, gy, gx * x + gy * y, gy * x - gx * y)
    a = [[int((phi[k] * phi[l]).sum()) for l in range(4)] for k in range(4)]
    b = [int((phi[k] * error).sum()) for k in range(4)]
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for value in [v for row in a for v in row] + b:
        if not -limit <= value < limit:
            raise AssertionError('normal equation sum exceeds the 48-bit accumulator')
    return a, b


def solve(a, b):
    """Q16.16 solve of the 4x4 system; returns q or None for a zero or negative pivot."""
    largest = max([abs(v) for row in a for v in row] + [abs(v) for v in b])
    shift = max(0, bitlen(largest) - 24)
    m = [[rnd_shift(a[k][l], shift) for l in range(4)] + [rnd_shift(b[k], shift)] for k in range(4)]

    # Forward elimination
    for p in range(4):
        if m[p][p] <= 0:
            return None
        for r in range(p + 1, 4):
            factor = div_q16(m[r][p], m[p][p])
            for c in range(p + 1, 5):
                m[r][c] = sat(m[r][c] - rnd_shift(factor * m[p][c], 16), 40)

    # Back substitution
    q = [0, 0, 0, 0]
    for p in range(3, -1, -1):
        total = m[p][4] - sum(rnd_shift(m[p][c] * q[c], 16) for c in range(p + 1, 4))
        q[p] = div_q16(sat(total, 40), m[p][p])
    return q


def update_control_points(cp0, cp1, q):
    dv0_x = rnd_shift(q[0], 11)
    dv0_y = rnd_shift(q[1], 11)
    dv1_x = rnd_shift(q[0] + 16 * q[2], 11)
    dv1_y = rnd_shift(q[1] + 16 * q[3], 11)
    return ((clip18(cp0[0] + dv0_x), clip18(cp0[1] + dv0_y)),
            (clip18(cp1[0] + dv1_x), clip18(cp1[1] + dv1_y)))


@dataclass
class Evaluation:
    number: int
    cp0: tuple
    cp1: tuple
    valid: bool
    reasons: frozenset
    kinds: frozenset
    sad: int = 0
    cost: int = 0
    q: list = None


@dataclass
class AffineResult:
    valid: bool = False
    cost: int = 0
    cp0: tuple = (0, 0)
    cp1: tuple = (0, 0)
    evaluations: int = 0
    end: int = END_NOT_RUN
    best: int = 0
    trace: list = field(default_factory=list)


def affine_phase(reference, search, source, limit):
    result = AffineResult()
    if limit == 0:
        return result
    cp0 = (search.cp0_x, search.cp0_y)
    cp1 = (search.cp1_x, search.cp1_y)
    best = None
    # A set that fails its verdict still counts as an evaluation, so an invalid first set reports one.
    for number in range(1, limit + 1):
        result.evaluations = number
        mvs = subblock_mvs(cp0, cp1)
        reasons, kinds = affine_verdict(reference, search, mvs)
        evaluation = Evaluation(number, cp0, cp1, not reasons, reasons, kinds)
        result.trace.append(evaluation)
        if reasons:
            result.end = END_INVALID
            break

        # Prediction and cost
        prediction = affine_prediction(reference, search, mvs)
        evaluation.sad = sad(source, prediction)
        evaluation.cost = cost(evaluation.sad, search.lambda_,
                               affine_mv_bits(cp0, cp1, search.mvp_x, search.mvp_y))
        if best is None or evaluation.cost < best.cost:
            best = evaluation
        if number == limit:
            result.end = END_LIMIT
            break

        # Update
        q = solve(*normal_equations(source, prediction))
        evaluation.q = q
        if q is None:
            result.end = END_SINGULAR
            break
        cp0, cp1 = update_control_points(cp0, cp1, q)

    if best is not None:
        result.valid = True
        result.cost = best.cost
        result.cp0 = best.cp0
        result.cp1 = best.cp1
        result.best = best.number
    return result


# Search

@dataclass
class Translational:
    valid: bool = False
    cost: int = 0
    mv_x: int = 0
    mv_y: int = 0
    index: int = 0


@dataclass
class SearchTrace:
    search: Search
    extents: list
    integer: list
    integer_best: Candidate
    half: list
    quarter: list
    translational: Translational
    affine: AffineResult
    limit: int
    frac_enable: bool
    window: np.ndarray
    source: np.ndarray


def run_search(window, extents, search, source, frac_enable=True, affine_cap=3):
    reference = Reference(window, search.x0, search.y0, extents, search.clamp)
    integer = integer_phase(reference, search, source)
    integer_best = best_of(integer)
    best = integer_best
    half, quarter = [], []
    if frac_enable and integer_best.valid:
        half, quarter, best = fractional_phase(reference, search, source, integer_best)
    translational = Translational()
    if best.valid:
        translational = Translational(True, best.cost, best.mv_x, best.mv_y, best.index)
    limit = min(search.affine_limit, affine_cap)
    affine = affine_phase(reference, search, source, limit)
    return SearchTrace(search, list(extents), integer, integer_best, half, quarter,
                       translational, affine, limit, frac_enable, window.copy(), source)


# Unit at its ports

class Unit:
    """Core state that persists across commands: window memory, both maps and the active map index."""

    def __init__(self, control=CONTROL_RESET):
        self.control = control
        self.map = np.full((2, 4, MAP_BANDS), UNKNOWN, dtype=np.int64)
        self.reset()

    def reset(self):
        # The map contents survive a core reset; the window is forgotten.
        self.active = 0
        self.window = np.full((WINDOW_HEIGHT, WINDOW_WIDTH), UNKNOWN, dtype=np.int64)

    @property
    def enable(self):
        return bool(self.control & 1)

    @property
    def frac_enable(self):
        return bool(self.control >> 1 & 1)

    @property
    def affine_cap(self):
        return self.control >> 2 & 3

    def map_write(self, beat):
        ref_idx = get_field(beat, 4, 2)
        word = get_field(beat, 6, 6)
        if word >= MAP_WORDS:
            return
        for k in range(BANDS_PER_WORD):
            self.map[1 - self.active, ref_idx, BANDS_PER_WORD * word + k] = get_field(beat, 12 + 12 * k, 12)

    def map_swap(self):
        self.active = 1 - self.active

    def refill(self, mask, beats):
        beat_iter = iter(beats)
        for stripe in range(8):
            if not mask >> stripe & 1:
                continue
            for row in range(WINDOW_HEIGHT):
                beat = next(beat_iter)
                for half in range(2):
                    column = 8 * (2 * stripe + half)
                    for k in range(8):
                        self.window[row, column + k] = get_field(beat, 64 * half + 8 * k, 8)

    def load_extents(self, search):
        extents = [int(self.map[self.active, search.ref_idx, band(search.y0 + 4 * k)])
                   for k in range(WINDOW_BANDS)]
        if UNKNOWN in extents:
            raise ValueError(f'search {search.tag} loads a band extent that was never written')
        return extents

    def search(self, search, source):
        extents = self.load_extents(search)
        trace = run_search(self.window, extents, search, source, self.frac_enable, self.affine_cap)
        beats = result_beats(search.tag, trace.translational, trace.affine)
        return beats, trace

    def run(self, cmd_beats, src_beats, refill_beats):
        """Process whole streams in command order; returns the result beats and one trace per search."""
        results = []
        traces = []
        if not self.enable:
            return results, traces
        src_next = 0
        refill_next = 0
        position = 0
        while position < len(cmd_beats):
            beat = cmd_beats[position]
            opcode = beat & 0xF
            if opcode == OP_SEARCH:
                search = decode_search(beat, cmd_beats[position + 1])
                position += 2
                refill_count = 64 * bin(search.refill_mask).count('1')
                self.refill(search.refill_mask, refill_beats[refill_next:refill_next + refill_count])
                refill_next += refill_count
                source = source_from_beats(src_beats[src_next:src_next + 32])
                src_next += 32
                beats, trace = self.search(search, source)
                results.extend(beats)
                traces.append(trace)
                continue
            if opcode == OP_MAP_WRITE:
                self.map_write(beat)
            elif opcode == OP_MAP_SWAP:
                self.map_swap()
            position += 1
        if src_next != len(src_beats) or refill_next != len(refill_beats):
            raise ValueError('source or refill stream does not match the searches')
        return results, traces


# Host side

def padded_sample(picture, x, y):
    height, width = picture.shape
    return int(picture[clip(y, 0, height - 1), clip(x, 0, width - 1)])


def refill_beats(picture, x0, y0, mask):
    """Refill beats for the stripes in mask of the window at (x0, y0), with the picture edge padded."""
    beats = []
    base_word = x0 >> 3
    for stripe in range(8):
        if not mask >> stripe & 1:
            continue
        for row in range(WINDOW_HEIGHT):
            beat = 0
            for half in range(2):
                word_column = 2 * stripe + half
                absolute_word = base_word + ((word_column - base_word) & 15)
                for k in range(8):
                    value = padded_sample(picture, 8 * absolute_word + k, y0 + row)
                    beat |= value << (64 * half + 8 * k)
            beats.append(beat)
    return beats


def stripe_of_column(x):
    return (x >> 4) & 7


def source_beats(block):
    beats = []
    for n in range(32):
        row = n >> 1
        column = 8 * (n & 1)
        beat = 0
        for k in range(8):
            beat |= int(block[row, column + k]) << (8 * k)
        beats.append(beat)
    return beats


def source_from_beats(beats):
    block = np.zeros((CU_SIZE, CU_SIZE), dtype=np.int64)
    for n, beat in enumerate(beats):
        for k in range(8):
            block[n >> 1, 8 * (n & 1) + k] = get_field(beat, 8 * k, 8)
    return block


def map_words_for_window(y0):
    return sorted({band(y0 + 4 * k) // BANDS_PER_WORD for k in range(WINDOW_BANDS)})


def map_write_beats(ref_idx, extents, words):
    """MAP_WRITE beats for the given words of one reference picture's 280 band extents."""
    return [encode_map_write(ref_idx, word, extents[BANDS_PER_WORD * word:BANDS_PER_WORD * word + BANDS_PER_WORD])
            for word in words]
