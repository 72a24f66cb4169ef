# Bit-exact reference model of Tern-DPD.

GRID_SIZE = 9
GRID_POINTS = GRID_SIZE * GRID_SIZE
WORDS_PER_POINT = 8
GRID_WORDS = GRID_POINTS * WORDS_PER_POINT
GRID_BASE_ADDRESS = 0x1000

CODE_LIMIT = 16384
CODES_PER_STEP = 4096
CODES_PER_UNIT = 43691
ESTIMATE_FRACTION_BITS = 7

NEQ_ENTRIES = 64
NEQ_P_WORD = 48
CAPTURE_LENGTH = 256


# Revisions in CONFIG[31:16]
# The rounding revision changes the write-back, and the frame-enable revision, built on it, makes
# CTRL.FPD_EN wait for the next set load.

REVISION_BASE = 0x0001
REVISION_ROUNDING = 0x0002
REVISION_FRAME_ENABLE = 0x0003
REVISIONS = (REVISION_BASE, REVISION_ROUNDING, REVISION_FRAME_ENABLE)


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown revision 0x%04x" % revision)


def rounds_write_back(revision):
    check_revision(revision)
    return revision != REVISION_BASE


def enable_waits_for_load(revision):
    check_revision(revision)
    return revision == REVISION_FRAME_ENABLE


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def pack_iq(i, q, bits=16):
    mask = (1 << bits) - 1
    return ((i & mask) << bits) | (q & mask)


def unpack_iq(word, bits=16):
    return to_signed(word >> bits, bits), to_signed(word, bits)


# Forward predistorter

def identity_set(num_orders):
    coefficients = [(0, 0)] * (2 * num_orders)
    coefficients[0] = (0x4000, 0)
    return coefficients


def sample_energy(sample):
    i, q = sample
    return (i * i + q * q) >> 15


def tap_gain(coefficients, num_orders, tap, energy):
    gain_i, gain_q = coefficients[2 * (num_orders - 1) + tap]
    for order in range(num_orders - 2, -1, -1):
        a_i, a_q = coefficients[2 * order + tap]
        gain_i = saturate(a_i + ((gain_i * energy) >> 15), 18)
        gain_q = saturate(a_q + ((gain_q * energy) >> 15), 18)
    return gain_i, gain_q


def predistort_sample(coefficients, num_orders, current, previous):
    sum_i = 0
    sum_q = 0
    for tap, (v_i, v_q) in enumerate((current, previous)):
        g_i, g_q = tap_gain(coefficients, num_orders, tap, sample_energy((v_i, v_q)))
        sum_i += v_i * g_i - v_q * g_q
        sum_q += v_i * g_q + v_q * g_i
    out_i = saturate((sum_i + (1 << 13)) >> 14, 16)
    out_q = saturate((sum_q + (1 << 13)) >> 14, 16)
    return out_i, out_q


class Predistorter:
    """Accepted samples in order, with the set loads and CTRL.FPD_EN writes between them.

    enabled is the enable that the next sample uses. It follows fpd_en (CTRL.FPD_EN as written)
    at once in the base and rounding revisions, and only at a set load in the frame-enable one.
    """

    def __init__(self, num_orders=3, coefficients=None, revision=REVISION_BASE, enabled=True):
        if not 2 <= num_orders <= 4:
            raise ValueError("NUM_ORDERS must be 2 to 4")
        check_revision(revision)
        self.num_orders = num_orders
        self.revision = revision
        self.reset()
        self.write_enable(enabled)
        if coefficients is not None:
            self.load(coefficients)

    def reset(self):
        # A core reset also clears CTRL, so the enable is 0 in every revision.
        self.coefficients = identity_set(self.num_orders)
        self.previous = (0, 0)
        self.fpd_en = False
        self.enabled = False

    def write_enable(self, value):
        self.fpd_en = bool(value)
        if not enable_waits_for_load(self.revision):
            self.enabled = self.fpd_en

    def load(self, coefficients):
        if len(coefficients) != 2 * self.num_orders:
            raise ValueError("a set holds 2 * NUM_ORDERS coefficients")
        self.coefficients = list(coefficients)
        if enable_waits_for_load(self.revision):
            self.enabled = self.fpd_en

    def accept(self, sample):
        # The previous-sample state follows every accepted sample, also in bypass.
        if self.enabled:
            out = predistort_sample(self.coefficients, self.num_orders, sample, self.previous)
        else:
            out = sample
        self.previous = sample
        return out


# Set loads and CTRL writes in port terms

def load_edge(strobe_edge, interpolation=None, abort_edge=None):
    """Returns the first accepting edge that uses the set loaded by a strobe sampled at strobe_edge.

    interpolation is (i, c) of the interpolation nearest the strobe, issued at edge i and complete
    at edge c. It runs at edges i+1 to c, and a strobe that finds it running at strobe_edge + 1 has
    its load held until c, or until abort_edge when a new start aborts it. In the frame-enable
    revision the enable is loaded with the set, so this is also the first edge of the new enable.
    """
    if interpolation is None:
        return strobe_edge + 2
    issue, completion = interpolation
    if not issue <= strobe_edge < completion:
        return strobe_edge + 2
    if abort_edge is None:
        return completion + 1
    if not strobe_edge < abort_edge <= completion:
        raise ValueError("an abort must come after the strobe and by the completion edge")
    return abort_edge + 1


def write_seen(setup_ns, end_ns, edge_ns):
    """Returns whether a CTRL write is seen at an edge: True, False, or None where either is allowed.

    The write's setup phase starts at setup_ns and PREADY is sampled at end_ns. A write that ended
    before the edge is seen there, and one whose setup phase starts after it is not. The edge is
    the accepting edge of a sample in the base and rounding revisions. In the frame-enable revision
    it is the strobe's edge f, or the edge c or a at which a held load is released.
    """
    if end_ns < edge_ns:
        return True
    if setup_ns > edge_ns:
        return False
    return None


# Reflection estimator

def window_sums(pairs):
    c_re = 0
    c_im = 0
    power = 0
    for (f_i, f_q), (r_i, r_q) in pairs:
        c_re += r_i * f_i + r_q * f_q
        c_im += r_q * f_i - r_i * f_q
        power += f_i * f_i + f_q * f_q
    return c_re, c_im, power


def scaled_quotient(c_part, power):
    return clamp(divide_toward_zero(c_part * CODES_PER_UNIT, power), -CODE_LIMIT, CODE_LIMIT)


def filter_step(state, quotient, smooth):
    return state + (((quotient << ESTIMATE_FRACTION_BITS) - state) >> smooth)


def filter_output(state):
    return clamp(state >> ESTIMATE_FRACTION_BITS, -CODE_LIMIT, CODE_LIMIT)


class ReflectionEstimator:
    def __init__(self, smooth=2, floor=0x100):
        self.smooth = smooth
        self.floor = floor
        self.reset()

    def reset(self):
        self.state_re = 0
        self.state_im = 0
        self.estimate = (0, 0)

    def end_window(self, pairs):
        """Returns the new estimate, or None when the floor rejects the window."""
        c_re, c_im, power = window_sums(pairs)
        if power <= (self.floor & 0xFFFFFFFF):
            return None
        self.state_re = filter_step(self.state_re, scaled_quotient(c_re, power), self.smooth)
        self.state_im = filter_step(self.state_im, scaled_quotient(c_im, power), self.smooth)
        self.estimate = (filter_output(self.state_re), filter_output(self.state_im))
        return self.estimate


# Grid storage and addressing

def point_index(row, column):
    return row * GRID_SIZE + column


def grid_word_index(row, column, coefficient):
    return point_index(row, column) * WORDS_PER_POINT + coefficient


def bank_address(row, column, coefficient):
    bank = 2 * (row % 2) + (column % 2)
    slot = ((row >> 1) * 5 + (column >> 1)) & 0x1F
    return bank, (slot << 3) | (coefficient & 0x7)


def firmware_address(row, column, coefficient):
    if not 0 <= point_index(row, column) < GRID_POINTS:
        raise ValueError("grid point out of range")
    return GRID_BASE_ADDRESS + 4 * grid_word_index(row, column, coefficient)


def grid_point_from_address(address):
    word = (address - GRID_BASE_ADDRESS) >> 2
    point, coefficient = divmod(word, WORDS_PER_POINT)
    if not 0 <= point < GRID_POINTS:
        raise ValueError("grid point out of range")
    row, column = divmod(point, GRID_SIZE)
    return row, column, coefficient


# Cell and weights

def cell_position(code):
    offset = clamp(code, -CODE_LIMIT, CODE_LIMIT) + CODE_LIMIT
    index = min(offset >> 12, 7)
    return index, offset - CODES_PER_STEP * index


def cell_weights(code_re, code_im):
    """Returns (r0, c0, [w00, w01, w10, w11])."""
    column, fraction_x = cell_position(code_re)
    row, fraction_y = cell_position(code_im)
    weights = [
        (CODES_PER_STEP - fraction_x) * (CODES_PER_STEP - fraction_y),
        fraction_x * (CODES_PER_STEP - fraction_y),
        (CODES_PER_STEP - fraction_x) * fraction_y,
        fraction_x * fraction_y,
    ]
    return row, column, weights


def corner_points(row, column):
    return [(row, column), (row, column + 1), (row + 1, column), (row + 1, column + 1)]


# Interpolation

def interpolate(grid, code_re, code_im, count=WORDS_PER_POINT):
    """Returns the interpolated set as packed {I, Q} words, k = 0..count-1."""
    row, column, weights = cell_weights(code_re, code_im)
    corners = corner_points(row, column)
    result = []
    for k in range(count):
        sum_i = 1 << 23
        sum_q = 1 << 23
        for weight, (r, c) in zip(weights, corners):
            a_i, a_q = unpack_iq(grid[grid_word_index(r, c, k)])
            sum_i += weight * a_i
            sum_q += weight * a_q
        result.append(pack_iq(sum_i >> 24, sum_q >> 24))
    return result


# Write-back blend

def blend_gain_weights(gain, weights):
    return [((gain & 0xFFFF) * weight) >> 24 for weight in weights]


def blend_full(old, solution, gain_weight):
    return old * (1 << 15) + (solution - old) * gain_weight


def round_half_even(value, shift):
    kept = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def blend_part(old, solution, gain_weight, revision=REVISION_BASE):
    """Returns (stored value, out of range) for one I or Q part.

    The base keeps bits 30:15, so a result beyond 16 bits wraps. The rounding and frame-enable
    revisions round at bit 15 with ties to even and then saturate.
    """
    full = blend_full(old, solution, gain_weight)
    if not rounds_write_back(revision):
        kept = full >> 15
        return to_signed(kept, 16), kept != to_signed(kept, 16)
    rounded = round_half_even(full, 15)
    stored = saturate(rounded, 16)
    return stored, stored != rounded


def blend_value(old, solution, gain_weight, revision=REVISION_BASE):
    return blend_part(old, solution, gain_weight, revision)[0]


def write_back(grid, solutions, gain, code_re, code_im, num_orders, revision=REVISION_BASE):
    """Returns (grid, out of range) after a write-back at the position (code_re, code_im).

    out of range is set when any part left 16 bits: it wrapped in the base revision and
    saturated, setting STATUS.WB_SAT, in the two later ones.
    """
    row, column, weights = cell_weights(code_re, code_im)
    gain_weights = blend_gain_weights(gain, weights)
    updated = list(grid)
    out_of_range = False
    for k in range(2 * num_orders):
        s_i, s_q = unpack_iq(solutions[k])
        for gain_weight, (r, c) in zip(gain_weights, corner_points(row, column)):
            index = grid_word_index(r, c, k)
            old_i, old_q = unpack_iq(grid[index])
            new_i, beyond_i = blend_part(old_i, s_i, gain_weight, revision)
            new_q, beyond_q = blend_part(old_q, s_q, gain_weight, revision)
            updated[index] = pack_iq(new_i, new_q)
            out_of_range = out_of_range or beyond_i or beyond_q
    return updated, out_of_range


def blend(grid, solutions, gain, code_re, code_im, num_orders, revision=REVISION_BASE):
    """Returns the grid after a write-back at the position (code_re, code_im)."""
    return write_back(grid, solutions, gain, code_re, code_im, num_orders, revision)[0]


# Correlation

def coupler_energy(sample):
    i, q = sample
    return (i * i + q * q) >> 11


def basis_row(current, previous, num_orders):
    """Returns phi_k for k = 2*o + m as (I, Q) pairs."""
    row = [None] * (2 * num_orders)
    for tap, sample in enumerate((current, previous)):
        energy = coupler_energy(sample)
        phi_i, phi_q = sample
        row[tap] = (phi_i, phi_q)
        for order in range(1, num_orders):
            phi_i = saturate((phi_i * energy) >> 11, 16)
            phi_q = saturate((phi_q * energy) >> 11, 16)
            row[2 * order + tap] = (phi_i, phi_q)
    return row


def upper_triangle(size):
    return [(i, j) for i in range(size) for j in range(i, size)]


def conj_product(first, second):
    a_i, a_q = first
    b_i, b_q = second
    return a_i * b_i + a_q * b_q, a_i * b_q - a_q * b_i


class Accumulator:
    def __init__(self, shift, start=(0, 0)):
        self.shift = shift
        self.value = list(start)
        self.saturations = 0

    def add(self, product):
        for part in range(2):
            exact = self.value[part] + (product[part] >> self.shift)
            self.value[part] = saturate(exact, 32)
            if self.value[part] != exact:
                self.saturations += 1


def correlate(fwd, drive, num_orders, shift, add, before):
    """Returns (entries, saturations): the 64 NEQ entries after a correlation.

    fwd and drive are lists of (I, Q); before is the 64 entries as (I, Q).
    """
    size = 2 * num_orders
    places = [(index, pair) for index, pair in enumerate(upper_triangle(size))]
    places += [(NEQ_P_WORD + i, (i, None)) for i in range(size)]
    accumulators = {}
    for word, _ in places:
        accumulators[word] = Accumulator(shift, before[word] if add else (0, 0))

    previous = (0, 0)
    for current, sample in zip(fwd, drive):
        basis = basis_row(current, previous, num_orders)
        for word, (i, j) in places:
            second = sample if j is None else basis[j]
            accumulators[word].add(conj_product(basis[i], second))
        previous = current

    entries = list(before)
    for word, accumulator in accumulators.items():
        entries[word] = tuple(accumulator.value)
    saturations = sum(accumulator.saturations for accumulator in accumulators.values())
    return entries, saturations


# Capture depth
# The deep-capture derivative keeps 1,024 rows. CONFIG[11:8] gives the depth as 256 << code,
# and every other revision reads code 0.

CAPTURE_DEPTHS = {256: 0, 1024: 2}
RELEASED_CAPTURE_BASE = {"drive": 0x2000, "fwd": 0x2400, "rev": 0x2800}
DEEP_CAPTURE_BASE = {"drive": 0x4000, "fwd": 0x5000, "rev": 0x6000}


def check_depth(depth):
    if depth not in CAPTURE_DEPTHS:
        raise ValueError("unknown capture depth %d" % depth)


def config_value(num_orders, revision, depth=CAPTURE_LENGTH):
    check_revision(revision)
    check_depth(depth)
    return (revision << 16) | (CAPTURE_DEPTHS[depth] << 8) | ((2 * num_orders) << 4) | num_orders


def depth_from_config(value):
    return CAPTURE_LENGTH << ((value >> 8) & 0xF)


def correlation_entries(num_orders):
    size = 2 * num_orders
    return size * (size + 1) // 2 + size


def correlation_cycles(num_orders, depth=CAPTURE_LENGTH):
    """Core cycles from the CORRELATE command to CORR_DONE."""
    check_depth(depth)
    entries = correlation_entries(num_orders)
    if depth == CAPTURE_LENGTH:
        return entries * depth + num_orders + 10
    if entries % 2:
        raise ValueError("a paired correlation needs an even number of entries")
    return entries * depth + num_orders + 11


def capture_addresses(memory, index, depth=CAPTURE_LENGTH):
    """APB byte addresses that reach word index of a capture memory."""
    check_depth(depth)
    if not 0 <= index < depth:
        raise ValueError("capture index %d outside a depth of %d" % (index, depth))
    addresses = []
    if index < CAPTURE_LENGTH:
        addresses.append(RELEASED_CAPTURE_BASE[memory] + 4 * index)
    if depth > CAPTURE_LENGTH:
        addresses.append(DEEP_CAPTURE_BASE[memory] + 4 * index)
    return addresses


def capture_unmapped(address):
    """True for a byte address above the capture and normal-equation windows."""
    return address >= 0x7000

