#!/usr/bin/env python3
"""Assembles the scalar micro-program into the engine's program ROM.

    python3 model/microcode.py [--out rtl/engine_microcode.sv]

Each ROM word is one issue bundle: up to four pool lanes with their two result groups,
and one scalar operation. Registers reach the lanes and the operation through four
read ports.
"""

import argparse
import os
import re

import isa
import program

# code 27 was the drop pass, which the program no longer runs; the codes after it keep
# their values so that the ROM contents stay as they were
OPS = ["NOP", "ADD", "SUB", "SHI", "SHV", "SHVN", "SHVD", "NEG", "NEGC", "ABS", "MIN", "LDI", "NORM",
       "RSQE", "TAB", "SGN", "FRAC", "ATAB", "ASLP", "ANG", "COLSEL", "NORMV", "DROPQ", "LINEQ",
       "BRF", "BR", "RUNR", None, "RUNS", "DONE", "OCT", "NORMVP"]
FIELDS = {"L": 0, "H": 1, "U": 2, "W": 3}
FLAGS = {"SHORT": 0, "DEGENERATE": 1, "DROP": 2, "ITERATED": 3}
GROUPS = {("SW", 10, 30): 0, ("C00", 6, 30): 1, ("A00", 6, 15): 2, ("GX", 2, 15): 3, ("V0", 2, 14): 4,
          ("SWZ", 5, 30): 5}
GROUP_SHIFTS = (-7, -2, -1, 0, 1, 15)
WIDTH = 4 * 13 + 4 + 4 * 11 + 2 * 15 + 6 + 7 + 2 + 2 + 16


def exp_code(name):
    return 0 if name is None else 4 + isa.EXPONENTS.index(name)


def encode(bundle, labels):
    wanted = []
    for ins in bundle:
        for name in sorted(program.port_registers(ins)):
            if name not in wanted:
                wanted.append(name)
    placement = program.place(wanted)

    def port(name):
        return placement[isa.canonical(name)]

    exponents = [None] * 4
    rounded = [0] * 4
    lows = [None] * 4

    def part(name, kind, exponent):
        k = port(name)
        if kind != "L":
            code = exp_code(exponent)
            if exponents[k] is not None and exponents[k] != code:
                raise ValueError("port %d read at two exponents" % k)
            exponents[k] = code
        if kind in ("L", "W"):
            if lows[k] is not None and lows[k] != kind:
                raise ValueError("port %d read both plain and rounded" % k)
            lows[k] = kind
            if kind == "W":
                rounded[k] = 1
            return k, 0
        return k, 1 if kind == "H" else 2

    lanes = [0] * 4
    groups = [0, 0]
    op, dest, a_port, b_port, imm = 0, 0, 0, 0, 0
    for ins in bundle:
        if ins.op == "MUL":
            for k, ln in enumerate(ins.lanes):
                normal = program.direct_iterate(ln)
                pa, ka = part(ln.a, ln.a_field, ln.a_exp)
                pb, kb = (0, 0) if normal else part(ln.b, ln.b_field, ln.b_exp)
                bits = 1
                bits = bits << 2 | pa
                bits = bits << 2 | ka
                bits = bits << 2 | pb
                bits = bits << 2 | kb
                bits = bits << 1 | int(normal)
                bits = bits << 1 | ln.group
                bits = bits << 1 | int(ln.negate)
                bits = bits << 1 | int(ln.pre15)
                lanes[k] = bits
            for k, g in enumerate(ins.groups):
                if g.shift not in GROUP_SHIFTS:
                    raise ValueError("group shift %d is not built: %s" % (g.shift, ins.text))
                groups[k] = (1 << 14) | (isa.ADDRESS[g.dest] << 7) | (int(g.accumulate) << 6) | (g.shift & 63)
        else:
            op = OPS.index(ins.op)
            if ins.op in isa.READS_A and ins.a:
                a_port = port(ins.a)
            if ins.op in isa.READS_B and ins.b:
                b_port = port(ins.b)
            if ins.dest:
                dest = isa.ADDRESS[ins.dest]
            if ins.op == "BRF":
                dest = FLAGS[ins.imm]
                imm = labels[ins.target]
            elif ins.op in ("BR", "NORMV"):
                imm = labels[ins.target]
            elif ins.op == "NORM":
                imm = GROUPS[(ins.a, ins.imm[0], ins.imm[1])]
            elif ins.op == "LINEQ":
                imm = 0 if ins.a == "SWZ" else 1
            elif ins.op == "DONE":
                imm = 1 if ins.imm == "RESERVED" else 0
            elif ins.op == "LDI":
                imm = ins.imm
            elif ins.op in ("SHI", "SHV", "SHVN", "SHVD"):
                imm = ins.imm
    ports = [None] * 4
    for name, k in placement.items():
        ports[k] = name
    word = 0
    for k in (3, 2, 1, 0):
        word = word << 13 | lanes[k]
    used = sum(1 << k for k in range(4) if ports[k] is not None)
    word = word << 4 | used
    for k in (3, 2, 1, 0):
        address = isa.ADDRESS[ports[k]] if ports[k] is not None else 0
        word = word << 11 | address << 4 | (exponents[k] or 0) << 1 | rounded[k]
    for k in (1, 0):
        word = word << 15 | groups[k]
    word = word << 6 | op
    word = word << 7 | dest
    word = word << 2 | a_port
    word = word << 2 | b_port
    word = word << 16 | (imm & 0xFFFF)
    return word


def write_masks():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bf_pkg.sv")
    text = open(path).read()
    masks = {}
    for name in ("ALU_WRITES", "GROUP0_WRITES", "GROUP1_WRITES"):
        found = re.search(name + r" = \d+'h([0-9a-f]+);", text)
        masks[name] = int(found.group(1), 16)
    return masks


def check_writes(body):
    """Every register write must be one the write source reaches."""
    masks = write_masks()
    for bundle in body:
        for ins in bundle:
            if ins.op == "MUL":
                for k, g in enumerate(ins.groups):
                    mask = masks["GROUP%d_WRITES" % k]
                    if not mask >> isa.ADDRESS[g.dest] & 1:
                        raise ValueError("group %d cannot write %s" % (k, g.dest))
            else:
                for name in ins.destinations():
                    if isa.ADDRESS[name] >= isa.ADDRESS["E0"] and not masks["ALU_WRITES"] >> isa.ADDRESS[name] & 1:
                        raise ValueError("scalar operation cannot write %s" % name)


def derive_masks(body):
    """Port reaches and write reaches that the program needs, keeping the package's where they serve."""
    import itertools
    reach = list(program.MASKS)
    used = [0, 0, 0, 0]
    for bundle in body:
        wanted = []
        for ins in bundle:
            for name in sorted(program.port_registers(ins)):
                if name not in wanted:
                    wanted.append(name)
        best = None
        for perm in itertools.permutations(range(4), len(wanted)):
            cost = sum(2 * (not reach[p] >> isa.ADDRESS[r] & 1) - (used[p] >> isa.ADDRESS[r] & 1)
                       for r, p in zip(wanted, perm))
            if best is None or cost < best[0]:
                best = (cost, perm)
        for r, p in zip(wanted, best[1]):
            used[p] |= 1 << isa.ADDRESS[r]
    writes = {"ALU_WRITES": 0, "GROUP0_WRITES": 0, "GROUP1_WRITES": 0}
    for bundle in body:
        for ins in bundle:
            if ins.op == "MUL":
                for k, g in enumerate(ins.groups):
                    writes["GROUP%d_WRITES" % k] |= 1 << isa.ADDRESS[g.dest]
            else:
                for name in ins.destinations():
                    if isa.ADDRESS[name] >= isa.ADDRESS["E0"]:
                        writes["ALU_WRITES"] |= 1 << isa.ADDRESS[name]
    # keep only the reaches that the encoder's own placement uses
    program.MASKS = used
    placed = [0, 0, 0, 0]
    for bundle in body:
        wanted = sorted({name for ins in bundle for name in program.port_registers(ins)})
        for r, p in program.place(wanted).items():
            placed[p] |= 1 << isa.ADDRESS[r]
    masks = {"PORT%d_READS" % k: placed[k] for k in range(4)}
    masks.update(writes)
    masks.update(table_reads(body))
    return masks


def table_reads(body):
    """Registers that the function tables' operations read as their operand a, and that the
    shifts by a register read as their count, operand b."""
    from isa import canonical
    reads = {"ASIN_READS": 0, "RSQRT_READS": 0, "SHIFT_READS": 0}
    for bundle in body:
        for ins in bundle:
            name = {"ATAB": "ASIN_READS", "ASLP": "ASIN_READS", "TAB": "RSQRT_READS"}.get(ins.op)
            if name is not None:
                reads[name] |= 1 << isa.ADDRESS[canonical(ins.a)]
            if ins.op in ("SHV", "SHVN", "SHVD"):
                reads["SHIFT_READS"] |= 1 << isa.ADDRESS[canonical(ins.b)]
    return reads


def check_table_reads(body):
    """Every table operation reads a register whose range check the scalar unit makes, and
    every shift by a register reads its count from a register of the count read."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bf_pkg.sv")
    text = open(path).read()
    for name, needed in table_reads(body).items():
        found = re.search(name + r" = \d+'h([0-9a-f]+);", text)
        if needed & ~int(found.group(1), 16):
            raise ValueError("%s in bf_pkg.sv misses registers that the program's table or shift operations read"
                             % name)


def write_package(masks):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bf_pkg.sv")
    text = open(path).read()
    for name, value in masks.items():
        text, count = re.subn(r"(%s = )(\d+)'h[0-9a-f]+;" % name,
                              lambda m: "%s%s'h%x;" % (m.group(1), m.group(2), value), text)
        if count != 1:
            raise ValueError("%s not found once in bf_pkg.sv" % name)
    with open(path, "w") as out:
        out.write(text)


def comment(bundle):
    return "; ".join(ins.text for ins in bundle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "rtl",
                                                      "engine_microcode.sv"))
    parser.add_argument("--masks", action="store_true",
                        help="rewrite the read-port and write reaches in rtl/bf_pkg.sv from the program")
    args = parser.parse_args()
    body, labels = program.bundles()
    if args.masks:
        write_package(derive_masks(body))
        program.MASKS = program.port_masks()
        body, labels = program.bundles()
    check_writes(body)
    check_table_reads(body)
    names = {index: name for name, index in labels.items()}
    lines = ["// generated by model/microcode.py from model/program.py, do not edit",
             "module engine_microcode",
             "  import bf_pkg::*;",
             "(",
             "  input  logic [15:0] row,",
             "  input  logic [15:0] column,",
             "  output micro_t      word",
             ");",
             "",
             "  // The address arrives one-hot, its upper four bits as the row and its lower four as",
             "  // the column, so that one gate selects a word and each bit of the word is an OR of",
             "  // the words that set it.",
             "  logic [15:0][15:0] select;",
             "",
             "  always_comb begin",
             "    for (int r = 0; r < 16; r++) begin",
             "      for (int c = 0; c < 16; c++) begin",
             "        select[r][c] = row[r] & column[c];",
             "      end",
             "    end",
             "  end",
             "",
             "  always_comb begin",
             "    word = '0;"]
    for index, bundle in enumerate(body):
        if index in names:
            lines.append("    // %s" % names[index])
        lines.append("    word = word | ({%d{select[%d][%d]}} & %d'h%0*x);  // %s"
                     % (WIDTH, index // 16, index % 16, WIDTH, (WIDTH + 3) // 4,
                        encode(bundle, labels), comment(bundle)))
    lines += ["  end", "", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("%d words of %d bits" % (len(body), WIDTH))


if __name__ == "__main__":
    main()
