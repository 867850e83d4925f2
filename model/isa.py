"""Scalar micro-operations of the fit engine, their arithmetic and their encoding fields.

A micro-instruction is either a product instruction (up to four pool lanes, summed into
one or two result groups) or a single ALU operation. Registers are 36-bit two's complement.
"""

REGISTER_BITS = 36
LANES = 4
PORTS = 4
# timing of the scalar unit in cycles: the candidate starts a cycle after its take; a result
# can be read this many cycles after its instruction issues; a product takes the pool
# POOL_OFFSET cycles after issue; a pass starts and the fit pulse leaves these cycles after
# their instruction issues; a taken branch leaves one empty issue cycle; a branch waits
# FLAG_LATENCY cycles after an instruction that writes a flag
START_CYCLE = 1
ALU_LATENCY = 2
VECTOR_LATENCY = 3
PRODUCT_LATENCY = 6
POOL_OFFSET = 2
RUN_DELAY = 1
PULSE_DELAY = 2
BRANCH_BUBBLE = 1
FLAG_LATENCY = 2
FLAG_OPS = ("NORM", "COLSEL", "NORMV", "NORMVP", "DROPQ", "LINEQ")
VECTOR_OPS = ("COLSEL", "NORMV", "NORMVP")

# register file: stream results first, then constants and the scalar registers
REGISTERS = [
    # moment accumulator, all in units of 2^-30
    "SW", "SX", "SY", "SR", "SXX", "SXY", "SYY", "SXR", "SYR", "SRR",
    # line-fit sweep sums
    "SWZ", "SS", "SZ", "SSS", "SSZ",
    # residual pass
    "CHI", "WORST",
    # candidate constants
    "XM", "YM", "ZM", "GX", "GY", "EXPE", "SHW", "CUTS",
    # scalar registers
    "E0", "E1", "E2", "E3",
    "C00", "C01", "C02", "C11", "C12", "C22",
    "A00", "A01", "A02", "A11", "A12", "A22",
    "V0", "V1", "V2",
    "N0", "N1", "N2", "CF", "MX", "MY", "MR",
    "T0", "T1", "KC",
    "RM", "RX", "RH", "RQ", "RU", "HH",
    "P0", "P1", "P2", "P3", "P4", "P5", "P6", "P7",
]

# registers that the RTL keeps narrower than 36 bits: (bits, signed). The exponents hold
# 0 to 36 and the normal a 16-bit window or its negation, so nothing else may be written there.
NARROW = {"E0": (6, False), "E1": (6, False), "E2": (6, False), "E3": (6, False),
          "N0": (17, True), "N1": (17, True), "N2": (17, True)}


def fits(name, value):
    bits, signed = NARROW.get(name, (REGISTER_BITS, True))
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


# names that share a register: each pair is never live at the same time
ALIASES = {"U0": "C00", "U1": "C01", "U2": "C02",
           "OK": "A00", "OP": "A01", "OD": "A02", "OT": "A11", "OZ": "A12", "OC": "A22",
           "RV": "RQ", "THR": "P7", "NXY": "P6"}


def canonical(name):
    return ALIASES.get(name, name)
ADDRESS = {name: index for index, name in enumerate(REGISTERS)}
ADDRESS.update({alias: ADDRESS[target] for alias, target in ALIASES.items()})
STREAM_REGISTERS = REGISTERS[:ADDRESS["E0"]]
EXPONENTS = ("E0", "E1", "E2", "E3")

MASK = (1 << REGISTER_BITS) - 1


def wrap(value, bits=REGISTER_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(value, shift):
    """Arithmetic shift right with rounding half up; a negative shift is a left shift."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << (-shift)


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def magnitude_bits(value):
    """Bits needed for the magnitude of a two's-complement value, sign excluded."""
    return (value if value >= 0 else ~value).bit_length()


def field(value, kind, exponent):
    if kind == "L":
        return wrap(value, 16)
    if kind == "W":
        return sat(rnd(value, exponent), 16)
    shifted = value >> exponent
    if kind == "H":
        return wrap(shifted >> 15, 16)
    if kind == "U":
        return shifted & 0x7FFF
    raise ValueError(kind)


# rsqrt seed: index m[29:24] of m in [2^28, 2^30), value g = 1/(4 sqrt(m/2^30)) in Q0.15
RSQRT_TABLE = {}
for _index in range(16, 64):
    _centre = (_index + 0.5) / 64.0
    RSQRT_TABLE[_index] = int(round(32768 / (4 * _centre ** 0.5)))

# single-step seed, off by default: 128 entries over each binade of m, indexed by m[29] and
# the seven bits below the leading one, each in Q0.15 with equal and opposite relative error
# at the two ends of its interval. The values run from 8200 to 16352, so bit 13 is constant
# and 13 bits are stored.
FINE_SEED = False
RSQRT_FINE = []
for _index in range(256):
    _width = 1 / 256.0 if _index >= 128 else 1 / 512.0
    _lo = 0.5 + (_index - 128) * _width if _index >= 128 else 0.25 + _index * _width
    RSQRT_FINE.append(int(round(32768 / (2 * (_lo ** 0.5 + (_lo + _width) ** 0.5)))))


def fine_index(m):
    if m >> 29 & 1:
        return 128 | (m >> 22 & 127)
    return m >> 21 & 127

# asin on [0, 0.7072): index x[15:9] of x in Q0.15, base and slope over 512 steps of x,
# in angle units of pi/2^15
import math as _math
ASIN_BASE = []
ASIN_SLOPE = []
for _index in range(46):
    _lo = _math.asin(_index * 512 / 32768.0) * 32768 / _math.pi
    _hi = _math.asin(min((_index + 1) * 512 / 32768.0, 1.0)) * 32768 / _math.pi
    ASIN_BASE.append(int(round(_lo)))
    ASIN_SLOPE.append(int(round((_hi - _lo) * 64)))


class Lane:
    def __init__(self, a, a_field, b, b_field, group=0, negate=False, pre15=False, a_exp=None, b_exp=None):
        self.a = a
        self.a_field = a_field
        self.a_exp = a_exp
        self.b = b
        self.b_field = b_field
        self.b_exp = b_exp
        self.group = group
        self.negate = negate
        self.pre15 = pre15


class Group:
    def __init__(self, dest, accumulate=False, shift=0):
        self.dest = dest
        self.accumulate = accumulate
        self.shift = shift


class Instruction:
    def __init__(self, op, text, lanes=(), groups=(), dest=None, a=None, b=None, imm=0, target=None):
        self.op = op
        self.text = text
        self.lanes = list(lanes)
        self.groups = list(groups)
        self.dest = dest
        self.a = a
        self.b = b
        self.imm = imm
        self.target = target

    def is_product(self):
        return self.op == "MUL"

    def latency(self):
        if self.op == "MUL":
            return PRODUCT_LATENCY
        if self.op in VECTOR_OPS:
            return VECTOR_LATENCY
        return ALU_LATENCY

    def sources(self):
        return {canonical(name) for name in self.raw_sources()}

    def raw_sources(self):
        names = set()
        for lane in self.lanes:
            names.add(lane.a)
            names.add(lane.b)
            for exp in (lane.a_exp, lane.b_exp):
                if exp:
                    names.add(exp)
        for group in self.groups:
            if group.accumulate:
                names.add(group.dest)
        if self.op in READS_A and self.a:
            names.add(self.a)
        if self.op in READS_B and self.b:
            names.add(self.b)
        if self.op == "NORM":
            start = ADDRESS[self.a]
            names.update(REGISTERS[start:start + self.imm[0]])
        if self.op in ("COLSEL",):
            names.update(("A00", "A01", "A02", "A11", "A12", "A22", "E2"))
        if self.op in ("NORMV", "NORMVP"):
            names.update(("U0", "U1", "U2"))
        return names

    def destinations(self):
        return {canonical(name) for name in self.raw_destinations()}

    def raw_destinations(self):
        if self.op == "MUL":
            return {g.dest for g in self.groups}
        if self.op in ("COLSEL", "NORMV", "NORMVP"):
            return {"N0", "N1", "N2", "E3"}
        if self.dest:
            return {self.dest}
        return set()


READS_A = {"ADD", "SUB", "ADDI", "SHI", "SHV", "SHVN", "SHVD", "NEG", "NEGC", "ABS", "MIN", "MOVW", "RSQE", "TAB",
           "SGN", "FRAC", "ATAB", "ASLP", "ANG", "MOV", "DROPQ", "OCT", "LINEQ"}
READS_B = {"ADD", "SUB", "SHV", "SHVN", "SHVD", "MIN", "DROPQ", "OCT"}
