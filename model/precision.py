#!/usr/bin/env python3
"""Precision study: the engine model against the double-precision Riemann-plane fit.

    python3 model/precision.py [--tracks 40] [--draws 25] [--seed 1] [--fine-seed]
    python3 model/precision.py --rsqrt 100000

For each track of the sample, noise is drawn repeatedly. The statistical spread of a
parameter is the standard deviation of the double fit over the draws; the error is the
engine's value before its final rounding to the result code minus the double fit of the
same hits. Values are in result-code units.

--rsqrt compares the micro-program's reciprocal square root with the exact value, for the
built seed with two Newton steps and the fine seed with one, over that many inputs: half
on an even grid of the normalized argument m in [2^28, 2^30), half log-uniform over the
positive register range. The unit is one LSB of RH (2^-30 of g).
"""

import argparse
import math
import random

import numpy as np

import engine
import formats
import isa
import program
import reference
import tracks

FIELDS = (("curvature", "OK"), ("phi0", "OP"), ("d0", "OD"), ("tanl", "OT"), ("z0", "OZ"), ("chi2", "OC"))


def reference_codes(fit):
    codes = dict(curvature=fit["curvature"] * 2 ** formats.CURVATURE_SHIFT,
                 phi0=fit["phi0"] * 2048 / math.pi, d0=fit["d0"] / formats.D0_UNIT,
                 chi2=fit["chi2"] * formats.CHI2_SCALE)
    if fit["tanl"] is not None:
        codes["tanl"] = fit["tanl"] * 2 ** formats.TANL_SHIFT
        codes["z0"] = fit["z0"] / formats.Z0_UNIT
    return codes


def model_codes(engine_state):
    values = engine_state.unrounded
    codes = {}
    for name, register in FIELDS:
        if register in values:
            codes[name] = values[register] / (16.0 if name == "phi0" else 1.0)
    return codes


def study(track_count, draws, seed, outlier):
    rng = random.Random(seed)
    ratios = {name: [] for name, _ in FIELDS}
    spreads = {name: [] for name, _ in FIELDS}
    dropped = 0
    kept_mismatch = 0
    for index in range(track_count):
        curvature = tracks.CURVATURE_MAX * (index / (track_count - 1)) * rng.choice((-1, 1))
        while True:
            track = tracks.random_track(rng, curvature)
            points = tracks.true_points(track)
            if points is not None:
                break
        ref_values = {name: [] for name, _ in FIELDS}
        errors = {name: [] for name, _ in FIELDS}
        for _ in range(draws):
            position = rng.randrange(tracks.LAYERS)
            hits = tracks.quantize(tracks.smear(points, rng, (position,) if outlier else ()))
            fit = reference.fit(hits)
            result = engine.fit_candidate(hits, False)
            if outlier and not result["kept"][position]:
                dropped += 1
            if result["kept"] != fit["kept"]:
                kept_mismatch += 1
                continue
            ref = reference_codes(fit)
            mine = model_codes(result["engine"])
            for name in ref:
                if name in mine:
                    error = mine[name] - ref[name]
                    if name == "phi0":
                        error = (error + 2048) % 4096 - 2048
                    errors[name].append(error)
                    ref_values[name].append(ref[name])
        for name, _ in FIELDS:
            if len(ref_values[name]) > 2:
                values = np.array(ref_values[name])
                if name == "phi0":
                    values = (values - values[0] + 2048) % 4096 - 2048
                spread = values.std()
                spreads[name].append(spread)
                ratios[name].extend(np.array(errors[name]) / spread)
    return ratios, spreads, dropped, kept_mismatch


def rsqrt_values(sources):
    """RH and RX of the micro-program's rsqrt for each source, one operation at a time."""
    out = []
    for source in sources:
        unit = engine.Engine([], False, 0, 0, 0)
        unit.pending_products = []
        unit.regs["P2"] = source
        for ins in program.rsqrt("P2"):
            if ins.is_product():
                unit.issue_product(ins, 0)
                unit.retire_products(isa.PRODUCT_LATENCY)
            else:
                unit.alu(ins, 0)
                unit.commit(isa.ALU_LATENCY)
        out.append((unit.regs["RH"], unit.regs["RX"]))
    return out


def rsqrt_study(samples, seed):
    rng = random.Random(seed)
    grid = samples // 2
    sources = [(1 << 28) + (3 << 28) * k // grid for k in range(grid)]
    sources += [int(2 ** rng.uniform(0, 35)) for _ in range(samples - grid)]
    results = {}
    for fine in (False, True):
        engine.use_fine_seed(fine)
        results[fine] = rsqrt_values(sources)
    engine.use_fine_seed(False)
    exact = np.array([2.0 ** (43 + rx) / math.sqrt(source) for source, (_, rx) in zip(sources, results[False])])
    built = np.array([rh for rh, _ in results[False]], dtype=float)
    print("rsqrt over %d inputs, error in LSB of RH" % samples)
    print("%-22s %10s %10s %14s %14s %14s" % ("seed", "max err", "rms err", "max rel err", "max to built",
                                              "rms to built"))
    for fine, name in ((False, "built, two steps"), (True, "fine, one step")):
        value = np.array([rh for rh, _ in results[fine]], dtype=float)
        error = value - exact
        step = value - built
        print("%-22s %10.1f %10.1f %14.3g %14.1f %14.1f" % (name, np.abs(error).max(), math.sqrt((error ** 2).mean()),
                                                             (np.abs(error) / exact).max(), np.abs(step).max(),
                                                             math.sqrt((step ** 2).mean())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tracks", type=int, default=40)
    parser.add_argument("--draws", type=int, default=25)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fine-seed", action="store_true", help="rsqrt from the 256-entry seed and one Newton step")
    parser.add_argument("--rsqrt", type=int, metavar="SAMPLES", help="the rsqrt error alone, over this many inputs")
    args = parser.parse_args()
    if args.rsqrt:
        rsqrt_study(args.rsqrt, args.seed)
        return
    if args.fine_seed:
        engine.use_fine_seed()
    print("sample: %d tracks, curvature 0 to %.3f /m, %d noise draws each, sigma r-phi %.0f um, "
          "sigma z %.1f mm%s" % (args.tracks, tracks.CURVATURE_MAX / tracks.LSB_M, args.draws,
                                 tracks.SIGMA_RPHI * 25, tracks.SIGMA_Z * 0.025,
                                 ", fine rsqrt seed" if args.fine_seed else ""))
    for outlier in (False, True):
        ratios, spreads, dropped, mismatch = study(args.tracks, args.draws, args.seed, outlier)
        print("\n%s outlier" % ("one" if outlier else "no"))
        print("%-10s %12s %14s %14s" % ("parameter", "spread/code", "rms err/spread", "max err/spread"))
        for name, _ in FIELDS:
            r = np.abs(np.array(ratios[name]))
            print("%-10s %12.2f %14.3f %14.3f" % (name, np.median(spreads[name]), math.sqrt((r ** 2).mean()),
                                                   r.max()))
        total = args.tracks * args.draws
        if outlier:
            print("outlier dropped in %d of %d candidates" % (dropped, total))
        print("kept hits differ from the double fit in %d of %d candidates" % (mismatch, total))


if __name__ == "__main__":
    main()
