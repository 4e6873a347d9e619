#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lle_model.py    Bit-exact reference model of Gypsophila-LLE
# ----------------------------------------------------------------------------

import numpy as np

# ============================================================================
# Constants
# ============================================================================

COLUMNS         = 1024
PAIRS           = 512
FIRST_COLUMN    = 3
LAST_COLUMN     = 1020
MIN_ROWS        = 8
MAX_ROWS        = 1024

ATAN            = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
VECTORING_SCALE = 39797
ROTATION_START  = 9949
HALF_TURN       = 32768
NY_MINIMUM      = 4096
STRENGTH_MAX    = 511
OUTPUT_MAX      = 32767
NO_POINT        = 0x8000

CAL_BASE        = 0x1000
CAL_WORDS       = 3072

# Shadow registers: address -> (name, width, signed, reset value)
REGISTERS = {
    0x0010: ("KG0",       12, True,  545),
    0x0011: ("KG1",       12, True,  436),
    0x0012: ("KG2",       12, True,  224),
    0x0013: ("KG3",       12, True,  74),
    0x0015: ("KD1",       12, True,  194),
    0x0016: ("KD2",       12, True,  199),
    0x0017: ("KD3",       12, True,  98),
    0x0018: ("KE0",       12, True,  -242),
    0x0019: ("KE1",       12, True,  -108),
    0x001A: ("KE2",       12, True,  77),
    0x001B: ("KE3",       12, True,  98),
    0x0020: ("THRESHOLD", 16, False, 64),
    0x0021: ("WS",        8,  False, 4),
    0x0022: ("WP",        8,  False, 1),
    0x0023: ("WJ",        8,  False, 2),
    0x0024: ("CAPP",      10, False, 256),
    0x0025: ("CAPJ",      10, False, 256),
    0x0026: ("MINSCORE",  21, True,  0),
    0x0027: ("CALMODE",   1,  False, 0),
}
ADDRESS = {name: address for address, (name, _, _, _) in REGISTERS.items()}


# ============================================================================
# Integer helpers
# ============================================================================

def int64(value):
    return np.asarray(value, dtype=np.int64)


def sign_extend(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return np.clip(value, -32768, 32767)


def default_config():
    return {name: reset for name, _, _, reset in REGISTERS.values()}


def register_value(address, data):
    """Decode a 32-bit write to a shadow register into its field value."""
    name, width, signed, _ = REGISTERS[address]
    field = int(data) & ((1 << width) - 1)
    return name, sign_extend(field, width) if signed else field


def kernels_of(config):
    return {name: config[name] for name in
            ("KG0", "KG1", "KG2", "KG3", "KD1", "KD2", "KD3", "KE0", "KE1", "KE2", "KE3")}


# ============================================================================
# Filters
# ============================================================================

def vertical_filters(column, kernels):
    """column[..., j + 3] is p(i, j) for j = -3..3. Returns (VG, VD, VE)."""
    p = int64(column)
    k = kernels
    centre = p[..., 3]
    s = [None] + [p[..., 3 + j] + p[..., 3 - j] for j in (1, 2, 3)]
    d = [None] + [p[..., 3 + j] - p[..., 3 - j] for j in (1, 2, 3)]
    vg = (k["KG0"] * centre + k["KG1"] * s[1] + k["KG2"] * s[2] + k["KG3"] * s[3]) >> 7
    vd = (k["KD1"] * d[1] + k["KD2"] * d[2] + k["KD3"] * d[3]) >> 7
    ve = (k["KE0"] * centre + k["KE1"] * s[1] + k["KE2"] * s[2] + k["KE3"] * s[3]) >> 7
    return vg, vd, ve


def horizontal_filters(vg, vd, ve, kernels):
    """vg[..., i + 3] is VG(i) for i = -3..3. Returns (gx, gy, gxx, gxy, gyy)."""
    k = kernels
    vg, vd, ve = int64(vg), int64(vd), int64(ve)

    def odd(v, i):
        return v[..., 3 + i] - v[..., 3 - i]

    def even(v, i):
        return v[..., 3 + i] + v[..., 3 - i]

    def smooth(v):
        return k["KG0"] * v[..., 3] + k["KG1"] * even(v, 1) + k["KG2"] * even(v, 2) + k["KG3"] * even(v, 3)

    def first(v):
        return k["KD1"] * odd(v, 1) + k["KD2"] * odd(v, 2) + k["KD3"] * odd(v, 3)

    def second(v):
        return k["KE0"] * v[..., 3] + k["KE1"] * even(v, 1) + k["KE2"] * even(v, 2) + k["KE3"] * even(v, 3)

    gx  = sat16(first(vg) >> 11)
    gy  = sat16(smooth(vd) >> 11)
    gxx = sat16(second(vg) >> 11)
    gxy = sat16(first(vd) >> 11)
    gyy = sat16(smooth(ve) >> 11)
    return gx, gy, gxx, gxy, gyy


def filters(window, kernels):
    """window[..., j + 3, i + 3] is p(i, j). Returns (gx, gy, gxx, gxy, gyy)."""
    columns = np.swapaxes(int64(window), -1, -2)
    vg, vd, ve = vertical_filters(columns, kernels)
    return horizontal_filters(vg, vd, ve, kernels)


def frame_filters(pixels, kernels):
    """Filters of every centre row 3..R-4 and column. Border columns are 0."""
    p = int64(pixels)
    rows = p.shape[0]
    inner = rows - 6
    stack = np.stack([p[3 + j: 3 + j + inner] for j in range(-3, 4)], axis=-1)
    vg, vd, ve = vertical_filters(stack, kernels)

    width = LAST_COLUMN - FIRST_COLUMN + 1
    shifted = [np.stack([v[:, 3 + i: 3 + i + width] for i in range(-3, 4)], axis=-1)
               for v in (vg, vd, ve)]
    outputs = horizontal_filters(*shifted, kernels)

    result = []
    for value in outputs:
        full = np.zeros((inner, COLUMNS), dtype=np.int64)
        full[:, FIRST_COLUMN:LAST_COLUMN + 1] = value
        result.append(full)
    return tuple(result)


# ============================================================================
# CORDIC and eigenvalue
# ============================================================================

def wrap16(value):
    return ((int64(value) + 32768) & 0xFFFF) - 32768


def cordic_vectoring(a, b):
    """Returns (r, phi): magnitude of (a, b) without gain, angle in 2^16 per turn."""
    a, b = int64(a), int64(b)
    negative = a < 0
    x = np.where(negative, -a, a)
    y = np.where(negative, -b, b)
    z = np.where(negative, HALF_TURN, 0).astype(np.int64)
    for i, angle in enumerate(ATAN):
        up = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(up, x + y_shift, x - y_shift),
                   np.where(up, y - x_shift, y + x_shift),
                   np.where(up, z + angle, z - angle))
    r = (x * VECTORING_SCALE) >> 16
    return r, wrap16(z)


def cordic_rotation(theta):
    """Returns (cos, sin) of theta (2^16 per turn) as s17.14."""
    z = int64(theta)
    x = np.full(z.shape, ROTATION_START, dtype=np.int64)
    y = np.zeros(z.shape, dtype=np.int64)
    for i, angle in enumerate(ATAN):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(up, x - y_shift, x + y_shift),
                   np.where(up, y + x_shift, y - x_shift),
                   np.where(up, z - angle, z + angle))
    return x, y


def eigen(gxx, gxy, gyy):
    """Returns (lambda, theta): smaller eigenvalue (s18.4) and line angle."""
    gxx, gxy, gyy = int64(gxx), int64(gxy), int64(gyy)
    r, phi = cordic_vectoring(gxx - gyy, 2 * gxy)
    lam = (gxx + gyy - r) >> 1
    theta = phi >> 1
    return lam, theta


def normal(theta, variant="spec"):
    """Returns (nx, ny) as s17.14. The variant "cos_sin" is a deliberate error."""
    cos, sin = cordic_rotation(theta)
    if variant == "cos_sin":
        return cos, sin
    return -sin, cos


# ============================================================================
# Ridge solver
# ============================================================================

def crossing(gn, divisor):
    """Returns (inside, q): -D <= 2 gn < D and q = floor(32 gn / D)."""
    gn, divisor = int64(gn), int64(divisor)
    inside = (-divisor <= 2 * gn) & (2 * gn < divisor)
    safe = np.where(divisor > 0, divisor, 1)
    q = np.where(inside, (32 * gn) // safe, 0)
    return inside, q


def strength_of(lam):
    return np.clip((-int64(lam)) >> 2, 1, STRENGTH_MAX)


def ridge(gx, gy, gxx, gxy, gyy, y, x, threshold, variant="spec"):
    """Returns (hit, strength, row). Strength and row are 0 without a hit.

    The variants "cos_sin" (n = (cos, sin)) and "t_ny" (row = y + t ny) are
    deliberate errors used only by the self-checks.
    """
    gx, gy, y, x = int64(gx), int64(gy), int64(y), int64(x)
    lam, theta = eigen(gxx, gxy, gyy)
    nx, ny = normal(theta, variant)
    gn = gx * nx + gy * ny
    if variant == "t_ny":
        gn = gn * ny
        divisor = (-lam) << 28
    else:
        divisor = (-lam) * ny
    inside, q = crossing(gn, divisor)
    column_ok = (x >= FIRST_COLUMN) & (x <= LAST_COLUMN)
    hit = column_ok & (-lam > int(threshold)) & (ny >= NY_MINIMUM) & inside
    strength = np.where(hit, strength_of(lam), 0)
    row = np.where(hit, 32 * y + q, 0)
    return hit, strength, row


def frame_ridge(pixels, config, variant="spec"):
    """Returns (hit, strength, row), each (R-6, 1024), for centre rows 3..R-4."""
    pixels = np.asarray(pixels)
    rows = pixels.shape[0]
    if pixels.shape[1] != COLUMNS or not MIN_ROWS <= rows <= MAX_ROWS:
        raise ValueError("frame must be R x 1024 with R from 8 to 1024")
    gx, gy, gxx, gxy, gyy = frame_filters(pixels, kernels_of(config))
    y = np.arange(3, rows - 3, dtype=np.int64)[:, None]
    x = np.arange(COLUMNS, dtype=np.int64)[None, :]
    return ridge(gx, gy, gxx, gxy, gyy, y, x, config["THRESHOLD"], variant)


# ============================================================================
# Candidate table
# ============================================================================

def empty_table():
    """Two slots per column: strength[k] and row[k], k = 0 (stronger), 1."""
    return np.zeros((2, COLUMNS), dtype=np.int64), np.zeros((2, COLUMNS), dtype=np.int64)


def table_update(table, strength, row):
    """Applies one candidate per column (strength 0 means none) in place."""
    slot_strength, slot_row = table
    strength, row = int64(strength), int64(row)
    above0 = strength > slot_strength[0]
    above1 = ~above0 & (strength > slot_strength[1])
    slot_strength[1] = np.where(above0, slot_strength[0], np.where(above1, strength, slot_strength[1]))
    slot_row[1] = np.where(above0, slot_row[0], np.where(above1, row, slot_row[1]))
    slot_strength[0] = np.where(above0, strength, slot_strength[0])
    slot_row[0] = np.where(above0, row, slot_row[0])
    return table


def frame_table(strength, row):
    """Applies the candidates of a frame row by row, top to bottom."""
    table = empty_table()
    for line in range(strength.shape[0]):
        table_update(table, strength[line], row[line])
    return table


# ============================================================================
# Ranking
# ============================================================================

LEFT_SLOT0, LEFT_SLOT1, LEFT_NONE = 0, 1, 2
CHOICE_NONE = 2


def rank_weights(config):
    return {name: config[name] for name in ("WS", "WP", "WJ", "CAPP", "CAPJ", "MINSCORE", "CALMODE")}


def rank_base(slot_strength, slot_row, prev_valid, prev_row, weights):
    """base_k for k = 0, 1, shape (2, columns)."""
    distance = np.minimum(np.abs(slot_row - prev_row), weights["CAPP"])
    penalty = np.where(prev_valid, weights["WP"] * distance, 0)
    return weights["WS"] * slot_strength - penalty


def rank_select(total0, total1, valid0, valid1, minscore):
    """3:1 selection of one column: 0, 1 or CHOICE_NONE."""
    pick1 = valid1 & (total1 > total0)
    best = np.where(pick1, total1, total0)
    choice = np.where(pick1, 1, 0)
    return np.where(valid0 & (best >= minscore), choice, CHOICE_NONE)


def rank_choices(slot_strength, slot_row, prev_valid, prev_row, weights):
    """Choice of every column for each left choice, shape (3, columns)."""
    slot_strength, slot_row = int64(slot_strength), int64(slot_row)
    prev_valid, prev_row = np.asarray(prev_valid, dtype=bool), int64(prev_row)
    base = rank_base(slot_strength, slot_row, prev_valid, prev_row, weights)
    valid = slot_strength > 0
    left_row = np.zeros_like(slot_row)
    left_row[:, 1:] = slot_row[:, :-1]

    choices = np.empty((3, slot_row.shape[1]), dtype=np.int64)
    for left in (LEFT_SLOT0, LEFT_SLOT1, LEFT_NONE):
        if left == LEFT_NONE:
            jump = np.zeros_like(base)
        else:
            distance = np.minimum(np.abs(slot_row - left_row[left]), weights["CAPJ"])
            jump = weights["WJ"] * distance
        total = base - jump
        choices[left] = rank_select(total[0], total[1], valid[0], valid[1], weights["MINSCORE"])
    return choices


def rank(table, prev_valid, prev_row, weights):
    """Greedy ranking. Returns (point, row, next_valid, next_row)."""
    slot_strength, slot_row = table
    choices = rank_choices(slot_strength, slot_row, prev_valid, prev_row, weights)
    chosen = np.full(COLUMNS, CHOICE_NONE, dtype=np.int64)
    left = LEFT_NONE
    for column in range(FIRST_COLUMN, LAST_COLUMN + 1):
        left = int(choices[left, column])
        chosen[column] = left
    point = chosen != CHOICE_NONE
    slot = np.where(point, chosen, 0)
    row = np.where(point, slot_row[slot, np.arange(COLUMNS)], 0)
    return point, row, point.copy(), row.copy()


# ============================================================================
# Calibration and output
# ============================================================================

def calibration_from_words(words):
    """Coefficients (ax, bx, cx, az, bz, cz), each (1024,), from 3072 words."""
    words = np.asarray(words, dtype=np.int64).reshape(PAIRS, 6)
    coefficients = np.zeros((6, COLUMNS), dtype=np.int64)
    for lane in range(2):
        w = words[:, 3 * lane: 3 * lane + 3]
        fields = {"ax": w[:, 0], "bx": w[:, 0] >> 16, "cx": w[:, 1], "az": w[:, 1] >> 16,
                  "bz": w[:, 2], "cz": w[:, 2] >> 16}
        for index, name in enumerate(("ax", "bx", "cx", "az", "bz", "cz")):
            half = fields[name] & 0xFFFF
            coefficients[index, lane::2] = np.where(half >= 0x8000, half - 0x10000, half)
    return coefficients


def calibration_to_words(coefficients):
    """Inverse of calibration_from_words."""
    c = int64(coefficients) & 0xFFFF
    ax, bx, cx, az, bz, cz = c
    words = np.zeros((PAIRS, 6), dtype=np.int64)
    for lane in range(2):
        columns = slice(lane, None, 2)
        words[:, 3 * lane + 0] = (bx[columns] << 16) | ax[columns]
        words[:, 3 * lane + 1] = (az[columns] << 16) | cx[columns]
        words[:, 3 * lane + 2] = (cz[columns] << 16) | bz[columns]
    return words.reshape(-1)


def horner(a, b, c, v):
    a, b, c, v = int64(a), int64(b), int64(c), int64(v)
    h1 = (c * v) >> 15
    h2 = b + h1
    h3 = (h2 * v) >> 15
    return np.clip(a + h3, -OUTPUT_MAX, OUTPUT_MAX)


def calibrate(point, row, calmode, coefficients):
    """Returns (X, Z) as signed values, -32768 (16'h8000) without a point."""
    row = int64(row)
    if calmode:
        ax, bx, cx, az, bz, cz = coefficients
        x_out = horner(ax, bx, cx, row)
        z_out = horner(az, bz, cz, row)
    else:
        x_out = 32 * np.arange(COLUMNS, dtype=np.int64)
        z_out = row
    x_out = np.where(point, x_out, -NO_POINT)
    z_out = np.where(point, z_out, -NO_POINT)
    return x_out, z_out


def pack_beats(x_out, z_out):
    """512 beats of 64 bits: {Z odd, X odd, Z even, X even}."""
    fields = [int64(v) & 0xFFFF for v in (x_out[0::2], z_out[0::2], x_out[1::2], z_out[1::2])]
    beats = np.zeros(PAIRS, dtype=np.uint64)
    for index, field in enumerate(fields):
        beats |= field.astype(np.uint64) << np.uint64(16 * index)
    return beats


# ============================================================================
# Pixel pairs
# ============================================================================

def pairs_of(pixels):
    """pix_data of each pair, (R, 512) uint16: even column in [7:0]."""
    p = np.asarray(pixels, dtype=np.uint16)
    return p[:, 0::2] | (p[:, 1::2] << 8)


def pixels_of(pairs):
    pairs = np.asarray(pairs, dtype=np.uint16)
    pixels = np.empty((pairs.shape[0], COLUMNS), dtype=np.uint8)
    pixels[:, 0::2] = pairs & 0xFF
    pixels[:, 1::2] = pairs >> 8
    return pixels


# ============================================================================
# Block
# ============================================================================

class Block:
    """Frame-level state: registers, previous profile and calibration SRAMs.

    A frame outcome is "profile", "skipped" (table not clean at the first
    update) or "dropped" (pixel input error). The model cannot see the
    back-pressure or marker timing, so the caller states the outcome.
    """

    OUTCOMES = ("profile", "skipped", "dropped")

    def __init__(self):
        self.coefficients = np.zeros((6, COLUMNS), dtype=np.int64)
        self.reset()

    def reset(self):
        self.shadow = default_config()
        self.active = default_config()
        self.armed = False
        self.prev_valid = np.zeros(COLUMNS, dtype=bool)
        self.prev_row = np.zeros(COLUMNS, dtype=np.int64)

    # Register port
    def write(self, address, data):
        address = int(address)
        if address in REGISTERS:
            name, value = register_value(address, data)
            self.shadow[name] = value
            self.armed = False
        elif address == 0x0002:
            if int(data) & 1:
                self.armed = True
        elif CAL_BASE <= address < CAL_BASE + 8 * PAIRS:
            self.write_calibration(address - CAL_BASE, data)

    def commit(self):
        self.write(0x0002, 1)

    def write_calibration(self, offset, data):
        pair, j = offset >> 3, offset & 7
        if j > 5:
            return
        column = 2 * pair + j // 3
        low, high = int(data) & 0xFFFF, (int(data) >> 16) & 0xFFFF
        names = (("ax", "bx"), ("cx", "az"), ("bz", "cz"))[j % 3]
        order = ("ax", "bx", "cx", "az", "bz", "cz")
        self.coefficients[order.index(names[0]), column] = sign_extend(low, 16)
        self.coefficients[order.index(names[1]), column] = sign_extend(high, 16)

    def load_calibration(self, words):
        self.coefficients = calibration_from_words(words)

    # Frame
    def start_of_frame(self):
        if self.armed:
            self.active = dict(self.shadow)
            self.armed = False

    def frame(self, pixels, outcome="profile"):
        """Returns the 512 beats of the frame's profile, or None."""
        if outcome not in self.OUTCOMES:
            raise ValueError("unknown outcome " + repr(outcome))
        self.start_of_frame()
        if outcome != "profile":
            return None
        config = self.active
        _, strength, row = frame_ridge(pixels, config)
        table = frame_table(strength, row)
        weights = rank_weights(config)
        point, chosen_row, self.prev_valid, self.prev_row = rank(
            table, self.prev_valid, self.prev_row, weights)
        x_out, z_out = calibrate(point, chosen_row, weights["CALMODE"], self.coefficients)
        return pack_beats(x_out, z_out)


def expected_beats(frames, writes=(), calibration_words=None, outcomes=None):
    """Expected beats of a run from reset.

    frames             list of (R, 1024) pixel arrays (uint8)
    writes             (frame, address, data) tuples, written to the shadow set
                       and committed before the sof of that frame
    calibration_words  3072 words for addresses 0x1000 + 8q + j, j < 6
    outcomes           per-frame "profile", "skipped" or "dropped"

    Returns (beats, gives_profile): one (512,) uint64 array per profile, and
    one flag per frame.
    """
    block = Block()
    if calibration_words is not None:
        block.load_calibration(calibration_words)
    outcomes = outcomes or ["profile"] * len(frames)
    beats, gives_profile = [], []
    for index, (pixels, outcome) in enumerate(zip(frames, outcomes)):
        pending = [(address, data) for frame, address, data in writes if frame == index]
        for address, data in pending:
            block.write(address, data)
        if pending:
            block.commit()
        result = block.frame(pixels, outcome)
        gives_profile.append(result is not None)
        if result is not None:
            beats.append(result)
    return beats, gives_profile
