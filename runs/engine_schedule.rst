Engine schedule
===============

At 91d35bf the model gave 728 cycles for a 24-hit candidate with one refit and 895 with
two, against 360 and 546 (560 less the top's 14). ``model/schedule.py`` printed::

  one refit: 728 cycles against 360: MISSED
  two refits plus top overhead: 895 + 14 = 909 cycles against 560: MISSED

A trace of the model showed three causes. The list scheduler ordered each block but the
bundles were formed afterwards, so the order did not hold in time, and it held a product
six cycles behind an earlier product to the same register although products retire in
order. The covariance and adjugate packs therefore spread over 20 cycles each. Every
Newton step of a reciprocal square root was three dependent products and a scalar step
(20 cycles), with five such roots on the one-refit path. The final fit used the same
eight scalar temporaries for the tangent, the curvature, the circle parameters and the
line solve, so the scheduler could not overlap them, and branches cut it into blocks.

The fixes, each checked by ``tests/engine/run.sh``, ``EXTRA=+serial tests/engine/run.sh``
and ``tests/top/run.sh``:

* blocks are scheduled cycle by cycle into bundles (b95a94d);
* the Newton step is ``1.5 h - 8 m h^3`` on the 16-bit window ``h``, two product levels
  and 12 cycles, and the first two power iterations are predicated in the fit block
  (43059a8);
* the offset is formed before the iteration branch, a pass is issued at the first use of
  its coefficients, and the final fit has no branches (5c282cd);
* the final fit is scheduled on values and placed on registers afterwards, and the read
  and write reaches of the scalar unit are derived from the program (de083b0);
* the cubic term takes ``1/|n_xy|^2`` from the last Newton square (223ce1f);
* the scheduler keeps products out of the cycles a pass holds the pool (3a53fe0);
* the sweep takes one hit every two cycles with every lane used, 86 to 64 cycles, and the
  final block's schedule is chosen over the sweep's start (014ba09);
* z0 adds the middle hit's z before the extrapolation term, which arrives last (3e59147).

.. list-table::
   :header-rows: 1

   * - Commit
     - One refit
     - Two refits, plus 14 at the top
   * - 91d35bf
     - 728
     - 909
   * - b95a94d
     - 692
     - 857
   * - 43059a8
     - 616
     - 767
   * - 5c282cd
     - 573
     - 720
   * - de083b0
     - 535
     - 682
   * - 223ce1f
     - 531
     - 678
   * - 3a53fe0
     - 524
     - 671
   * - 014ba09
     - 517
     - 664
   * - 3e59147
     - 515
     - 662
   * - c95d220
     - 507
     - 654
   * - 0e6ca99
     - 494
     - 640
   * - 3099632
     - 491
     - 634
   * - 77b3cc6
     - 478
     - 627
   * - 7c74c0c
     - 476
     - 625
   * - 884e6a2
     - 474
     - 619
   * - 5aa0d01
     - 467
     - 612

Only the cubic-term change alters results: three vector sets change in tan(lambda) and z0
codes, and ``model/precision.py`` gives a tan(lambda) maximum error of 0.038 and a z0 rms
error of 0.014 of the spread, against 0.041 and 0.015 before. The other changes
regenerate identical vector sets. A first version of the register placement let a
temporary overwrite the curvature output after it was written; the regenerated vectors
showed it as changed curvature codes, and outputs are now held to the end of the block.

The new checks were each seen to fail once on a bad input, in a copy outside the
repository. With register SW taken out of read port 0 in the package,
``model/microcode.py`` stopped with::

  ValueError: no read-port placement for ['SW']

and ``model/microcode.py --masks`` restored the package line for line. With the final
block's register pool cut to 21 registers, the placement stopped with::

  RuntimeError: no register for RU'94

The full-rate sweep gains only 7 of its 22 cycles, because the circle parameters lose the
pool cycles that the slower sweep left them, and the circle chain and the sweep together
bound the final fit.

The top-level bench at 3e59147 (``signoff run signoff/blackfish_tf.toml --only bench``,
run sched_9) gives::

  FIGURE latency_cycles 659
  FIGURE latency_one_refit_cycles 526
  figures: bench_cycles_per_candidate=128.8

against 182 cycles a candidate at bench_1. The top adds 11 cycles to the engine's 515 and
648. The new line fit was checked with ``verilator --lint-only -Wall`` (clean) and a
generic ``yosys`` synthesis: 2,040 cells and 472 flip-flops, against 2,223 and 401 for
the three-cycle sweep.

Both limits are still missed. The streaming passes take 263 of the 517 cycles, and a fit
is a chain of six-cycle product levels, so the remaining gap needs shorter passes and a
shorter product latency (Fit engine arithmetic, section Schedule). The top-level bench and its
``latency_cycles`` figure were not run on these commits, and no synthesis was run on the
changed read and write reaches.

Final fit during the residual pass
----------------------------------

At 3e59147 a trace of the one-refit candidate showed the pool idle for the scalar unit
from the start of each residual pass to its drop decision (48 cycles), and then 49 cycles
from the last drop decision to the sweep, in which the tangent's reciprocal square root
ran alone. The tangent, the cubic term and the circle parameters depend only on the
plane, which is known when the residual pass starts. The moment pass used 30 of every 36
lane cycles, and the drop branch went through a ``RUND`` word and a second branch.

The fixes, each checked by ``tests/engine/run.sh``, ``EXTRA=+serial tests/engine/run.sh``
and ``tests/top/run.sh`` (16 of 16 sets, BENCH PASS):

* the final block runs from the residual pass to the fit pulse with the drop decision and
  branch inside, so the final fit starts during the pass; the orientation writes copies of
  the normal and the offset, and the program stops on any write before the branch to a
  register that a refit reads first (c95d220);
* the moment pass takes two hits every five cycles with every lane used, and the drop
  pass ends a cycle sooner (0e6ca99);
* the sequencer starts the drop pass from the registered drop decision, and the drop
  branch goes straight to the fit (3099632);
* the residual pass takes four hits every six cycles and leaves the sixth cycle of each
  period to the scalar unit, so the tangent chain runs in the pass, one product level a
  period; its chi-square terms go through a pair stage, which makes the pass six cycles
  longer (77b3cc6);
* no flag is written between the drop decision and its branch (7c74c0c);
* the last group's slots 2 and 3 take their chi-square lanes in phase 0 after the group's
  period rather than in phase 4, four cycles sooner, which gives back most of the pair
  stage's cycles (884e6a2);
* two product instructions share a bundle when their lanes, result groups and read ports
  fit one word, so the small products of the tangent and circle chains share the residual
  pass's free cycles; the RTL runs such words unchanged (5aa0d01).

None of these changes a result: ``model/gen_vectors.py`` regenerates identical vector
sets, and ``python3 model/precision.py --tracks 40 --draws 25`` at c869c53 gives the
figures of the fit engine document's Precision section (curvature rms 0.066 and maximum
0.750 of the spread, tan(lambda) 0.007 and 0.038, kept hits equal to the double fit in
all 2000 candidates, the outlier dropped in 999 of 1000). The new check was seen to fail once, in a copy of ``model/`` outside the
repository with a ``NEG N1 N1`` after ``RUNR`` and ``N1`` taken out of the renamed
temporaries::

  RuntimeError: ['N1'] written before the drop branch: NEG N1 N1 0

The top-level bench at 5aa0d01 (``signoff run signoff/blackfish_tf.toml --only
lock,design,bench``, run sched_21; sched_16 at 63d281f gave 622, 487 and 119, sched_19 at
0ce2207 gave 616, 485 and 118.5, and sched_23 on the last RTL and sched_24 after the top's
RTL was merged give the same as sched_21) gives::

  latency latency[0]: 609 cycles
  FIGURE latency_cycles 609
  FIGURE latency_one_refit_cycles 478
  [47280933] edge 6620: MISS one-refit latency 478 cycles exceeds 374
  figures: bench_cycles_per_candidate=116.8

.. list-table::
   :header-rows: 1

   * - Figure
     - sched_9 (3e59147)
     - sched_21 (5aa0d01)
     - Limit
   * - engine, one refit (model)
     - 515
     - 467
     - 360
   * - engine, two refits (model)
     - 648
     - 598
     - 546
   * - bench, one refit
     - 526
     - 478
     - 374
   * - bench, two refits (``latency_cycles``)
     - 659
     - 609
     - 560
   * - bench, cycles a candidate
     - 128.8
     - 116.8
     - 90

The top still adds 11 cycles. The model misses the one-refit limit by 107 cycles, and the
bench misses the latency limit by 49. The Schedule
section of the fit engine document gives the split and the reserves that remain.

The stall path from ``line_fit`` (-8.36 ns at etime_9p) is gone: ``pool_busy_ahead`` is a
kept flop computed a cycle earlier and every lane's operand select has a one-hot phase
copy. ``make engine-place NUM_CORES=2`` at 3099632 and
``scripts/report_placed_timing.tcl`` on ``3_place.odb`` (run sched_15) report::

  placed timing fit_engine func: setup WNS -6.501 ns, TNS -9816.97 ns, hold WNS -0.622 ns
  u_scalar -> u_scalar                           1928    -6.50
  u_moments -> u_scalar                           212    -4.40
  u_sequencer -> u_scalar                         142    -5.74
  u_moments -> u_moments                          102    -4.16
  u_pool -> u_line                                 81    -1.59

No violating path starts in ``u_line``. The same run showed the moment accumulator's
issue window (``u_moments/step``) reaching the stall at -4.40 ns and its new two-product
sums at -4.16 ns, so 63d281f registers that window too and adds the two products in
carry-save form. The run at 63d281f (sched_17p) then showed the residual unit's four-term
chi-square sum at -3.96 ns and ``u_operands/extent`` through the residual shift at
-3.21 ns, so edfa077 adds the four terms in carry-save form and registers the shift at
start. At edfa077 (run sched_18)::

  placed timing fit_engine func: setup WNS -5.948 ns, TNS -7700.18 ns, hold WNS -0.602 ns
  u_scalar -> u_scalar                           2106    -5.95
  u_sequencer -> u_scalar                         147    -4.55
  u_moments -> u_moments                           84    -3.19
  u_residual -> u_residual                        105    -1.96

No violating path starts in ``u_line`` or ends in the scalar unit from a stream unit. The
worst path is the scalar unit's own, and a whole run moves single paths by 1 to 2 ns, so
the WNS of these runs is not compared path by path. At c869c53 (run sched_22) the
engine places at -5.674 ns and -8,112 ns, and the residual unit's four-term sum is still
at -4.02 ns (``u_residual/pair_sum``) although it went through carry-save counters: its
last adder maps as a ripple chain, as the moment sums from the pool do (-3.07 ns). The
sum now adds the four terms into ``chi_sum`` directly (83afb35), which was not placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS
     - TNS
     - Worst path from a stream unit into the scalar unit
   * - etime_9p
     - 15c04e7
     - -8.356 ns
     - -8,174 ns
     - ``u_line/phase``, -8.36 ns
   * - sched_15
     - 3099632
     - -6.501 ns
     - -9,817 ns
     - ``u_moments/step``, -4.40 ns
   * - sched_17p
     - 63d281f
     - -5.238 ns
     - -8,502 ns
     - none
   * - sched_18
     - edfa077
     - -5.948 ns
     - -7,700 ns
     - none
   * - sched_22
     - c869c53
     - -5.674 ns
     - -8,112 ns
     - none

Cells and flops of the changed units, from a generic ``yosys`` synthesis of each module
alone (``read_slang``, ``synth -flatten``), before at 08e5d0f and after at the last
commit of this record:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - ``moment_accumulator``
     - 4,206
     - 5,251
     - 559
     - 627
   * - ``residual_unit``
     - 3,016
     - 4,279
     - 364
     - 515
   * - ``line_fit``
     - 2,040
     - 2,297
     - 472
     - 481
   * - ``engine_sequencer``
     - 1,889
     - 1,884
     - 70
     - 71

The four units grow by 2,580 cells and 229 flops. In the flow's own synthesis the whole
engine goes from 62,688 cells without buffers and ties and 6,370 flops at 08e5d0f to
65,644 cells and 6,634 flops at c869c53, and its area from 1,178,914 to 1,197,755 um2,
about 0.8% more utilization of the engine's core. ``make check-engine`` on the placement
of c869c53 passes the constraint and macro checks and fails the floorplan check on
utilization (56.2% against 54%), the pool's position and the four chains of 1,656. The residual pass holds two F16 values
for three of its slots, a weighted residual for each and a pair stage for the worst hit,
and the moment pass keeps hit A and hit B apart. The flow's synthesis gives 64,105 cells without buffers
and ties and 6,448 flops for the engine at 3099632 (old residual unit), and 65,985 cells
and 6,661 flops at edfa077, against the specification's 54,000 cells and the 4,000 flops
that four scan chains hold. The residual unit costs about 1,500 cells and 210 flops of
that for 15 cycles at one refit and 13 at two, less the 61 flops that the two last
commits of the residual unit gave back.

The plan's first reserve, the sweep merged into the last residual pass once the refit
limit is reached, was tried in a copy of ``model/`` outside the repository at 884e6a2: a
pass that reads each hit once and issues its 13 products on every lane
(``ceil(13n/4) + 13`` cycles), a final block for it after a branch on the refit count,
and the same scheduler. It gave 616 cycles with two refits against 605 and 476 at one
refit against 474, because the merged pass holds the pool through the scalar work that
the residual pass's free cycles now carry. It was not built. A sweep with a free cycle
(four hits every nine cycles) gave 465 at one refit in the same way and was not built
either, because its levels lose the fixed offsets that ``line_fit`` is built on.

Not run: a full sign-off run of either level, and the engine flow past detailed
placement.

Pool width and the remaining reserves (sched_25)
------------------------------------------------

The requirements allow a pool of four to six lanes. A copy of ``model/`` outside the
repository, taken at 4a9891e, was changed so that each streaming pass uses a wider pool
with the same products for each hit, and so that a bundle may fill up to that many
lanes. The moment pass takes one hit every two cycles at five lanes and three hits every
five cycles at six, the residual pass five and six hits every six cycles, and the sweep
five hits every eight cycles and three every four. A checker in the copy stops on any
cycle that uses more lanes than the pool has or on a gap between dependent levels shorter
than in the built patterns. The reserves were modelled in the same copy: a product
latency of 5 (the group sum and rounding stages merged, so that each pass also ends a
cycle sooner), one Newton step in ``rsqrt``, the sweep with one pool cycle left free in
each period, and the exponents of the covariance and the adjugate taken from their
diagonals. Read ports and result groups stay at four and two a word.

With nothing set, the copy gives 336, 467 and 598 cycles, and ``model/gen_vectors.py``
writes results identical to ``tests/cases``. At six lanes and with the diagonals alone
the results are also identical, so the wider schedules keep every dependency. The
candidates are those of ``model/schedule.py``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - No refit
     - One refit (limit 360)
     - Two refits (limit 546)
   * - four lanes, as built
     - 336
     - 467
     - 598
   * - five lanes
     - 314
     - 438
     - 562
   * - six lanes
     - 288
     - 397
     - 506
   * - four lanes, all four reserves
     - 297
     - 417
     - 537
   * - five lanes, all four reserves
     - 270
     - 381
     - 492
   * - six lanes, latency 5 and one Newton step
     - 255
     - 355
     - 455
   * - six lanes, all four reserves
     - 241
     - 338
     - 435

No configuration of four or five lanes reaches 360 cycles, and no single reserve does at
six. Six lanes with a product latency of 5 and one Newton step reach both limits, with 5
cycles to spare at one refit. At six lanes the residual pass is shorter than the tangent's
chain, so the sweep waits 15 cycles for it, and the shorter latency and the single Newton
step remove most of that wait. The scheduler is not monotonic: the diagonal exponents
gain 2 cycles alone at four lanes and 11 at six, so differences of two or three cycles
decide nothing.

The single Newton step with the present seed table changes the results of four of the six
schedule candidates, so it needs a finer seed (an interpolated table of 48 intervals cost
15 cycles at six lanes with all reserves and changed 5 of 196 results, one of them by 6
codes in d0), and a precision study of its own. A latency of 5 needs the pool's group sum
and rounding in one stage at 7.142 ns. The streaming units at five and six lanes were not
designed: the six-lane residual pass reads one hit a cycle from the hit store and compares
six chi-square terms a cycle. No RTL, synthesis or size estimate was made, and the
microcode encoder still packs four lanes a word.

Single Newton step with a finer seed (newton_1)
-----------------------------------------------

The reciprocal square root keeps its normalization (``RSQE`` and ``SHVD`` bring the argument
to ``m`` in ``[2^28, 2^30)`` by an even shift) and takes one Newton step from a finer seed.
The seed table has 256 entries, 128 over each binade of ``m``, so that every interval has
the same relative width. The index is ``{1, m[28:22]}`` when ``m[29]`` is set and
``{0, m[27:21]}`` otherwise, a 7-bit 2:1 multiplexer ahead of the table. Each entry is the
Q0.15 value whose relative error is equal and opposite at the two ends of its interval.
The entries run from 8200 to 16352, so bit 13 is constant and 13 bits are stored: 3,328
bits, against 720 for the 48 entries of 15 bits in ``circle_params``. The seed is then
within about ``2^-9`` and one step leaves ``1.5 e^2``, about ``2^-17.4``. With one step the square
``RQ`` formed in the step is that of the seed itself (``2^-8``), so the cubic term ``KC``
takes ``1/|N_xy|^2`` from ``HH = RH^2`` instead, one product level later. The program
shrinks from 173 to 156 words, and those 17 words of 163 bits (2,771 bits) are more than
the 2,608 bits that the seed table adds.

The option is ``engine.use_fine_seed()``, or ``--fine-seed`` on ``model/precision.py`` and
``model/schedule.py``, and it is off by default. The package's read-port reaches serve only
the two-step program, so the option derives the reaches from its own program as
``model/microcode.py --masks`` would (92 port-register pairs against 89). With the option
off, ``model/gen_vectors.py`` into a scratch folder writes all 35 files identical to
``tests/cases``, the generators in ``tb/`` write their 19 files identical, and
``model/microcode.py --masks`` in a copy gives the ROM and ``rtl/bf_pkg.sv`` unchanged.
``model/schedule.py`` and ``model/precision.py`` print exactly what they printed before.

The error of ``RH`` was measured on every ``m`` in ``[2^28, 2^30)`` (805,306,368 values) with
a numpy copy of the arithmetic outside the repository, which matched the model on 50,004
values for each seed. ``python3 model/precision.py --rsqrt 200000`` runs the model's own
operations on a grid and on inputs log-uniform over the register range. The unit is one
LSB of ``RH`` (``2^-30`` of ``g``, with ``RH`` between ``2^28`` and ``2^29``).

.. list-table::
   :header-rows: 1

   * - Seed
     - Max error
     - RMS error
     - Max relative
     - Max to two steps
     - RMS to two steps
   * - 48 entries, two steps (as built)
     - 131.4
     - 9.5
     - 2.45e-7 (2^-22.0)
     - 0
     - 0
   * - 256 entries, one step
     - 3,070
     - 541.7
     - 5.83e-6 (2^-17.4)
     - 2,998
     - 539.0
   * - 48 entries, one step (every 64th m)
     - 186,544
     - 25,302
     - 3.47e-4 (2^-11.5)
     - 186,438
     - 25,294
   * - 256 entries, one step, model sample
     - 3,070
     - 832.4
     - 5.82e-6
     - 2,986
     - 819.7

The single step errs on one side (94% of its results lie below the exact value). An
argument whose even-shift rounding reaches ``m = 2^30`` (for example ``2^32 - 1``) wraps in
the 16-bit window of ``m`` and returns a negative ``RH``, with either seed. From the ranges
of the operands (``SW`` is a multiple of ``2^15`` and the others stay at or below ``2^31``)
no argument of the program should reach it, but this is not proven, and those inputs are
not in the figures above.

``python3 model/precision.py --tracks 40 --draws 25``, the sample of the fit engine
document's Precision section, with and without ``--fine-seed`` (rms and maximum error in
spreads):

.. list-table::
   :header-rows: 1

   * - Parameter
     - As built, rms
     - Max
     - Fine seed, rms
     - Max
     - Outlier, as built, rms
     - Max
     - Outlier, fine seed, rms
     - Max
   * - curvature
     - 0.066
     - 0.750
     - 0.066
     - 0.751
     - 0.028
     - 0.142
     - 0.028
     - 0.140
   * - phi0
     - 0.080
     - 0.713
     - 0.080
     - 0.713
     - 0.061
     - 0.325
     - 0.061
     - 0.325
   * - d0
     - 0.074
     - 0.802
     - 0.074
     - 0.802
     - 0.036
     - 0.176
     - 0.036
     - 0.176
   * - tan(lambda)
     - 0.007
     - 0.038
     - 0.007
     - 0.041
     - 0.006
     - 0.041
     - 0.006
     - 0.041
   * - z0
     - 0.014
     - 0.074
     - 0.015
     - 0.079
     - 0.017
     - 0.146
     - 0.017
     - 0.146
   * - chi-square
     - 0.026
     - 0.284
     - 0.026
     - 0.284
     - 0.016
     - 0.124
     - 0.016
     - 0.124

Both seeds keep the same hits as the double fit in all 2,000 candidates, and both drop the
outlier in 999 of 1,000. With 200 tracks and 50 draws every rms figure is the same for both
seeds to the third decimal (largest 0.067, phi0 with an outlier), and the maxima differ by
at most 0.013 (chi-square with an outlier, 0.503 against 0.516). On the sample of 40 tracks the
unrounded parameters of the two seeds differ by at most 0.007 spreads rms. The largest
differences are 0.14 spreads in phi0, one LSB of the unrounded angle, and 0.13 in z0 of one
candidate with an outlier, where the fine seed is nearer the double fit. The rms error stays
below a tenth of the spread with either seed. The single largest errors stay above it (up to
1.2 spreads for phi0 at 200 tracks), but they are the same with either seed, so they do not
come from the rsqrt.

Refitting the beats of the 17 sets of ``tests/cases/manifest.txt`` with the option changes 8
of the 201 results: z0 by -1 code in two, tan(lambda) by +1 in one, chi-square by -1, -1, +1
and -2 (at 2,791) in four, and the hit mask of the first ``close_worst`` candidate, whose two
worst terms are built to agree above bit 8. No result changes by more than 2 codes. The
chi-square changes come through the centroid (``1/SW`` is ``rsqrt(SW)^2``), which moves the
rounding of single residuals. With ``KC`` still taken from ``RQ``, 17 results changed, 12 of
them in z0.

``python3 model/schedule.py --fine-seed`` at four lanes:

.. list-table::
   :header-rows: 1

   * - Seed
     - No refit
     - One refit (limit 360)
     - Two refits (limit 546)
     - 3 hits
     - 12 hits
   * - 48 entries, two steps (as built)
     - 336
     - 467
     - 598
     - 232
     - 275
   * - 256 entries, one step
     - 323
     - 452
     - 581
     - 221
     - 265

The single step gains 15 cycles at one refit and 17 at two, which is what sched_25 found for
one step without a finer seed. Taking ``KC`` from ``HH`` costs no cycle at four lanes. In a
copy of the sched_25 model with the same change, six lanes with a product latency of 5 and
one step still give 255, 355 and 455, and six lanes with one step alone give 381 and 488
against 380 and 487.

Other tables were measured with the same numpy copy on every 64th ``m``, and the vector
sets were refitted with each of them. The 128-entry and 512-entry tables keep the rms
figures of the precision study above to within 0.001.

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
     - Max relative error
     - Results changed
   * - 128 entries, binade
     - 1,664
     - 2^-15.4
     - 12
   * - 192 entries, ``m[29:22]``
     - 2,496
     - 2^-15.4
     - not run
   * - 256 entries, binade (chosen)
     - 3,328
     - 2^-17.4
     - 8
   * - 512 entries, binade
     - 6,656
     - 2^-19.3
     - 5
   * - 1,024 entries, binade
     - 13,312
     - 2^-21.2
     - 3

The 256-entry table was taken because its square, which gives ``1/SW``, ``1/det`` and
``HH``, is then within ``2^-16.4``, finer than the LSB of a normalized 16-bit window. At 128
entries it is within ``2^-14.4``, about one such LSB. Stored entries of 12 or 11 bits would raise the
largest error by 3% or 13%. Even 2,048 entries change 7 results with ``KC`` from ``RQ``, so
some vector results change with any single-step seed.

Not run: no RTL, synthesis or cell count of the table, and no testbench. The seed ROM in
``circle_params``, the microcode ROM and the reaches in ``rtl/bf_pkg.sv`` were not written for
the option. The bench sets from ``tb/`` were not refitted with it. Its six-lane figures
come from a copy of the sched_25 model, not from this one.
