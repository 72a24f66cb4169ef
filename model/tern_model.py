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
    def __init__(self, num_orders=3, coefficients=None):
        if not 2 <= num_orders <= 4:
            raise ValueError("NUM_ORDERS must be 2 to 4")
        self.num_orders = num_orders
        self.enabled = True
        self.reset()
        if coefficients is not None:
            self.load(coefficients)

    def reset(self):
        self.coefficients = identity_set(self.num_orders)
        self.previous = (0, 0)

    def load(self, coefficients):
        if len(coefficients) != 2 * self.num_orders:
            raise ValueError("a set holds 2 * NUM_ORDERS coefficients")
        self.coefficients = list(coefficients)

    def accept(self, sample):
        # The previous-sample state follows every accepted sample, also in bypass.
        if self.enabled:
            out = predistort_sample(self.coefficients, self.num_orders, sample, self.previous)
        else:
            out = sample
        self.previous = sample
        return out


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

REVISION_BASE = 0x0001
REVISION_ROUNDING = 0x0002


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

    The base keeps bits 30:15, so a result beyond 16 bits wraps. The rounding revision rounds
    at bit 15 with ties to even and then saturates.
    """
    full = blend_full(old, solution, gain_weight)
    if revision == REVISION_BASE:
        kept = full >> 15
        return to_signed(kept, 16), kept != to_signed(kept, 16)
    if revision != REVISION_ROUNDING:
        raise ValueError("unknown revision 0x%04x" % revision)
    rounded = round_half_even(full, 15)
    stored = saturate(rounded, 16)
    return stored, stored != rounded


def blend_value(old, solution, gain_weight, revision=REVISION_BASE):
    return blend_part(old, solution, gain_weight, revision)[0]


def write_back(grid, solutions, gain, code_re, code_im, num_orders, revision=REVISION_BASE):
    """Returns (grid, out of range) after a write-back at the position (code_re, code_im).

    out of range is set when any part left 16 bits: it wrapped in the base revision and
    saturated, setting STATUS.WB_SAT, in the rounding revision.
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
