#!/usr/bin/env python3
"""Cycle figures of the engine schedule from the model.

    python3 model/schedule.py [--fine-seed]

Engine time is counted from the cycle after a candidate's last hit is written to the
cycle of its fit pulse. The top adds at most TOP_OVERHEAD cycles.
"""

import argparse
import random

import engine
import tracks
from gen_vectors import outlier_candidate, clean_candidate

TOP_OVERHEAD = 14
ENGINE_LIMIT = 360
LATENCY_LIMIT = 560


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fine-seed", action="store_true", help="rsqrt from the 256-entry seed and one Newton step")
    args = parser.parse_args()
    rng = random.Random(3)
    config = dict(cut=900, iterations=2, refit_limit=2)
    candidates = []
    for label, outliers in (("no refit", ()), ("one refit", (5,)), ("two refits", (3, 17))):
        hits = outlier_candidate(rng, config, outliers) if outliers else clean_candidate(rng, config)
        all_stereo = [dict(h, wz=h["wz"] or tracks.WEIGHT_Z) for h in hits]
        candidates += [(label, hits), (label + ", every hit stereo", all_stereo)]
    shorter = [clean_candidate(rng, config)[:size] for size in (1, 2, 3, 12)]

    # the candidates are drawn with the built seed, so that both seeds fit the same hits
    if args.fine_seed:
        engine.use_fine_seed()
    rows = []
    for name, candidate in candidates:
        result = engine.fit_candidate(candidate, False, **config)
        rows.append((name, result["refits"], result["cycles"]))
    print("24-hit candidates, %d iterations, refit limit %d, POOL_WIDTH 4%s"
          % (config["iterations"], config["refit_limit"], ", fine seed" if args.fine_seed else ""))
    print("%-32s %6s %8s" % ("candidate", "refits", "cycles"))
    for name, refits, cycles in rows:
        print("%-32s %6d %8d" % (name, refits, cycles))
    one = max(c for n, r, c in rows if r == 1)
    two = max(c for n, r, c in rows if r == 2)
    print("one refit: %d cycles against %d: %s" % (one, ENGINE_LIMIT, "met" if one <= ENGINE_LIMIT else "MISSED"))
    print("two refits plus top overhead: %d + %d = %d cycles against %d: %s"
          % (two, TOP_OVERHEAD, two + TOP_OVERHEAD, LATENCY_LIMIT,
             "met" if two + TOP_OVERHEAD <= LATENCY_LIMIT else "MISSED"))
    for hits in shorter:
        result = engine.fit_candidate(hits, False, **config)
        print("%2d-hit candidate: %d cycles" % (len(hits), result["cycles"]))


if __name__ == "__main__":
    main()
