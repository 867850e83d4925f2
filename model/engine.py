"""Bit-exact and cycle-accurate model of the fit engine.

fit_candidate() runs one candidate through the streaming passes and the scalar
micro-program and returns the result fields, the kept hits and the cycle of the fit
pulse, counted from the cycle after the candidate's last hit is written (cycle 0).
"""

import isa
import program as microprogram
import stream
from isa import rnd, sat, wrap, field, magnitude_bits

SLOT_HITS = 24
OUTPUTS = ("OK", "OP", "OD", "OT", "OZ", "OC")


def bit_length(value):
    return int(value).bit_length()


class RegisterFile(dict):
    """Registers by name; names that alias one register resolve to it."""

    def __getitem__(self, name):
        return dict.__getitem__(self, isa.canonical(name))

    def __setitem__(self, name, value):
        dict.__setitem__(self, isa.canonical(name), value)

    def get(self, name, default=None):
        return dict.get(self, isa.canonical(name), default)


class Trace:
    def __init__(self):
        self.events = []

    def add(self, cycle, text):
        self.events.append((cycle, text))


class Engine:
    def __init__(self, hits, overflow, cut, iterations, refit_limit, pool_width=4, trace=None):
        self.hits = hits
        self.n = len(hits)
        self.overflow = overflow
        self.cut = cut & 0xFFFF
        self.iterations = iterations & 7
        self.refit_limit = min(refit_limit & 3, 2)
        self.pool_width = pool_width
        self.trace = trace
        self.regs = RegisterFile((name, 0) for name in isa.REGISTERS)
        self.ready = RegisterFile((name, 0) for name in isa.REGISTERS)
        self.pending_kind = RegisterFile((name, None) for name in isa.REGISTERS)
        self.busy = set()
        self.flags = dict(Z=False, O=False, DROP=False, OCT=(True, False, False))
        self.kept = [True] * self.n
        self.refits = 0
        self.worst_index = 0
        self.chi_terms = []
        self.iteration_count = 0
        self.line_reserved = False
        self.writes = []
        self.unrounded = {}
        self.prepare()

    # candidate constants and per-hit operands
    def prepare(self):
        n = self.n
        if n < 3:
            return
        m = n >> 1
        self.middle = m
        hm = self.hits[m]
        self.xm = hm["x"]
        self.ym = hm["y"]
        self.zm = hm["z"]
        self.dx = [sat(h["x"] - self.xm, 16) for h in self.hits]
        self.dy = [sat(h["y"] - self.ym, 16) for h in self.hits]
        self.dz = [sat(h["z"] - self.zm, 16) for h in self.hits]
        extent = max(abs(self.dx[0]), abs(self.dy[0]), abs(self.dx[-1]), abs(self.dy[-1]))
        self.e = max(1, extent.bit_length())
        # weights relative to the largest of the three hits read first, in 15 bits
        w_scale = max(self.hits[0]["w"], hm["w"], self.hits[-1]["w"])
        self.shw = 15 - bit_length(w_scale) if w_scale else -1
        wz_max = max(h["wz"] for h in self.hits)
        self.shz = 15 - bit_length(wz_max) if wz_max else 0
        self.X = [sat(rnd(v, self.e - 15), 16) for v in self.dx]
        self.Y = [sat(rnd(v, self.e - 15), 16) for v in self.dy]
        self.wn = [min(32767, rnd(h["w"], -self.shw)) for h in self.hits]
        self.wzn = [min(32767, rnd(h["wz"], -self.shz)) for h in self.hits]
        self.r = [min(32767, rnd(x * x + y * y, 16)) for x, y in zip(self.X, self.Y)]
        self.r[m] = 0
        regs = self.regs
        regs["XM"] = self.xm
        regs["YM"] = self.ym
        regs["ZM"] = self.zm
        regs["GX"] = -self.xm << (15 - self.e) if self.e <= 15 else -rnd(self.xm, self.e - 15)
        regs["GY"] = -self.ym << (15 - self.e) if self.e <= 15 else -rnd(self.ym, self.e - 15)
        regs["EXPE"] = self.e
        regs["SHW"] = self.shw
        regs["CUTS"] = self.cut << 14
        self.stereo = sum(1 for h in self.hits if h["wz"])

    # moment contributions of one hit, as the moment accumulator adds them
    def contributions(self, i):
        w = self.wn[i]
        if i == self.middle:
            return dict(SW=w << 15)
        x, y, r = self.X[i], self.Y[i], self.r[i]
        qx = sat(rnd(w * x, 15), 16)
        qy = sat(rnd(w * y, 15), 16)
        qr = sat(rnd(qx * x + qy * y, 16), 16)
        return dict(SW=w << 15, SX=qx << 15, SY=qy << 15, SR=qr << 15, SXX=qx * x, SXY=qx * y,
                    SYY=qy * y, SXR=qx * r, SYR=qy * r, SRR=qr * r)

    def moment_pass(self, start):
        totals = {name: 0 for name in isa.STREAM_REGISTERS[:10]}
        for i in range(self.n):
            for key, value in self.contributions(i).items():
                totals[key] += value
        # prologue reads the middle, first and last hit; the stream then reads two hits every 5 cycles
        pairs = self.n // 2
        # the scalar unit stays off the pool for the whole issue window of a pass
        self.busy.update(range(start + 6, start + 5 * pairs + 9))
        done = start + 5 * pairs + 11
        for key, value in totals.items():
            self.write(key, value, done, "stream")
        return done

    def drop_pass(self, start):
        i = self.worst_index
        contribution = self.contributions(i)
        for key in isa.STREAM_REGISTERS[:10]:
            self.write(key, self.regs[key] - contribution.get(key, 0), start + 13, "stream")
        self.busy.update(range(start + 3, start + 11))
        self.kept[i] = False
        if self.hits[i]["wz"]:
            self.stereo -= 1
        return start + 13

    def value_at(self, name, cycle):
        """Value of a register as the streaming unit reads it in a later cycle."""
        value = self.regs[name]
        for due, written, result in self.writes:
            if isa.canonical(written) == isa.canonical(name):
                if due > cycle:
                    raise AssertionError("%s read at %d before it is written at %d" % (name, cycle, due))
                value = result
        for due, group, result in self.pending_products:
            if isa.canonical(group.dest) == isa.canonical(name):
                if due > cycle:
                    raise AssertionError("%s read at %d before it is written at %d" % (name, cycle, due))
                value = (value if group.accumulate else 0) + result
        return value

    def residual_pass(self, start):
        n = self.n
        kf = 24 - self.e
        # the coefficients are first used by the level-2 combine, three cycles after the first read
        n0, n1, n2 = (wrap(self.value_at(k, start + 3), 16) for k in ("N0", "N1", "N2"))
        c = self.value_at("CF", start + 5)
        total = 0
        worst = -1
        worst_index = 0
        terms = []
        for i in range(n):
            f = n0 * self.X[i] + n1 * self.Y[i] + n2 * self.r[i] + c
            f16 = sat(rnd(f, kf), 16)
            weighted = sat(rnd(self.wn[i] * f16, 15), 16)
            chi = weighted * f16
            terms.append(chi if self.kept[i] else None)
            if self.kept[i]:
                total += chi
                if chi > worst:
                    worst = chi
                    worst_index = i
        self.busy.update(stream.residual_pool(start, n))
        done = start + 6 * ((n + 3) // 4) + 13
        self.worst_index = worst_index
        self.chi_terms.append(terms)
        self.write("CHI", total, done, "stream")
        self.write("WORST", worst, done, "stream")
        return done

    def sweep_pass(self, start):
        # the tangent and cubic term are first used by the level-1 products, three cycles after the first read
        t0 = sat(self.value_at("T0", start + 3), 16)
        t1 = sat(self.value_at("T1", start + 3), 16)
        kc = sat(self.value_at("KC", start + 3), 16)
        sums = dict(SWZ=0, SS=0, SZ=0, SSS=0, SSZ=0)
        self.stereo = sum(1 for i, h in enumerate(self.hits) if h["wz"] and self.kept[i])
        for h in range(self.n):
            w = self.wzn[h] if self.kept[h] else 0
            t = sat(rnd(t0 * self.X[h] + t1 * self.Y[h], 15), 16)
            kr = sat(rnd(kc * self.r[h], 15), 16)
            s = sat(t + rnd(kr * t, 14), 16)
            qs = sat(rnd(w * s, 15), 16)
            sums["SWZ"] += w << 15
            sums["SS"] += w * s
            sums["SZ"] += w * self.dz[h]
            sums["SSS"] += qs * s
            sums["SSZ"] += qs * self.dz[h]
        # one hit every two cycles, every lane used
        self.busy.update(range(start + 3, start + 2 * self.n + 13))
        done = start + 2 * self.n + 15
        for key, value in sums.items():
            self.write(key, value, done, "stream")
        return done

    def write(self, name, value, cycle, kind):
        if name in isa.STREAM_REGISTERS and kind != "stream":
            raise AssertionError("scalar write to stream register %s" % name)
        if value != wrap(value):
            raise OverflowError("%s overflows 36 bits" % name)
        if not isa.fits(isa.canonical(name), value):
            raise AssertionError("%s = %d does not fit its narrow register" % (name, value))
        self.writes.append((cycle, name, value))
        self.ready[name] = max(self.ready[name], cycle)
        self.pending_kind[name] = kind

    def commit(self, cycle):
        keep = []
        for item in self.writes:
            if item[0] <= cycle:
                self.regs[item[1]] = item[2]
            else:
                keep.append(item)
        self.writes = keep

    def value(self, name):
        return self.regs[name]

    def operand(self, name, kind, exponent):
        shift = self.regs[exponent] if exponent else 0
        return field(self.regs[name], kind, shift)

    # one product instruction: products now, sums written after the pool latency
    def issue_product(self, ins, cycle):
        sums = [0, 0]
        for ln in ins.lanes:
            a = self.operand(ln.a, ln.a_field, ln.a_exp)
            b = self.operand(ln.b, ln.b_field, ln.b_exp)
            product = a * b
            if ln.pre15:
                product >>= 15
            sums[ln.group] += -product if ln.negate else product
        for index, group in enumerate(ins.groups):
            result = rnd(sums[index], group.shift)
            self.pending_products.append((cycle + isa.PRODUCT_LATENCY, group, result))
            self.ready[group.dest] = cycle + isa.PRODUCT_LATENCY
            self.pending_kind[group.dest] = "mul"

    def retire_products(self, cycle):
        keep = []
        for item in self.pending_products:
            if item[0] <= cycle:
                group = item[1]
                assert isa.canonical(group.dest) == isa.canonical(group.dest)
                base = self.regs[group.dest] if group.accumulate else 0
                value = base + item[2]
                if value != wrap(value):
                    raise OverflowError("%s overflows 36 bits" % group.dest)
                if not isa.fits(isa.canonical(group.dest), value):
                    raise AssertionError("%s = %d does not fit its narrow register" % (group.dest, value))
                self.regs[group.dest] = value
            else:
                keep.append(item)
        self.pending_products = keep

    def alu(self, ins, cycle):
        r = self.regs
        op = ins.op
        a = r.get(ins.a) if ins.a else None
        b = r.get(ins.b) if ins.b else None
        out = None
        if op == "ADD":
            out = a + b
        elif op == "SUB":
            out = a - b
        elif op == "ADDI":
            out = a + ins.imm
        elif op == "MOV":
            out = a
        elif op == "LDI":
            out = ins.imm
        elif op == "SHI":
            out = rnd(a, ins.imm)
        elif op == "SHV":
            out = rnd(a, ins.imm + b)
        elif op == "SHVD":
            out = rnd(a, ins.imm + 2 * b)
        elif op == "SHVN":
            out = rnd(a, ins.imm - b)
        elif op == "NEG":
            out = -a
        elif op == "NEGC":
            out = -a if self.flags["O"] else a
        elif op == "ABS":
            out = abs(a)
        elif op == "MIN":
            out = min(a, b)
        elif op == "NORM":
            if ins.dest == "E0":
                self.iteration_count = self.iterations
            count, target = ins.imm
            start = isa.ADDRESS[ins.a]
            group = [r[name] for name in isa.REGISTERS[start:start + count]]
            bits = max(magnitude_bits(v) for v in group)
            self.flags["Z"] = all(v == 0 for v in group)
            out = max(0, bits - target)
        elif op == "MOVW":
            out = field(a, "W", b)
        elif op == "RSQE":
            shift = bit_length(a) - 30 if a > 0 else 0
            shift += shift & 1
            out = shift // 2
        elif op == "TAB" and isa.FINE_SEED:
            out = isa.RSQRT_FINE[isa.fine_index(a)] << 15
        elif op == "TAB":
            out = isa.RSQRT_TABLE[max(16, min(63, a >> 24))] << 15
        elif op == "SGN":
            self.flags["O"] = a < 0
        elif op == "OCT":
            self.flags["OCT"] = (abs(b) <= abs(a), a < 0, b < 0)
        elif op == "FRAC":
            out = a & 511
        elif op == "ATAB":
            out = isa.ASIN_BASE[min(45, a >> 9)]
        elif op == "ASLP":
            out = isa.ASIN_SLOPE[min(45, a >> 9)]
        elif op == "ANG":
            out = self.angle(a)
        elif op == "COLSEL" and self.refits > 0:
            pass
        elif op == "COLSEL":
            diagonal = [r["A00"], r["A11"], r["A22"]]
            j = 0
            for k in (1, 2):
                if diagonal[k] > diagonal[j]:
                    j = k
            column = [("A00", "A01", "A02"), ("A01", "A11", "A12"), ("A02", "A12", "A22")][j]
            exponent = r["E2"]
            for k, name in enumerate(column):
                self.write("N%d" % k, field(r[name], "W", exponent), cycle + isa.VECTOR_LATENCY, "alu")
            self.write("E3", exponent, cycle + isa.VECTOR_LATENCY, "alu")
            self.flags["Z"] = all(r[name] == 0 for name in column)
        elif op == "NORMVP" and self.iteration_count == 0:
            pass
        elif op in ("NORMV", "NORMVP"):
            group = [r["U0"], r["U1"], r["U2"]]
            exponent = max(0, max(magnitude_bits(v) for v in group) - 15)
            self.flags["Z"] = all(v == 0 for v in group)
            for k in range(3):
                self.write("N%d" % k, field(group[k], "W", exponent), cycle + isa.VECTOR_LATENCY, "alu")
            self.write("E3", exponent, cycle + isa.VECTOR_LATENCY, "alu")
        elif op == "LINEQ":
            bad = self.stereo < 2 or (ins.a != "SWZ" and a <= 0)
            self.line_reserved = bad
        elif op == "DROPQ":
            drop = (a > b and self.refits < self.refit_limit and sum(self.kept) > 3)
            self.flags["DROP"] = drop
            if drop:
                self.refits += 1
        else:
            raise ValueError(op)
        if out is not None:
            if ins.dest in OUTPUTS and op in ("SHV", "SHI", "SHVN"):
                amount = ins.imm + (b if op == "SHV" else -b if op == "SHVN" else 0)
                self.unrounded[ins.dest] = a / 2.0 ** amount
            elif ins.dest in OUTPUTS:
                self.unrounded[ins.dest] = float(out)
            self.write(ins.dest, out, cycle + isa.ALU_LATENCY, "alu")

    def angle(self, base):
        near_axis, cos_negative, sin_negative = self.flags["OCT"]
        value = base if near_axis else 16384 - base
        if cos_negative:
            value = 32768 - value
        if sin_negative:
            value = -value
        return wrap(value, 16)

    def flag(self, name):
        if name == "SHORT":
            return self.n < 3
        if name == "REFIT":
            return self.refits > 0
        if name == "ITERATED":
            return self.iteration_count == 0
        if name == "DEGENERATE":
            return self.flags["Z"]
        return self.flags[name]

    def stalled(self, ins, cycle, pass_end):
        lane_sources = {isa.canonical(ln.a) for ln in ins.lanes} | {isa.canonical(ln.b) for ln in ins.lanes}
        accumulated = {isa.canonical(g.dest) for g in ins.groups
                       if g.accumulate and self.pending_kind[g.dest] == "mul"}
        accumulated -= lane_sources
        if any(self.ready[s] > cycle for s in ins.sources() - accumulated):
            return True
        # products complete in order after every other write, so only other instructions wait for a destination
        if not ins.is_product():
            for d in ins.destinations():
                if self.ready[d] > cycle:
                    return True
        for d in accumulated:
            if self.ready[d] > cycle and self.pending_kind[d] != "mul":
                raise AssertionError("accumulation into %s waits for a scalar write" % d)
        if ins.is_product() and cycle + isa.POOL_OFFSET in self.busy:
            return True
        if ins.op in ("RUNR", "RUNS") and cycle < pass_end:
            return True
        if ins.op == "BRF" and cycle < self.flag_ready:
            return True
        return False

    def run(self):
        body, labels = microprogram.bundles()
        self.pending_products = []
        # the candidate is taken in cycle 0 and started in the next cycle, when the first word is fetched
        cycle = isa.START_CYCLE + 1
        pc = 0
        self.done_kind = None
        pass_end = 0
        self.flag_ready = 0
        if self.n >= 3:
            pass_end = self.moment_pass(isa.START_CYCLE)
        steps = 0
        while True:
            steps += 1
            if steps > 5000:
                raise RuntimeError("micro-program does not finish")
            self.retire_products(cycle)
            self.commit(cycle)
            bundle = body[pc]
            if any(self.stalled(ins, cycle, pass_end) for ins in bundle):
                cycle += 1
                continue
            next_pc = pc + 1
            for ins in bundle:
                if self.trace:
                    self.trace.add(cycle, ins.text)
                if ins.op in isa.FLAG_OPS:
                    self.flag_ready = cycle + isa.FLAG_LATENCY
                if ins.is_product():
                    self.issue_product(ins, cycle)
                elif ins.op == "BRF":
                    if self.flag(ins.imm):
                        next_pc = labels[ins.target]
                elif ins.op == "BR":
                    next_pc = labels[ins.target]
                elif ins.op == "NORMVP":
                    counted = self.iteration_count > 0
                    self.alu(ins, cycle)
                    if counted:
                        self.iteration_count -= 1
                elif ins.op == "NORMV":
                    self.alu(ins, cycle)
                    self.iteration_count -= 1
                    if self.iteration_count > 0:
                        next_pc = labels[ins.target]
                elif ins.op == "RUNR":
                    pass_end = self.residual_pass(cycle + isa.RUN_DELAY)
                elif ins.op == "DROPQ":
                    self.alu(ins, cycle)
                    # the sequencer starts the drop pass from the registered decision
                    if self.flags["DROP"]:
                        pass_end = self.drop_pass(cycle + 2)
                elif ins.op == "RUNS":
                    pass_end = self.sweep_pass(cycle + isa.RUN_DELAY)
                elif ins.op == "DONE":
                    self.done_kind = ins.imm or "FIT"
                    self.pulse = cycle + isa.PULSE_DELAY
                    # the result is captured in the cycle after issue
                    for name in OUTPUTS:
                        if self.ready[name] > cycle + 1:
                            raise AssertionError("%s written after the result is captured" % name)
                else:
                    self.alu(ins, cycle)
            if self.done_kind:
                break
            cycle += 1
            if next_pc != pc + 1:
                cycle += isa.BRANCH_BUBBLE
            pc = next_pc
        self.retire_products(cycle + 10)
        self.commit(cycle + 100)
        return self.result()

    def result(self):
        reserved = stream.PARAM_RESERVED
        out = dict(curvature=reserved, phi0=reserved, d0=reserved, tanl=reserved, z0=reserved,
                   chi2=0, mask=0, kept=list(self.kept) if self.n >= 3 else [False] * self.n,
                   cycles=self.pulse, refits=self.refits)
        if self.done_kind == "FIT":
            r = self.regs
            clip = lambda v: max(-2047, min(2047, v)) & 0xFFF
            phi = wrap(rnd(r["OP"], 4), 12)
            out.update(curvature=clip(r["OK"]), phi0=(2047 if phi == -2048 else phi) & 0xFFF,
                       d0=clip(r["OD"]), chi2=max(0, min(0xFFE, r["OC"])))
            if not self.line_reserved:
                out.update(tanl=clip(r["OT"]), z0=clip(r["OZ"]))
            mask = 0
            for h, k in zip(self.hits, self.kept):
                if k:
                    mask |= 1 << h["layer"]
            out["mask"] = mask
        else:
            out["kept"] = [False] * self.n
        if self.overflow:
            out["chi2"] = stream.CHI2_OVERFLOW
        return out


def check_plain_reads(body):
    """The RTL takes a plain low part from the port's shifted value, so a port read plain in a
    bundle must not be read at an exponent in that bundle."""
    for bundle in body:
        wanted = []
        for ins in bundle:
            for name in sorted(microprogram.port_registers(ins)):
                if name not in wanted:
                    wanted.append(name)
        placement = microprogram.place(wanted)
        kinds = {}
        for ins in bundle:
            for lane in ins.lanes:
                reads = [(lane.a, lane.a_field, lane.a_exp)]
                if not microprogram.direct_iterate(lane):
                    reads.append((lane.b, lane.b_field, lane.b_exp))
                for name, kind, exponent in reads:
                    kinds.setdefault(placement[isa.canonical(name)], set()).add((kind, exponent))
        for port, reads in kinds.items():
            if any(kind == "L" for kind, _ in reads) and any(exponent for kind, exponent in reads if kind != "L"):
                raise ValueError("port %d read plain and at an exponent: %s" % (port, [i.text for i in bundle]))


check_plain_reads(microprogram.bundles()[0])


def use_fine_seed(on=True):
    """rsqrt from the 256-entry seed with one Newton step in place of two."""
    import microcode
    isa.FINE_SEED = on
    microprogram.MASKS = microprogram.port_masks()
    # the package's read-port reaches serve the two-step program only, so the reaches are
    # derived from this program as model/microcode.py --masks would write them
    if on:
        masks = microcode.derive_masks(microprogram.bundles()[0])
        microprogram.MASKS = [masks["PORT%d_READS" % k] for k in range(4)]
    check_plain_reads(microprogram.bundles()[0])


def fit_candidate(hits, overflow, cut=900, iterations=2, refit_limit=2, trace=None):
    engine = Engine(hits, overflow, cut, iterations, refit_limit, trace=trace)
    result = engine.run()
    result["engine"] = engine
    return result
