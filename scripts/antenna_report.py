"""Reads the report of the strict antenna deck (scripts/check_antennas_strict.sh)
and judges every gate on every layer and via that the deck lists for it. It
prints one line a gate, with its highest metal ratio and its highest via
ratio over the rule, then a verdict line.

A metal ratio (Ant.b) of up to STAND against the rule's 200 stands; a higher
one, any via ratio (Ant.d), any other category, and any item whose ratio
cannot be read fail the check. Exits 1 on FAIL.

Usage: python3 scripts/antenna_report.py REPORT.lyrdb [--stand 220]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                "sum_m1_tm1", "sum_m1_tm2"]))
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIO = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
LAYER_ORDER = {name: index for index, name in enumerate(METALS + VIAS)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    root = ET.parse(args.report).getroot()
    items = root.find("items")
    if items is None:
        print(f"antenna_report: {args.report} has no items section")
        return 1
    # every entry of each gate
    gates = {}
    unread = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        kind, _, layer = category.partition("_")
        name = METAL_RATIO.get(layer) if kind == "Ant.b" else VIA_RATIO.get(layer) if kind == "Ant.d" else None
        if polygon is None or name is None or name not in ratios:
            unread.append(f"{category} in {cell}: {polygon or 'no polygon'}")
            continue
        gates.setdefault((cell, polygon), []).append((LAYER_ORDER[layer], kind, layer, ratios[name]))

    failed = 0
    standing = 0
    lines = []
    for (cell, polygon), entries in gates.items():
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        failing = [e for e in entries if not (e[1] == "Ant.b" and e[3] <= args.stand)]
        worst = []
        for kind in ("Ant.b", "Ant.d"):
            of_kind = [e for e in entries if e[1] == kind]
            if of_kind:
                _, _, layer, ratio = max(of_kind, key=lambda e: (e[3], -e[0]))
                worst.append(f"{kind} {ratio:.1f} on {layer}")
        verdict = "FAIL" if failing else "stands"
        standing += not failing
        failed += bool(failing)
        top = max(e[3] for e in entries)
        lines.append((-top, f"{verdict}: {', '.join(worst)}; gate at {x:.3f}, {y:.3f} um in {cell}"))
    for _, line in sorted(lines):
        print(line)
    for line in unread:
        print(f"FAIL: unread item {line}")
    failed += len(unread)
    print(f"antenna_report: {len(gates)} gates over the rule, {standing} standing (metal ratio up to "
          f"{args.stand:g}), {failed} failing, {len(unread)} items unread")
    print("antenna_report: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
