#!/usr/bin/env python3
"""Writes tests/cases/stereo, phi_wrap, wide, weights and steep from the reference model.

stereo holds twelve clean 24-hit candidates with exactly two non-zero z
weights each, on hits 2i and 2i + 1, so that every hit position of a slot is
once one of the only two stereo hits a line fit has. phi_wrap holds candidates
whose phi0 before the result format is -2048 (returned as 2047), -2040 and
2047. wide holds candidates whose first hit lies more than 32767 units west or
south of the middle hit, one with every r-phi weight zero, and circles with
one inner hit whose offset from the middle hit is within 15 units of -32768
without reaching it, in x and in y. weights puts
a far larger r-phi weight on the first, the middle and the last hit in turn,
the three hits whose largest weight sets the weight scale, then a small
weight on the middle hit, z weights over all 16 bits, r-phi weights of 13
and 9 bits on hits with three times the usual spread, and z weights with
only bit 13 or bit 8 set on hits with a wide z spread, and candidates whose
weight scale is set by a largest weight of 1 to 8 bits, with heavier hits
elsewhere that are clipped. steep holds tracks
with tan(lambda) of 1.9 and more in magnitude, so that tan(lambda) and z0
reach and pass the largest code.

    python3 tb/gen_bench_cases.py [--out tests/cases]
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import engine  # noqa: E402
import gen_vectors  # noqa: E402
import stream  # noqa: E402
import tracks  # noqa: E402
from isa import rnd, wrap  # noqa: E402

gen_vectors.GENERATOR = "tb/gen_bench_cases.py"


def raw_phi0(fit):
    return wrap(rnd(fit["engine"].regs["OP"], 4), 12)


def stereo_set(rng):
    case = gen_vectors.CaseSet("stereo", "two stereo hits a candidate, on hits 2i and 2i + 1")
    for pair in range(12):
        for _ in range(200):
            hits = gen_vectors.clean_candidate(rng, case.config())
            for index, hit in enumerate(hits):
                hit["wz"] = tracks.WEIGHT_Z if index in (2 * pair, 2 * pair + 1) else 0
                if not hit["wz"]:
                    hit["z"] = 0
            fit = engine.fit_candidate(hits, False, **case.config())
            if all(fit["kept"]) and fit["tanl"] != 0x800:
                break
        else:
            raise RuntimeError("no clean candidate with stereo hits %d and %d" % (2 * pair, 2 * pair + 1))
        case.add(hits, "stereo hits %d and %d" % (2 * pair, 2 * pair + 1))
    return case


def phi_wrap_set(rng):
    case = gen_vectors.CaseSet("phi_wrap", "phi0 at and next to the reserved code")
    for target in (-2048, -2040, 2047):
        for _ in range(4000):
            phi0 = math.pi * (target + rng.uniform(-3.0, 3.0)) / 2048
            track = tracks.Track(rng.uniform(-tracks.CURVATURE_MAX, tracks.CURVATURE_MAX), phi0,
                                 rng.uniform(-tracks.D0_MAX, tracks.D0_MAX),
                                 rng.uniform(-tracks.TANL_MAX, tracks.TANL_MAX),
                                 rng.uniform(-tracks.Z0_MAX, tracks.Z0_MAX))
            points = tracks.true_points(track)
            if points is None:
                continue
            hits = tracks.quantize(tracks.smear(points, rng))
            fit = engine.fit_candidate(hits, False, **case.config())
            if all(fit["kept"]) and raw_phi0(fit) == target:
                break
        else:
            raise RuntimeError("no candidate with phi0 %d" % target)
        case.add(hits, "phi0 %d before the result format" % target)
    return case


def wide_set(rng, added):
    case = gen_vectors.CaseSet("wide", "hits spread over the whole coordinate range")
    # the first hit lies 2 * radius west or south of the middle one, so its offset saturates at -32768
    for radius, start, span, count in ((28000, math.pi, 6.0, 24), (30000, 1.5 * math.pi, 6.0, 24),
                                       (32000, math.pi, 5.0, 12), (24000, math.pi, 6.2, 24)):
        for _ in range(50):
            hits = []
            for k in range(count):
                angle = start + span * k / (count - 1)
                layer = k % tracks.LAYERS
                stereo = layer in tracks.STEREO_LAYERS
                hits.append(dict(x=radius * math.cos(angle) + rng.gauss(0.0, tracks.SIGMA_RPHI),
                                 y=radius * math.sin(angle) + rng.gauss(0.0, tracks.SIGMA_RPHI),
                                 z=(-30000 + 2500 * k) if stereo else 0, w=tracks.WEIGHT_RPHI,
                                 wz=tracks.WEIGHT_Z if stereo else 0, layer=layer))
            hits = tracks.quantize(hits)
            # the model's 36-bit registers overflow on many such circles; only those it fits are kept
            try:
                fit = engine.fit_candidate(hits, False, **case.config())
            except OverflowError:
                continue
            if fit["engine"].e == 16:
                break
        else:
            raise RuntimeError("the model fits no circle of radius %d" % radius)
        case.add(hits, "%d hits on a circle of radius %d, coordinate exponent 16" % (count, radius))
    zero = [dict(h, w=0) for h in gen_vectors.clean_candidate(rng, case.config())]
    case.add(zero, "every r-phi weight zero")
    for axis, offset in (("x", -32754), ("x", -32760), ("y", -32754), ("y", -32767)):
        hits, index = near_limit_candidate(added, case.config(), axis, offset)
        case.add(hits, "hit %d at d%s = %d, just inside the 16-bit range" % (index, axis, offset))
    return case


def fit_result(hits, config):
    try:
        return stream.pack_result(engine.fit_candidate(hits, False, **config), 0)
    except OverflowError:
        return None


# A circle of radius 24,000 to 32,000 with one inner hit moved onto the offset. The first
# hit saturates, so e is 16. Only circles whose result differs from the one with that hit
# at exactly -32768 are kept, so that a saturation limit off by a few units shows.
def near_limit_candidate(rng, config, axis, offset):
    count = 24
    middle = count >> 1
    for _ in range(400):
        radius = rng.uniform(24000, 32000)
        span = rng.uniform(5.0, 6.2)
        start = math.pi if axis == "x" else 1.5 * math.pi
        angles = [start + span * k / (count - 1) for k in range(count)]
        trig = math.cos if axis == "x" else math.sin
        level = (trig(angles[middle]) * radius + offset) / radius
        if abs(level) > 1.0:
            continue
        base = math.acos(level) if axis == "x" else math.asin(level)
        if axis == "x":
            roots = [base, 2 * math.pi - base, base + 2 * math.pi, 4 * math.pi - base]
        else:
            roots = [base + 2 * math.pi, 3 * math.pi - base, base + 4 * math.pi]
        _, index, angle = min((abs(root - angles[k]), k, root) for root in roots
                              for k in range(1, count - 1) if k != middle)
        angles[index] = angle
        hits = []
        for k, angle in enumerate(angles):
            layer = k % tracks.LAYERS
            stereo = layer in tracks.STEREO_LAYERS
            hits.append(dict(x=radius * math.cos(angle) + rng.gauss(0.0, tracks.SIGMA_RPHI),
                             y=radius * math.sin(angle) + rng.gauss(0.0, tracks.SIGMA_RPHI),
                             z=(-30000 + 2500 * k) if stereo else 0, w=tracks.WEIGHT_RPHI,
                             wz=tracks.WEIGHT_Z if stereo else 0, layer=layer))
        hits = tracks.quantize(hits)
        hits[index][axis] = hits[middle][axis] + offset
        if not -32768 <= hits[index][axis] <= 32767:
            continue
        result = fit_result(hits, config)
        if result is None:
            continue
        fit = engine.fit_candidate(hits, False, **config)
        if fit["engine"].e != 16 or not fit["kept"][index]:
            continue
        limit = [dict(h) for h in hits]
        limit[index][axis] = hits[middle][axis] - 32768
        if not -32768 <= limit[index][axis] <= 32767:
            continue
        moved = fit_result(limit, config)
        if moved is not None and moved != result:
            return hits, index
    raise RuntimeError("no circle with d%s = %d on a kept hit" % (axis, offset))


def weights_set(rng, added):
    case = gen_vectors.CaseSet("weights", "the largest r-phi weight on the first, middle or last hit")
    for position in ("first", "middle", "last"):
        hits = gen_vectors.clean_candidate(rng, case.config())
        index = {"first": 0, "middle": len(hits) >> 1, "last": len(hits) - 1}[position]
        for k, hit in enumerate(hits):
            hit["w"] = 60000 if k == index else rng.randrange(200, 1800)
        case.add(hits, "r-phi weight 60000 on the %s hit, below 1800 elsewhere" % position)
    hits = gen_vectors.clean_candidate(rng, case.config())
    for k, hit in enumerate(hits):
        hit["w"] = 200 if k == len(hits) >> 1 else rng.randrange(20, 120)
    case.add(hits, "r-phi weight 200 on the middle hit, below 120 elsewhere")
    hits = gen_vectors.clean_candidate(rng, case.config())
    for hit in hits:
        if hit["wz"]:
            hit["wz"] = rng.randrange(1, 65536)
    case.add(hits, "z weights drawn over all 16 bits")
    for weight in (5000, 300):
        points = None
        while points is None:
            points = tracks.true_points(tracks.random_track(rng))
        hits = tracks.quantize(tracks.smear(points, rng, sigma=3 * tracks.SIGMA_RPHI))
        for hit in hits:
            hit["w"] = weight + rng.randrange(0, weight // 8)
        case.add(hits, "r-phi weights from %d to %d, three times the r-phi spread" % (weight, weight + weight // 8))
    hits = gen_vectors.clean_candidate(rng, case.config())
    for k, hit in enumerate(hits):
        if hit["wz"]:
            hit["wz"] = 0x2000 if k % 2 else 0x0100
            hit["z"] = max(-32768, min(32767, hit["z"] + int(rng.gauss(0.0, 2000.0))))
    case.add(hits, "z weights of 0x2000 and 0x0100 in turn, z spread 2000")
    for bits in range(1, 9):
        case.add(clipped_candidate(added, case.config(), bits),
                 "largest weight of the first, middle and last hit of %d bits, heavier hits clipped" % bits)
    return case


# Weights up to four times the scale elsewhere, so several hits clip at 32767. Only
# candidates whose result differs from the one with each clipped hit at the largest weight
# that does not clip are kept, so that the clipping, and with it the scale, shows.
def clipped_candidate(rng, config, bits):
    low = 1 << (bits - 1)
    high = (1 << bits) - 1
    for _ in range(100):
        points = None
        while points is None:
            points = tracks.true_points(tracks.random_track(rng))
        hits = tracks.quantize(tracks.smear(points, rng, sigma=3 * tracks.SIGMA_RPHI))
        scale_hits = (0, len(hits) >> 1, len(hits) - 1)
        for hit in hits:
            hit["w"] = rng.randint(max(1, low // 2), 4 * high + 3)
        for k in scale_hits:
            hits[k]["w"] = rng.randint(max(1, low // 2), high)
        hits[rng.choice(scale_hits)]["w"] = rng.randint(low, high)
        fit = engine.fit_candidate(hits, False, **config)
        if not all(fit["kept"]):
            continue
        unclipped = 32767 >> fit["engine"].shw
        if all(hit["w"] <= unclipped for hit in hits):
            continue
        lowered = [dict(hit, w=min(hit["w"], unclipped)) for hit in hits]
        if fit_result(lowered, config) != fit_result(hits, config):
            return hits
    raise RuntimeError("no clean candidate with a weight scale of %d bits and clipped hits" % bits)


def steep_set(rng):
    case = gen_vectors.CaseSet("steep", "tan(lambda) near and past the largest code, z0 past it")
    for tanl in (1.9, 1.95, -1.9, 2.3, -2.3):
        for _ in range(50):
            z0 = (-30000 if tanl > 0 else 30000) - tanl * 8200
            track = tracks.Track(0.3 * rng.uniform(-tracks.CURVATURE_MAX, tracks.CURVATURE_MAX),
                                 rng.uniform(-math.pi, math.pi), rng.uniform(-40.0, 40.0), tanl, z0)
            points = tracks.true_points(track)
            if points is None:
                continue
            hits = tracks.quantize(tracks.smear(points, rng))
            fit = engine.fit_candidate(hits, False, **case.config())
            if all(fit["kept"]):
                break
        else:
            raise RuntimeError("no clean candidate with tan(lambda) %.2f" % tanl)
        case.add(hits, "tan(lambda) %.2f, z0 %.0f" % (tanl, z0))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=20261223)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    # candidates added later draw from their own stream, so the earlier ones stay as they were
    added = random.Random(args.seed + 1)
    for case in (stereo_set(rng), phi_wrap_set(rng), wide_set(rng, added), weights_set(rng, added), steep_set(rng)):
        candidates, beats, _ = case.write(args.out)
        print("%-16s %3d candidates %4d beats" % (case.name, candidates, beats))


if __name__ == "__main__":
    main()
