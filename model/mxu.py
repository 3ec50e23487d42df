"""Bit-exact reference model of one Oise-MXU instance.

A token is quantized to INT8 with r = RN32(127/amax), multiplied with the INT4
weights of the bank it latched and summed per channel, and every sum is scaled
to FP16 with RN32(s_a * s_w[c]). The model works on whole tokens and register
accesses, not on cycles.
"""

from dataclasses import dataclass

from floats import (
    FP16,
    FP32,
    decode,
    is_finite,
    multiply,
    round_ratio,
    round_to_integer,
    round_value,
)

CHANNELS = 8
LANES = 16
HALVES = 2
CHANNELS_PER_HALF = 4
ROWS = 64
MAX_ELEMENTS = ROWS * LANES
BANKS = 2
ACCUMULATOR_BITS = 24
INT8_MIN = -128
INT8_MAX = 127

# Long-token derivative: 256 rows a macro, tokens of up to 4,096 elements
LONG_ROWS = 256
LONG_MAX_ELEMENTS = LONG_ROWS * LANES

ONE_OVER_127 = 0x3C010204
NAN_RESULT = 0x7E00
ZERO_RESULT = 0x0000

SCALE_ADDRESS = 128
IGNORED_ADDRESS_BIT = 7
HOP_BITS = 4


# Number rules

def magnitude(bits):
    return bits & FP16.magnitude_mask


def token_amax(elements):
    """Largest magnitude of a finite token, as FP16 bits (always non-negative)."""
    return max(magnitude(x) for x in elements)


def token_is_finite(elements):
    return all(is_finite(x, FP16) for x in elements)


def reciprocal(amax):
    """r = RN32(127 / amax), and r = 0 for an amax of zero."""
    if magnitude(amax) == 0:
        return 0
    _, mantissa, exponent = decode(amax, FP16)
    if exponent <= 0:
        return round_ratio(0, 127 << -exponent, mantissa, FP32)
    return round_ratio(0, 127, mantissa << exponent, FP32)


def saturate_int8(value):
    return max(INT8_MIN, min(INT8_MAX, value))


def quantize(x, r):
    """saturate(round_half_even(RN32(x * r))) for a finite FP16 x and FP32 r."""
    product = multiply(x, FP16, r, FP32, FP32)
    return saturate_int8(round_to_integer(product, FP32))


def activation_scale(amax):
    """s_a = RN32(amax * RN32(1/127))."""
    return multiply(amax, FP16, ONE_OVER_127, FP32, FP32)


def channel_scale(scale_a, weight_scale):
    """scale_c = RN32(s_a * s_w[c]) for a finite FP16 s_w[c]."""
    return multiply(scale_a, FP32, weight_scale, FP16, FP32)


def scale_result(accumulator, scale):
    """RN16(acc * scale) with the exact product rounded once.

    An accumulator of zero counts as +0, so the result is a zero with the
    sign of the scale.
    """
    scale_sign, scale_mantissa, scale_exponent = decode(scale, FP32)
    accumulator_sign = 1 if accumulator < 0 else 0
    return round_value(
        accumulator_sign ^ scale_sign,
        abs(accumulator) * scale_mantissa,
        scale_exponent,
        FP16,
    )


def to_twos_complement(value, bits):
    return value & ((1 << bits) - 1)


def from_twos_complement(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code


# Weight banks and chain

def address_bits(rows):
    """Chain address width for SRAMs of the given rows: 8 for 64 rows, 10 for 256."""
    return (rows - 1).bit_length() + 2


def weight_address(half, row):
    """Chain address of a weight row, {row[7:6], 0, half, row[5:0]}."""
    return ((row >> 6) << 8) | (half << 6) | (row & 0x3F)


def weight_location(address):
    """(half, row) of a weight address, or None where addr[7] is set."""
    if (address >> IGNORED_ADDRESS_BIT) & 1:
        return None
    return (address >> 6) & 1, ((address >> 8) << 6) | (address & 0x3F)


@dataclass
class Bank:
    """One bank: 8 channels of LANES x rows INT4 weights and 8 FP16 scales.

    Weight words that were never written read as None, because the SRAM
    contents are undefined after power-up. Scales are registers and reset to +0.
    Release 1.3's banks have 64 rows and 8-bit chain addresses, the long-token
    derivative's 256 rows and 10-bit addresses.
    """

    weights: list = None
    scales: list = None
    rows: int = ROWS

    def __post_init__(self):
        if self.weights is None:
            self.weights = [[None] * (LANES * self.rows) for _ in range(CHANNELS)]
        if self.scales is None:
            self.scales = [0] * CHANNELS

    def write(self, address, data):
        if not 0 <= address < 1 << address_bits(self.rows):
            raise ValueError(f"chain address {address} does not fit the {address_bits(self.rows)}-bit port")
        location = weight_location(address)
        if location is not None:
            half, row = location
            for j in range(CHANNELS_PER_HALF):
                channel = CHANNELS_PER_HALF * half + j
                for e in range(LANES):
                    code = (data >> ((LANES * j + e) * 4)) & 0xF
                    self.weights[channel][LANES * row + e] = from_twos_complement(code, 4)
        elif address == SCALE_ADDRESS:
            self.scales = [(data >> (16 * c)) & 0xFFFF for c in range(CHANNELS)]

    def copy(self):
        return Bank([list(w) for w in self.weights], list(self.scales), self.rows)

    def has_nonfinite_scale(self):
        return any(not is_finite(s, FP16) for s in self.scales)


def weight_word(bank, half, row):
    data = 0
    for j in range(CHANNELS_PER_HALF):
        channel = CHANNELS_PER_HALF * half + j
        for e in range(LANES):
            code = to_twos_complement(bank.weights[channel][LANES * row + e], 4)
            data |= code << ((LANES * j + e) * 4)
    return data


def scale_word(scales):
    data = 0
    for c, scale in enumerate(scales):
        data |= scale << (16 * c)
    return data


@dataclass(frozen=True)
class ChainBeat:
    hop: int
    bank: int
    address: int
    data: int


def load_beats(bank_index, bank, hop=0):
    """Chain beats that write every weight word and the scales of one bank."""
    beats = []
    for half in range(HALVES):
        for row in range(bank.rows):
            beats.append(ChainBeat(hop, bank_index, weight_address(half, row), weight_word(bank, half, row)))
    beats.append(ChainBeat(hop, bank_index, SCALE_ADDRESS, scale_word(bank.scales)))
    return beats


class Instance:
    """Weight side of one instance: two banks and the chain hop rule."""

    def __init__(self, rows=ROWS):
        self.banks = [Bank(rows=rows) for _ in range(BANKS)]
        self.bank_in_use = [False] * BANKS
        self.chain_drop = False

    def chain_step(self, beat):
        """Consume a beat with hop 0, or return it with hop - 1 for the next instance."""
        if beat.hop != 0:
            return ChainBeat((beat.hop - 1) % (1 << HOP_BITS), beat.bank, beat.address, beat.data)
        if self.bank_in_use[beat.bank]:
            self.chain_drop = True
        else:
            self.banks[beat.bank].write(beat.address, beat.data)
        return None


def run_chain(instances, beats):
    """Pass beats down a column of instances, north (index 0) first.

    Returns the beats that leave the south end.
    """
    leaving = []
    for beat in beats:
        for instance in instances:
            beat = instance.chain_step(beat)
            if beat is None:
                break
        if beat is not None:
            leaving.append(beat)
    return leaving


# Tokens

@dataclass
class TokenResult:
    results: list
    amax: int
    r: int
    nonfinite_token: bool
    nonfinite_scale: bool
    zero_token: bool
    accumulators: list

    @property
    def sets_nonfinite(self):
        return self.nonfinite_token or self.nonfinite_scale


def accumulate(operands, weights):
    total = 0
    for q, w in zip(operands, weights):
        total += q * w
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= total < limit:
        raise OverflowError(f"accumulator {total} exceeds {ACCUMULATOR_BITS} bits")
    return total


def run_token(elements, bank):
    """Expected results of one token read with the weights and scales of bank."""
    length = len(elements)
    if length % LANES or not 0 < length <= LANES * bank.rows:
        raise ValueError(f"token length {length} is not a whole number of beats up to {LANES * bank.rows}")
    nonfinite_scale = bank.has_nonfinite_scale()

    # Non-finite token
    if not token_is_finite(elements):
        return TokenResult([NAN_RESULT] * CHANNELS, 0, 0, True, nonfinite_scale, False, [0] * CHANNELS)

    # Zero token
    amax = token_amax(elements)
    if amax == 0:
        return TokenResult([ZERO_RESULT] * CHANNELS, 0, 0, False, nonfinite_scale, True, [0] * CHANNELS)

    # Quantize and accumulate
    r = reciprocal(amax)
    operands = [quantize(x, r) for x in elements]
    accumulators = []
    for channel in range(CHANNELS):
        weights = bank.weights[channel][:length]
        if None in weights:
            raise ValueError(f"channel {channel} reads a weight word that was never written")
        accumulators.append(accumulate(operands, weights))

    # Rescale
    scale_a = activation_scale(amax)
    results = []
    for channel in range(CHANNELS):
        weight_scale = bank.scales[channel]
        if not is_finite(weight_scale, FP16):
            results.append(NAN_RESULT)
            continue
        scale = channel_scale(scale_a, weight_scale)
        results.append(scale_result(accumulators[channel], scale))
    return TokenResult(results, amax, r, False, nonfinite_scale, False, accumulators)


# Registers

OKAY = 0
SLVERR = 2

TOKEN_LEN = 0x00
BANK = 0x04
STATUS = 0x08

STATUS_NONFINITE = 1 << 0
STATUS_CHAIN_DROP = 1 << 1
STATUS_DONE = 1 << 2
STATUS_BANK0_IN_USE = 1 << 4
STATUS_BANK1_IN_USE = 1 << 5
STATUS_BUSY = 1 << 9

TOKEN_LEN_RESET = 1024
TOKEN_LEN_MIN = 256
TOKEN_LEN_MAX = 1024
LONG_TOKEN_LEN_MAX = 4096


def token_length_valid(value, maximum=TOKEN_LEN_MAX):
    return TOKEN_LEN_MIN <= value <= maximum and value % LANES == 0


def merge_strobes(old, data, strobes):
    mask = 0
    for byte in range(4):
        if (strobes >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask & 0xFFFFFFFF) | (data & mask)


class Registers:
    """AXI4-Lite register file, one access at a time.

    Only the offsets 0x00, 0x04 and 0x08 exist. Any other byte address,
    including one that is not word aligned, answers SLVERR and reads 0.
    The long-token derivative takes TOKEN_LEN up to LONG_TOKEN_LEN_MAX.
    """

    def __init__(self, token_len_max=TOKEN_LEN_MAX):
        self.token_len_max = token_len_max
        self.token_len = TOKEN_LEN_RESET
        self.bank = 0
        self.nonfinite = False
        self.chain_drop = False
        self.done = False
        self.bank_in_use = [False] * BANKS
        self.busy = False

    def axi_reset(self):
        self.token_len = TOKEN_LEN_RESET
        self.bank = 0

    def core_reset(self):
        self.nonfinite = False
        self.chain_drop = False
        self.done = False
        self.bank_in_use = [False] * BANKS
        self.busy = False

    def status(self):
        value = 0
        if self.nonfinite:
            value |= STATUS_NONFINITE
        if self.chain_drop:
            value |= STATUS_CHAIN_DROP
        if self.done:
            value |= STATUS_DONE
        if self.bank_in_use[0]:
            value |= STATUS_BANK0_IN_USE
        if self.bank_in_use[1]:
            value |= STATUS_BANK1_IN_USE
        if self.busy:
            value |= STATUS_BUSY
        return value

    def result_transferred(self):
        self.done = True

    def read(self, offset):
        if offset == TOKEN_LEN:
            return self.token_len, OKAY
        if offset == BANK:
            return self.bank, OKAY
        if offset == STATUS:
            return self.status(), OKAY
        return 0, SLVERR

    def write(self, offset, data, strobes=0xF):
        if offset == TOKEN_LEN:
            value = merge_strobes(self.token_len, data, strobes)
            if not token_length_valid(value, self.token_len_max):
                return SLVERR
            self.token_len = value
            return OKAY
        if offset == BANK:
            self.bank = merge_strobes(self.bank, data, strobes) & 1
            return OKAY
        if offset == STATUS:
            clear = merge_strobes(0, data, strobes)
            if clear & STATUS_NONFINITE:
                self.nonfinite = False
            if clear & STATUS_CHAIN_DROP:
                self.chain_drop = False
            if clear & STATUS_DONE:
                self.done = False
            return OKAY
        return SLVERR
