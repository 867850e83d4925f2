#!/usr/bin/env python3
"""Writes tests/cases/config_old and config_new from the reference model.

Both sets hold the same candidates. config_old is fitted with the default
configuration and config_new with FIT_CONTROL = 0x13 (three power iterations,
refit limit 1), so that a candidate whose engine samples FIT_CONTROL while it is
being written can be checked against either result. Each candidate is chosen so
that the two results differ from each other and from the two mixed
configurations (iterations 3 with refit limit 2, iterations 2 with refit limit 1).

cut_old and cut_new hold other candidates, fitted with the default configuration
and with the residual cut at 300, each chosen so that the two cuts give different
results, for a cut written while a candidate is in flight.

    python3 tb/gen_config_change.py [--out tests/cases]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import engine  # noqa: E402
import gen_vectors  # noqa: E402
import stream  # noqa: E402

GENERATOR = "tb/gen_config_change.py"
OLD = dict(iterations=2, refit_limit=2)
NEW = dict(iterations=3, refit_limit=1)
MIXED = (dict(iterations=3, refit_limit=2), dict(iterations=2, refit_limit=1))
CUT_OLD = 900
CUT_NEW = 300


def result(hits, config, cut=CUT_OLD):
    fit = engine.fit_candidate(hits, False, cut=cut, **config)
    return stream.pack_result(fit, 0)


def distinct(hits):
    old = result(hits, OLD)
    new = result(hits, NEW)
    others = {result(hits, config) for config in MIXED}
    return old != new and old not in others and new not in others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=140)
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    chosen = []
    while len(chosen) < args.count:
        hits = gen_vectors.track_hits(rng, outliers=tuple(sorted(rng.sample(range(24), 2))))
        if distinct(hits):
            chosen.append(hits)

    gen_vectors.GENERATOR = GENERATOR
    for name, config in (("config_old", OLD), ("config_new", NEW)):
        case = gen_vectors.CaseSet(name, "two outliers; cut 900, %d iterations, refit limit %d"
                                   % (config["iterations"], config["refit_limit"]), **config)
        for hits in chosen:
            case.add(hits, "two outliers")
        candidates, beats, _ = case.write(args.out)
        print("%-10s %d candidates %d beats" % (name, candidates, beats))

    cut_chosen = []
    while len(cut_chosen) < args.count:
        hits = gen_vectors.track_hits(rng, outliers=tuple(sorted(rng.sample(range(24), 2))))
        if result(hits, OLD) != result(hits, OLD, CUT_NEW):
            cut_chosen.append(hits)

    for name, cut in (("cut_old", CUT_OLD), ("cut_new", CUT_NEW)):
        case = gen_vectors.CaseSet(name, "two outliers; cut %d, %d iterations, refit limit %d"
                                   % (cut, OLD["iterations"], OLD["refit_limit"]), cut=cut, **OLD)
        for hits in cut_chosen:
            case.add(hits, "two outliers")
        candidates, beats, _ = case.write(args.out)
        print("%-10s %d candidates %d beats" % (name, candidates, beats))


if __name__ == "__main__":
    main()
