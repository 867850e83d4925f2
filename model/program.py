"""The scalar micro-program of the fit engine, in the order the sequencer issues it."""

import itertools
import os
import re

import isa
import stream
from isa import Instruction, Lane, Group, READS_A, READS_B, ADDRESS as ADDRESSES

READS_PORT = READS_A | READS_B


def lane(a, b, af="L", bf="L", group=0, negate=False, pre15=False, ae=None, be=None):
    return Lane(a, af, b, bf, group, negate, pre15, ae, be)


def mul(text, lanes, dest0, acc0=False, shift0=0, dest1=None, acc1=False, shift1=0):
    groups = [Group(dest0, acc0, shift0)]
    if dest1:
        groups.append(Group(dest1, acc1, shift1))
    return Instruction("MUL", text, lanes=lanes, groups=groups)


def wide(dest, a, b, acc=False, negate=False, ae=None, be=None, shift=0):
    """dest (+)= (a * b) >> 30 from the 31-bit windows of a and b."""
    lanes = [lane(a, b, "H", "H", 0, negate, False, ae, be),
             lane(a, b, "H", "U", 0, negate, True, ae, be),
             lane(a, b, "U", "H", 0, negate, True, ae, be)]
    return mul("wide %s %s %s" % (dest, a, b), lanes, dest, acc, shift)


def half(dest, a, b, acc=False, negate=False, be=None, shift=0, af="L", ae=None):
    """dest (+)= (a * b) >> 15 for a 16-bit a and a 31-bit window of b."""
    lanes = [lane(a, b, af, "H", 0, negate, False, ae, be),
             lane(a, b, af, "U", 0, negate, True, ae, be)]
    return mul("half %s %s %s" % (dest, a, b), lanes, dest, acc, shift)


def pack(terms, ae=None, be=None):
    """Packs wide products (dest, a, b, negate) densely into four-lane instructions.

    A dest's three partial products may straddle two instructions; its first group sets
    the register and later groups accumulate into it.
    """
    products = []
    for dest, a, b, negate in terms:
        products.append((dest, lane(a, b, "H", "H", 0, negate, False, ae, be)))
        products.append((dest, lane(a, b, "H", "U", 0, negate, True, ae, be)))
        products.append((dest, lane(a, b, "U", "H", 0, negate, True, ae, be)))
    started = set()
    out = []
    while products:
        lanes = []
        dests = []
        while products and len(lanes) < 4:
            dest = products[0][0]
            if dest not in dests:
                if len(dests) == 2:
                    break
                dests.append(dest)
            item = products.pop(0)[1]
            item.group = dests.index(dest)
            lanes.append(item)
        groups = [(d, d in started) for d in dests]
        started.update(dests)
        ins = mul("pack " + " ".join(dests), lanes, groups[0][0], groups[0][1], 0,
                  groups[1][0] if len(groups) > 1 else None, groups[1][1] if len(groups) > 1 else False, 0)
        out.append(ins)
    return out


def alu(op, dest=None, a=None, b=None, imm=0, target=None):
    text = " ".join(str(x) for x in (op, dest, a, b, imm, target) if x is not None)
    return Instruction(op, text, dest=dest, a=a, b=b, imm=imm, target=target)


def label(name):
    return Instruction("LABEL", name, target=name)


def rsqrt(source):
    """RH = Q0.30 of g = 1/(4 sqrt(m)), RX = half exponent, with source = m * 2^(30 + 2 RX)."""
    steps = [newton()] if isa.FINE_SEED else [newton(), newton()]
    return [
        alu("RSQE", "RX", source),
        alu("SHVD", "RM", source, "RX"),
        alu("TAB", "RH", "RM"),
        alu("LDI", "HH", imm=24576),
    ] + [ins for step in steps for ins in step]


def newton():
    """g' = 1.5 g - 8 m g^3 on the 16-bit window of g, so that two product levels suffice."""
    return [
        mul("g*g m*g", [lane("RH", "RM", "H", "H"), lane("RH", "RM", "H", "U", pre15=True),
                        lane("RH", "RH", "H", "H", group=1)], "RU", False, 0, "RQ", False, -2),
        mul("newton", [lane("RH", "HH", "H", "L"), lane("RU", "RQ", "H", "H", negate=True),
                       lane("RU", "RQ", "H", "U", negate=True, pre15=True),
                       lane("RU", "RQ", "U", "H", negate=True, pre15=True)], "RH", False, -1),
    ]


def build():
    p = []

    # candidates of fewer than three hits
    p.append(alu("BRF", imm="SHORT", target="reserved"))

    # fit: covariance C = Sw M2 - M1 M1^T from 31-bit windows of the moments, with rsqrt(Sw)
    p.append(label("fit"))
    p.append(alu("NORM", "E0", "SW", imm=(10, 30)))
    p += rsqrt("SW")
    moments = (("C00", "SXX", "SX", "SX"), ("C11", "SYY", "SY", "SY"), ("C22", "SRR", "SR", "SR"),
               ("C01", "SXY", "SX", "SY"), ("C02", "SXR", "SX", "SR"), ("C12", "SYR", "SY", "SR"))
    terms = []
    for dest, second, first_a, first_b in moments:
        terms.append((dest, "SW", second, False))
        terms.append((dest, first_a, first_b, True))
    p += pack(terms, "E0", "E0")

    # adjugate of C: six cofactors from 31-bit windows
    p.append(alu("NORM", "E1", "C00", imm=(6, 30)))
    pairs = (("A00", "C11", "C22", "C12", "C12"), ("A11", "C00", "C22", "C02", "C02"),
             ("A22", "C00", "C11", "C01", "C01"), ("A01", "C02", "C12", "C01", "C22"),
             ("A02", "C01", "C12", "C02", "C11"), ("A12", "C01", "C02", "C00", "C12"))
    terms = []
    for dest, a, b, c, d in pairs:
        terms.append((dest, a, b, False))
        terms.append((dest, c, d, True))
    p += pack(terms, "E1", "E1")

    # weighted centroid in 2^-8 coordinate units, MU = M1 / Sw
    p.append(wide("HH", "RH", "RH"))
    p += pack((("MX", "SX", "HH", False), ("MY", "SY", "HH", False), ("MR", "SR", "HH", False)), "E0")
    p.append(alu("NORM", "E2", "A00", imm=(6, 15)))
    p.append(alu("LDI", "E1", imm=1))
    p.append(alu("ADD", "P0", "RX", "RX"))
    p.append(alu("SUB", "P0", "P0", "E0"))
    for name in ("MX", "MY", "MR"):
        p.append(alu("SHV", name, name, "P0", imm=3))

    # power iterations on the adjugate, from its largest column or the previous normal; the
    # first two are in this block and predicated by the count, so the centroid fills their waits
    p.append(alu("COLSEL"))
    rows = (("U0", "A00", "A01", "A02"), ("U1", "A01", "A11", "A12"), ("U2", "A02", "A12", "A22"))

    def iteration():
        # the normal N is the 16-bit window of the iterate, so the rows read it directly
        out = []
        for dest, a0, a1, a2 in rows:
            out.append(mul("row %s" % dest, [lane(a0, "N0", "W", "L", ae="E2"),
                                            lane(a1, "N1", "W", "L", ae="E2"),
                                            lane(a2, "N2", "W", "L", ae="E2")], dest))
            for ln in out[-1].lanes:
                ln.direct = True
        return out

    def offset():
        # plane offset c = -n.MU and |n_xy|^2
        return [mul("c n2, nxy", [lane("N2", "MR", "L", "H", 0, True), lane("N2", "MR", "L", "U", 0, True, True),
                                  lane("N0", "N0", group=1), lane("N1", "N1", group=1)], "CF", False, -7, "NXY"),
                mul("c n0 n1", [lane("N0", "MX", "L", "H", 0, True), lane("N0", "MX", "L", "U", 0, True, True),
                                lane("N1", "MY", "L", "H", 0, True), lane("N1", "MY", "L", "U", 0, True, True)],
                    "CF", True, -7)]

    # the offset follows the default count of iterations in this block and is formed again
    # after any further ones
    p += iteration()
    p.append(alu("NORMVP"))
    p += iteration()
    p.append(alu("NORMVP"))
    p += offset()
    p.append(alu("BRF", imm="ITERATED", target="normal"))
    p.append(label("loop"))
    p += iteration()
    p.append(alu("NORMV", target="loop"))
    p += offset()
    p.append(label("normal"))
    p.append(alu("BRF", imm="DEGENERATE", target="reserved"))
    p.append(wide("THR", "CUTS", "NXY", be="E1"))
    p.append(alu("RUNR"))
    p.append(alu("SHVN", "THR", "THR", "SHW", imm=6))
    p.append(alu("DROPQ", a="WORST", b="THR"))
    p.append(alu("BRF", imm="DROP", target="fit"))

    # final fit: orientation so that the direction of motion points outward at the middle hit
    p.append(mul("orientation", [lane("N0", "YM"), lane("N1", "XM", negate=True)], "P0"))
    p.append(alu("SGN", a="P0"))
    for name in ("N0", "N1", "N2", "CF"):
        p.append(alu("NEGC", name, name))

    # tangent at the middle hit and the cubic term of the arc length, from rsqrt(|n_xy|^2); the
    # cubic term takes 1/|n_xy|^2 from the square in the last Newton step, 2^-10 accurate, so
    # that it is ready with the tangent
    p.append(mul("n3^2", [lane("N2", "N2")], "P7"))
    p.append(alu("LDI", "P2", imm=21845))
    p.append(half("P7", "P2", "P7"))
    p += rsqrt("NXY")
    # with the fine seed the square in the single step is the seed's own, only 2^-8 accurate,
    # so the cubic term waits one product level for the refined square HH, a quarter of RQ
    if not isa.FINE_SEED:
        p.append(wide("P7", "P7", "RQ"))
    p.append(half("T0", "N1", "RH", negate=True))
    p.append(half("T1", "N0", "RH"))
    p.append(wide("HH", "RH", "RH"))
    if isa.FINE_SEED:
        p.append(wide("P7", "P7", "HH"))
    p.append(half("P4", "N2", "CF"))
    p.append(alu("SHV", "T0", "T0", "RX", imm=14))
    p.append(alu("SHV", "T1", "T1", "RX", imm=14))
    p.append(alu("ADD", "P5", "RX", "RX"))
    p.append(alu("SHV", "KC", "P7", "P5", imm=13 if isa.FINE_SEED else 15))
    p.append(alu("RUNS"))

    # curvature and chi-square: 1/sqrt(D) = rsqrt(|n_xy|^2) (1 + u + 1.5 u^2), u = c n3 / |n_xy|^2
    p.append(wide("P3", "P4", "HH"))
    p.append(alu("SHV", "P3", "P3", "P5", imm=-4))
    p.append(wide("P2", "P3", "P3"))
    p.append(alu("LDI", "P6", imm=24576))
    p.append(half("P2", "P6", "P2", shift=-1))
    p.append(alu("ADD", "P2", "P2", "P3"))
    p.append(half("P0", "N2", "RH"))
    p.append(wide("P0", "P0", "P2", acc=True))
    p.append(alu("ADD", "P1", "RX", "EXPE"))
    p.append(alu("SHV", "OK", "P0", "P1", imm=3))
    p.append(alu("SHI", "P1", "CHI", imm=5))
    p.append(wide("P1", "P1", "HH"))
    p.append(alu("SHI", "P3", "P3", imm=-1))
    p.append(wide("P1", "P1", "P3", acc=True))
    p.append(alu("ADD", "P4", "P5", "SHW"))
    p.append(alu("SHV", "OC", "P1", "P4", imm=2))

    # plane at the global origin: gradient (V0, V1), value F(G) in V2, r of the origin in U0
    p.append(half("P0", "N2", "GX"))
    p.append(half("P1", "N2", "GY"))
    p.append(alu("ADD", "V0", "P0", "N0"))
    p.append(alu("ADD", "V1", "P1", "N1"))
    p.append(alu("NORM", "E1", "GX", imm=(2, 15)))
    p.append(mul("|g|^2", [lane("GX", "GX", "W", "W", 0, False, False, "E1", "E1"),
                           lane("GY", "GY", "W", "W", 0, False, False, "E1", "E1")], "P2"))
    p.append(alu("ADD", "P4", "E1", "E1"))
    p.append(alu("SHVN", "U0", "P2", "P4", imm=16))
    p.append(alu("SHI", "P3", "GX", imm=-8))
    p.append(alu("SUB", "P3", "P3", "MX"))
    p.append(alu("SHI", "P4", "GY", imm=-8))
    p.append(alu("SUB", "P4", "P4", "MY"))
    p.append(alu("SHI", "P5", "U0", imm=-8))
    p.append(alu("SUB", "P5", "P5", "MR"))
    p.append(mul("f(g)", [lane("N0", "P3", "L", "H"), lane("N0", "P3", "L", "U", pre15=True),
                          lane("N1", "P4", "L", "H"), lane("N1", "P4", "L", "U", pre15=True)], "V2"))
    p.append(half("V2", "N2", "P5", acc=True))
    p.append(alu("NORM", "E1", "V0", imm=(2, 14)))
    p.append(mul("|G|^2", [lane("V0", "V0", "W", "W", 0, False, False, "E1", "E1"),
                           lane("V1", "V1", "W", "W", 0, False, False, "E1", "E1")], "P2"))
    p += rsqrt("P2")

    # direction at the point of closest approach, then phi0 from asin of the smaller component
    p.append(mul("cos sin", [lane("V1", "RH", "W", "H", 0, True, False, "E1", None),
                             lane("V1", "RH", "W", "U", 0, True, True, "E1", None),
                             lane("V0", "RH", "W", "H", 1, False, False, "E1", None),
                             lane("V0", "RH", "W", "U", 1, False, True, "E1", None)], "P0", False, 0,
                 "P1", False, 0))
    p.append(alu("SHV", "P0", "P0", "RX", imm=13))
    p.append(alu("SHV", "P1", "P1", "RX", imm=13))
    p.append(alu("ABS", "P2", "P0"))
    p.append(alu("ABS", "P3", "P1"))
    p.append(alu("MIN", "P4", "P2", "P3"))
    p.append(alu("ATAB", "P5", "P4"))
    p.append(alu("ASLP", "P6", "P4"))
    p.append(alu("FRAC", "P7", "P4"))
    p.append(mul("asin interpolation", [lane("P6", "P7")], "P6", False, 15))
    p.append(alu("OCT", a="P0", b="P1"))
    p.append(alu("ADD", "P5", "P5", "P6"))
    p.append(alu("ANG", "OP", "P5"))

    # d0 = -g (1 + g h) with g = F(G)/|G| and h = n3/|G|, first in 2^-8 LSB
    p.append(wide("P2", "V2", "RH"))
    p.append(half("P3", "N2", "RH"))
    p.append(alu("ADD", "P4", "RX", "E1"))
    p.append(alu("SUB", "P5", "P4", "EXPE"))
    p.append(alu("SHV", "P6", "P2", "P5", imm=13))
    p.append(alu("NEG", "P6", "P6"))
    p.append(wide("P7", "P2", "P3"))
    p.append(alu("ADD", "P4", "P4", "P4"))
    p.append(alu("SHV", "P7", "P7", "P4", imm=-11))
    p.append(wide("P7", "P6", "P7"))
    p.append(alu("ADD", "P6", "P6", "P7"))
    p.append(alu("SHI", "OD", "P6", imm=9))

    # arc length from the middle hit back to the point of closest approach, in U1
    p.append(mul("t.g", [lane("T0", "GX", "L", "H"), lane("T0", "GX", "L", "U", pre15=True),
                         lane("T1", "GY", "L", "H"), lane("T1", "GY", "L", "U", pre15=True)], "P4"))
    p.append(mul("t.ghat", [lane("T0", "P1"), lane("T1", "P0", negate=True)], "P5"))
    p.append(half("P7", "P6", "P5", af="W"))
    p.append(alu("SHV", "P7", "P7", "EXPE", imm=8))
    p.append(alu("ADD", "P4", "P4", "P7"))
    p.append(half("P3", "KC", "U0", shift=1, af="W"))
    p.append(half("P5", "P3", "P4", af="W", shift=-2))
    p.append(alu("ADD", "U1", "P4", "P5"))

    # line fit: 2x2 normal equations on the sweep sums
    p.append(alu("NORM", "E1", "SWZ", imm=(5, 30)))
    p += pack((("P0", "SWZ", "SSS", False), ("P0", "SS", "SS", True),
               ("P1", "SWZ", "SSZ", False), ("P1", "SS", "SZ", True),
               ("P2", "SSS", "SZ", False), ("P2", "SS", "SSZ", True)), "E1", "E1")
    p.append(alu("LINEQ", a="P0"))
    p += rsqrt("P0")
    p.append(wide("HH", "RH", "RH"))
    p.append(wide("P3", "P1", "HH"))
    p.append(wide("P4", "P2", "HH"))
    p.append(alu("ADD", "P5", "RX", "RX"))
    p.append(alu("ADD", "P7", "P5", "EXPE"))
    p.append(alu("SHV", "OT", "P3", "P7", imm=2))
    p.append(alu("LDI", "E3", imm=2))
    p.append(half("P6", "U1", "P3", af="W", ae="E3"))
    p.append(alu("SHV", "P6", "P6", "P5", imm=3))
    p.append(alu("SHV", "P4", "P4", "P5", imm=5))
    p.append(alu("SHI", "P5", "ZM", imm=-6))
    p.append(alu("ADD", "P4", "P4", "P5"))
    p.append(alu("ADD", "P4", "P4", "P6"))
    p.append(alu("SHI", "OZ", "P4", imm=9))
    p.append(alu("DONE"))

    p.append(label("reserved"))
    p.append(alu("DONE", imm="RESERVED"))
    return p


PLAIN_ALU = {"ADD", "SUB", "SHI", "SHV", "SHVN", "SHVD", "NEG", "NEGC", "ABS", "MIN", "RSQE",
             "TAB", "FRAC", "ATAB", "ASLP", "LDI", "NORM"}


def port_masks():
    """The registers each read port reaches, from the package."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bf_pkg.sv")
    text = open(path).read()
    masks = []
    for k in range(4):
        found = re.search(r"PORT%d_READS = \d+'h([0-9a-f]+);" % k, text)
        masks.append(int(found.group(1), 16))
    return masks


MASKS = port_masks()


def place(registers):
    """Read port of each register so that every one is reachable and no port is shared."""
    if any(virtual(r) for r in registers):
        if len(registers) > 4:
            raise ValueError("more than four registers read: %s" % registers)
        return dict(zip(registers, range(4)))
    for perm in itertools.permutations(range(4), len(registers)):
        if all(MASKS[p] >> isa.ADDRESS[r] & 1 for r, p in zip(registers, perm)):
            return dict(zip(registers, perm))
    raise ValueError("no read-port placement for %s" % registers)


def pairable(first, second):
    """A product instruction and a plain ALU operation issue together when neither needs the other."""
    kinds = {first.op, second.op}
    if "MUL" not in kinds or not (kinds - {"MUL"}) <= PLAIN_ALU or first.op == second.op:
        return False
    product, other = (first, second) if first.op == "MUL" else (second, first)
    try:
        place(sorted(port_registers(product) | port_registers(other)))
    except ValueError:
        return False
    if other.destinations() & (product.sources() | product.destinations()):
        return False
    if product.destinations() & other.sources():
        return False
    return True


def port_registers(ins):
    """Registers an instruction reads through the four read ports."""
    from isa import canonical
    names = set()
    for ln in ins.lanes:
        names.add(canonical(ln.a))
        if not direct_iterate(ln):
            names.add(canonical(ln.b))
    if ins.op != "MUL":
        for name in (ins.a, ins.b):
            if name and ins.op in READS_PORT and (name in ADDRESSES or virtual(name)):
                names.add(canonical(name))
    return names


def direct_iterate(ln):
    """The normal N0..N2 feeds lane k's b operand directly in the power-iteration rows."""
    return getattr(ln, "direct", False)


SCHEDULES = {}


def bundles():
    """Issue bundles and the bundle index of every label, scheduled once for each set of port reaches and seed."""
    key = (tuple(MASKS), isa.FINE_SEED)
    if key not in SCHEDULES:
        SCHEDULES[key] = schedule_program()
    return SCHEDULES[key]


def schedule_program():
    body = []
    labels = {}
    for item in scheduled():
        if isinstance(item, list):
            body.append(item)
        elif item.op == "LABEL":
            labels[item.target] = len(body)
        else:
            body.append([item])
    return body, labels


# order of issue inside each straight-line block: a list schedule with the pool latency
BARRIERS = {"LABEL", "BRF", "BR", "NORMV", "DONE", "DROPQ"}
# registers a pass reads when it starts and writes when it ends, with its nominal length
PASSES = {"RUNR": ({"N0", "N1", "N2", "CF"}, {"CHI", "WORST"}, 50),
          "RUNS": ({"T0", "T1", "KC"}, {"SWZ", "SS", "SZ", "SSS", "SSZ"}, 64)}
def pass_pool(op, start, hits=24):
    """Cycles in which a pass started at start holds the pool, for a full candidate."""
    if op == "RUNR":
        return stream.residual_pool(start, hits)
    if op == "RUNS":
        return set(range(start + 3, start + 2 * hits + 13))
    return set()


# cycles from a pass instruction to the first use of each coefficient it reads
PASS_READS = {"RUNR": {"N0": 4, "N1": 4, "N2": 4, "CF": 6}, "RUNS": {"T0": 4, "T1": 4, "KC": 4}}
FLAG_WRITERS = {"SGN": "O", "OCT": "OCT", "NORM": "Z", "DROPQ": "DROP"}
FLAG_READERS = {"NEGC": "O", "ANG": "OCT", "BRF": "DROP"}
# a pass or the fit pulse of the final block never issues before the drop branch
AFTER_BRANCH = {"RUNS", "DONE"}


def effects(ins):
    """Registers and flags an instruction reads and writes, for ordering."""
    from isa import canonical
    reads = set(ins.sources())
    # an accumulating group takes its base from the combine stage, not from a read
    lane_reads = {canonical(ln.a) for ln in ins.lanes} | {canonical(ln.b) for ln in ins.lanes}
    for g in ins.groups:
        if g.accumulate and canonical(g.dest) not in lane_reads:
            reads.discard(canonical(g.dest))
    for ln in ins.lanes:
        if ln.a_exp:
            reads.add(canonical(ln.a_exp))
        if ln.b_exp:
            reads.add(canonical(ln.b_exp))
    writes = set(ins.destinations())
    if ins.op in FLAG_WRITERS:
        writes.add("flag " + FLAG_WRITERS[ins.op])
    if ins.op in FLAG_READERS:
        reads.add("flag " + FLAG_READERS[ins.op])
    if ins.op == "NORM" and ins.dest == "E0":
        writes.add("flag count")
    if ins.op == "NORMVP":
        reads.add("flag count")
        writes.update(("flag count", "flag Z"))
    if ins.op == "COLSEL":
        writes.add("flag Z")
    latency = ins.latency()
    if ins.op in PASSES:
        reads, writes, latency = PASSES[ins.op]
        reads = set(reads)
        writes = set(writes)
    return reads, writes, latency


def forwarding_holds(block):
    """An accumulating product adds to a result of one of the two product instructions before it."""
    from isa import canonical
    recent = []
    for ins in block:
        if ins.op == "MUL":
            for g in ins.groups:
                if g.accumulate and not any(canonical(g.dest) in r for r in recent[-2:]):
                    return False
            recent.append({canonical(g.dest) for g in ins.groups})
        else:
            written = ins.destinations()
            recent = [r - written for r in recent]
    return True


def schedule_block(block, pass_hold=0):
    """Bundles of a straight block, placed cycle by cycle by the latency of what they wait for.

    Every cycle takes the ready product and the ready scalar operation of greatest height,
    both in one bundle where the read ports allow, and otherwise the higher of the two. A
    pass waits pass_hold cycles after it is ready. Returns the bundles and the cycle in
    which the block's last result is written.
    """
    count = len(block)
    if count == 0:
        return [], 0
    info = [effects(ins) for ins in block]
    preds = [dict() for _ in range(count)]
    for j in range(count):
        reads_j, writes_j, _ = info[j]
        for i in range(j):
            reads_i, writes_i, latency_i = info[i]
            delay = None
            if writes_i & reads_j:
                delay = latency_i
                if block[j].op in PASS_READS:
                    delay = max(0, latency_i - min(PASS_READS[block[j].op][r] for r in writes_i & reads_j))
            if writes_i & writes_j:
                # products retire in issue order, so only a scalar write waits for a product
                both = block[i].op == "MUL" and block[j].op == "MUL"
                delay = max(delay or 0, 1 if both else latency_i)
            if reads_i & writes_j:
                delay = max(delay or 0, 0)
            if delay is not None:
                preds[j][i] = max(preds[j].get(i, 0), delay)
    branches = [i for i, ins in enumerate(block) if ins.op == "BRF"]
    for j, ins in enumerate(block):
        if ins.op in AFTER_BRANCH:
            for i in branches:
                preds[j][i] = max(preds[j].get(i, 0), 1)
    # an accumulating product follows the product it adds to as the next product issued
    from isa import canonical
    follower = {}
    for j, ins in enumerate(block):
        if ins.op == "MUL" and any(g.accumulate for g in ins.groups):
            dests = {canonical(g.dest) for g in ins.groups if g.accumulate}
            for i in range(j - 1, -1, -1):
                if block[i].op == "MUL" and dests & {canonical(g.dest) for g in block[i].groups}:
                    follower[i] = j
                    preds[j][i] = max(preds[j].get(i, 0), 1)
                    break
    height = [0] * count
    for j in range(count - 1, -1, -1):
        height[j] = info[j][2] + max([height[k] for k in range(j + 1, count) if j in preds[k]] or [0])
    # the drop decision and what it waits for come first, because a dropped hit's refit waits for them
    critical = set(branches)
    for j in range(count - 1, -1, -1):
        if j in critical:
            critical.update(preds[j])
    for j in critical:
        height[j] += 1000
    issued = {}
    out = []
    cycle = 0
    hold = None
    pool_busy = set()
    pass_ready = {}
    last_flag = -isa.FLAG_LATENCY
    while len(issued) < count:
        if cycle > 50 * count + 100:
            raise RuntimeError("block does not schedule")
        ready = [j for j in range(count) if j not in issued
                 and all(i in issued and issued[i] + d <= cycle for i, d in preds[j].items())]
        for j in ready:
            if block[j].op in PASSES:
                pass_ready.setdefault(j, cycle)
        ready = [j for j in ready if block[j].op != "RUNS" or cycle >= pass_ready[j] + pass_hold]
        ready = [j for j in ready if block[j].op != "BRF" or cycle >= last_flag + isa.FLAG_LATENCY]
        products = [j for j in ready if block[j].op == "MUL"
                    and cycle + isa.POOL_OFFSET not in pool_busy
                    and (hold is None or j == hold)
                    and (j not in follower or all(i in issued for i in preds[follower[j]] if i != j))]
        others = [j for j in ready if block[j].op != "MUL"]
        # no flag is written between the drop decision and its branch, which would hold the branch
        if any(block[i].op == "DROPQ" for i in issued) and not any(block[i].op == "BRF" for i in issued):
            others = [j for j in others if block[j].op not in isa.FLAG_OPS or block[j].op == "DROPQ"]
        rank = lambda j: (height[j], -j)
        chosen = []
        product = max(products, key=rank) if products else None
        other = max(others, key=rank) if others else None
        if product is not None and other is not None:
            partner = [j for j in others if pairable(block[product], block[j])]
            if partner:
                best = max(partner, key=rank)
                if rank(best) >= rank(other) or rank(product) >= rank(other):
                    chosen = [product, best]
            if not chosen:
                chosen = [max((product, other), key=rank)]
        elif product is not None or other is not None:
            chosen = [product if product is not None else other]
        merged = None
        if chosen and block[chosen[0]].op == "MUL" and hold is None:
            first = chosen[0]
            partner = chosen[1] if len(chosen) > 1 else None
            candidates = [j for j in products if j != first and j not in follower and first not in follower
                          and mergeable(block[first], block[j], block[partner] if partner is not None else None)]
            if candidates:
                second = max(candidates, key=rank)
                merged = merge(block[first], block[second])
                chosen.insert(1, second)
        if chosen:
            for j in chosen:
                issued[j] = cycle
                pool_busy |= pass_pool(block[j].op, cycle + isa.RUN_DELAY)
                if block[j].op == "MUL":
                    hold = follower.get(j)
                if block[j].op in isa.FLAG_OPS:
                    last_flag = cycle
            if merged is not None:
                out.append([merged] + [block[j] for j in chosen[2:]])
            else:
                out.append([block[j] for j in chosen])
        cycle += 1
    order = [ins for bundle in out for ins in bundle]
    if not forwarding_holds(order):
        raise RuntimeError("accumulating product lost its base")
    return out, max(issued[j] + info[j][2] for j in range(count))


def mergeable(first, second, partner=None):
    """Two product instructions share a bundle when their lanes, groups and read ports fit one word."""
    if len(first.lanes) + len(second.lanes) > isa.LANES or len(first.groups) + len(second.groups) > 2:
        return False
    for ins in (first, second):
        if any(g.accumulate for g in ins.groups) or any(direct_iterate(ln) for ln in ins.lanes):
            return False
    if {isa.canonical(g.dest) for g in first.groups} & {isa.canonical(g.dest) for g in second.groups}:
        return False
    exponents = {}
    lows = {}
    for ln in first.lanes + second.lanes:
        for name, kind, exponent in ((ln.a, ln.a_field, ln.a_exp), (ln.b, ln.b_field, ln.b_exp)):
            name = isa.canonical(name)
            if kind != "L" and exponents.setdefault(name, exponent) != exponent:
                return False
            if kind in ("L", "W") and lows.setdefault(name, kind) != kind:
                return False
    names = port_registers(first) | port_registers(second)
    if partner is not None:
        names |= port_registers(partner)
    try:
        place(sorted(names))
    except ValueError:
        return False
    return True


def merge(first, second):
    import copy
    lanes = [copy.copy(ln) for ln in first.lanes]
    for ln in second.lanes:
        ln = copy.copy(ln)
        ln.group += len(first.groups)
        lanes.append(ln)
    groups = [copy.copy(g) for g in first.groups + second.groups]
    return Instruction("MUL", "pair %s; %s" % (first.text, second.text), lanes=lanes, groups=groups)


def best_schedule(block):
    """The final block's schedule, with the sweep held back where that ends the block sooner."""
    best = None
    for pass_hold in range(0, 48, 2):
        bundles, length = schedule_block(block, pass_hold)
        if best is None or length < best[0]:
            best = (length, bundles)
    return best[1]


def scheduled():
    """Bundles of every straight block, with the labels and barriers between them.

    The block from the residual pass to the fit pulse keeps the drop decision and its
    branch inside, so that the final fit starts during the residual pass. What issues
    before the branch also runs when a hit is dropped, and it writes only registers that
    the refit forms again.
    """
    out = []
    block = []
    final = False
    for ins in build() + [label("end")]:
        if ins.op == "RUNR":
            final = True
        if final and ins.op in ("DROPQ", "BRF"):
            block.append(ins)
            continue
        if ins.op in BARRIERS:
            final = False
            if any(item.op == "RUNS" for item in block):
                bundles = allocate(best_schedule(rename(block)))
                check_speculation(bundles)
                out += bundles
            else:
                out += schedule_block(block)[0]
            block = []
            out.append(ins)
        else:
            block.append(ins)
    return out[:-1]


def refit_inputs():
    """Registers that the fit reads before it writes them, from the fit label to the residual pass."""
    from isa import canonical
    inputs = set()
    written = set()
    inside = False
    for ins in build():
        if ins.op == "LABEL" and ins.target == "fit":
            inside = True
        elif inside and ins.op == "RUNR":
            break
        elif inside:
            inputs |= {canonical(n) for n in ins.raw_sources()} - written
            # on a refit the start column is not selected, so the previous normal is read
            if ins.op != "COLSEL":
                written |= ins.destinations()
    return inputs - set(isa.STREAM_REGISTERS)


def check_speculation(bundles):
    """Nothing issued before the drop branch may change what a refit starts from."""
    for bundle in bundles:
        if any(ins.op == "BRF" for ins in bundle):
            return
        for ins in bundle:
            clash = ins.destinations() & refit_inputs()
            if clash:
                raise RuntimeError("%s written before the drop branch: %s" % (sorted(clash), ins.text))
    raise RuntimeError("final block has no drop branch")


# the final block is scheduled on values rather than registers: every write of a temporary
# starts a new value, and the values are placed on registers after scheduling, in issue
# order, so that no write lands before the last read of the value it replaces
TEMPORARIES = {"P0", "P1", "P2", "P3", "P4", "P5", "P6", "P7", "RM", "RX", "RH", "RQ", "RU", "HH",
               "E1", "E3", "C00", "C01", "N0", "N1", "N2", "CF"}
GENERAL_POOL = ("P0", "P1", "P2", "P3", "P4", "P5", "P6", "P7", "RM", "RX", "RH", "RQ", "RU", "HH",
                "C00", "C01", "C02", "C11", "C12", "C22", "MX", "MY", "MR",
                "A00", "A01", "A02", "A11", "A12", "A22")
EXPONENT_POOL = ("E0", "E1", "E2", "E3")


def virtual(name):
    return "'" in name


def rename(block):
    from isa import canonical
    current = {}
    serial = itertools.count(1)

    def read(name):
        if not name:
            return name
        return current.get(canonical(name), name)

    def write(name):
        base = canonical(name)
        if base not in TEMPORARIES:
            return name
        current[base] = "%s'%d" % (base, next(serial))
        return current[base]

    for ins in block:
        for ln in ins.lanes:
            ln.a, ln.b, ln.a_exp, ln.b_exp = read(ln.a), read(ln.b), read(ln.a_exp), read(ln.b_exp)
        if ins.op in READS_A:
            ins.a = read(ins.a)
        if ins.op in READS_B:
            ins.b = read(ins.b)
        for group in ins.groups:
            group.dest = read(group.dest) if group.accumulate else write(group.dest)
        if ins.dest and ins.op != "MUL":
            ins.dest = write(ins.dest)
    return block


def names_of(ins):
    names = set()
    for ln in ins.lanes:
        names.update(n for n in (ln.a, ln.b, ln.a_exp, ln.b_exp) if n)
    names.update(g.dest for g in ins.groups)
    names.update(n for n in (ins.a, ins.b, ins.dest) if n and isinstance(n, str))
    return names


def allocate(bundles):
    first = {}
    last = {}
    exponent = set()
    for index, bundle in enumerate(bundles):
        for ins in bundle:
            for name in names_of(ins):
                if virtual(name):
                    first.setdefault(name, index)
                    last[name] = index
            for ln in ins.lanes:
                exponent.update(n for n in (ln.a_exp, ln.b_exp) if n and virtual(n))
            if ins.op == "NORM" and virtual(ins.dest):
                exponent.add(ins.dest)
    # a register named in the block is held from its first write there, or from the start
    # for a value it brings in, to its last use, and a result it leaves to the end
    held = {}
    for index, bundle in enumerate(bundles):
        reads = set()
        writes = set()
        for ins in bundle:
            reads |= {isa.canonical(n) for n in ins.raw_sources() if not virtual(n) and n in ADDRESSES}
            writes |= {isa.canonical(n) for n in ins.raw_destinations() if not virtual(n) and n in ADDRESSES}
        for name in reads | writes:
            start, end = held.get(name, (0 if name in reads else index, index))
            held[name] = (start, len(bundles) if name in writes or end == len(bundles) else index)
    spans = {name: [span] for name, span in held.items()}
    mapping = {}
    for name in sorted(first, key=lambda n: (first[n], n)):
        pool = EXPONENT_POOL if name in exponent else GENERAL_POOL
        free = [r for r in pool if all(end < first[name] or start > last[name] for start, end in spans.get(r, []))]
        if not free:
            raise RuntimeError("no register for %s" % name)
        base = name.split("'")[0]
        released = lambda r: max([end for start, end in spans.get(r, []) if end < first[name]] or [-1])
        chosen = base if base in free else min(free, key=lambda r: (released(r), pool.index(r)))
        mapping[name] = chosen
        spans.setdefault(chosen, []).append((first[name], last[name]))

    def physical(name):
        return mapping.get(name, name) if name else name

    for bundle in bundles:
        for ins in bundle:
            for ln in ins.lanes:
                ln.a, ln.b, ln.a_exp, ln.b_exp = physical(ln.a), physical(ln.b), physical(ln.a_exp), physical(ln.b_exp)
            for group in ins.groups:
                group.dest = physical(group.dest)
            if isinstance(ins.a, str):
                ins.a = physical(ins.a)
            if isinstance(ins.b, str):
                ins.b = physical(ins.b)
            if ins.dest:
                ins.dest = physical(ins.dest)
            ins.text = describe(ins)
    return bundles


def describe(ins):
    """The text of an instruction from its placed registers."""
    if ins.op != "MUL":
        return " ".join(str(x) for x in (ins.op, ins.dest, ins.a, ins.b, ins.imm, ins.target) if x is not None)
    kind = ins.text.split()[0]
    if kind in ("wide", "half"):
        return "%s %s %s %s" % (kind, ins.groups[0].dest, ins.lanes[0].a, ins.lanes[0].b)
    if kind in ("pack", "pair"):
        return kind + " " + " ".join(g.dest for g in ins.groups)
    return ins.text
