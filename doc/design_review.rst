Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. Each finding below names the
failing case they worked through, its severity, the fix taken into the plan,
and the test or run that covers it. Findings C1 and C2 come from a second
reading of the plan against the requirements. Bench runs are named as in
``design.json`` (the top, twelve runs) and ``designs/fit_engine.json`` (the
engine in place, ten runs). Whether a covering run passes today is listed in
the open items and in the README. In bench run wide_2 (e121db4) the runs for
R1, R2, R3, R4, R5, R7, R8, R9 and C1 passed on the RTL, and the run for R10
failed on the engine's schedule; R10 is not yet met. For R6, the top's global
route after its clock tree left an overflow of 712 in the middle of the spine
in top_grt_2. With the reorder memories moved to the south edge of the spine
(top_grt_7), global route has no overflow at the port gaps, in the spine or
in the channels. That move changes the plan's floorplan and has not been
reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A trace-shifted power iteration cuts the error by only 0.98 to 0.994
       per step for real tracks, so four iterations return the start plane
       and an outlier can drop a good hit.
     - serious
     - Power iteration on the adjugate p(C) = C^2 - tr(C)*C + c2*I, default
       two iterations, started from the adjugate's column with the largest
       diagonal, a refit started from the previous normal.
     - ``model/precision.py``, last recorded in sched_5; ``test=outlier`` at
       both levels, passing in bench_6 and bench_11
   * - R2
     - An uncentred 16-bit covariance of hits far from the origin loses the
       small eigenvalues, and curvature moves by twice its statistical error.
     - serious
     - Every hit is translated by the middle hit, r2 is scaled by a
       per-candidate power of two, and the plane is translated back for
       phi0 and d0.
     - ``model/precision.py`` (sched_5); ``test=far`` at both levels,
       passing in bench_6 and bench_11
   * - R3
     - A gated engine cannot capture the write strobe that should wake it,
       so a candidate is lost and the in-order head blocks for good.
     - serious
     - The engine's port registers sit on an ungated leaf, the gates open
       from the registered strobe, and the slot is written a cycle later.
     - ``test=gaps`` at both levels, passing in bench_6 and bench_11, and on
       both top netlists from every start in bench_10
   * - R4
     - An asynchronously asserted control reset changes engine enables and
       cuts inside the setup window, so a tag can advance with no engine or
       two engines can take one candidate.
     - serious
     - Both resets are asserted and released on ``clk`` edges through
       synchronizers on the ungated clock. The registers that carry one
       domain's values into the other (engine enables, configuration to the
       engines, status and counter copies) take their reset values
       synchronously, so no asynchronous clear reaches the other domain.
       Candidates started after a control reset use the default
       configuration.
     - ``test=reset`` at both levels, passing in bench_6 and bench_11, and on
       both top netlists from every start in bench_10;
       ``scripts/check_reset_crossing.tcl`` (``make check-reset-crossing``,
       not in CI) on the routed top
   * - R5
     - An all-axial candidate makes the line solve singular, a refit can do
       the same, and a cut of 0 refits a three-hit candidate down to one hit.
     - serious
     - Never fewer than three kept hits; fewer than two kept hits with a
       non-zero z weight give the circle with tan(lambda) and z0 at the
       reserved code.
     - ``test=degenerate`` at both levels, passing in bench_6 and bench_11
   * - R6
     - At 52% utilization two 1,700 um engines leave an 8 um channel for
       about 100 AXI wires.
     - serious
     - The engine width follows from the top outline as (W - 40 um) / 2, and
       the port gap and the spine take the rest.
     - ``scripts/check_top_floorplan.tcl`` (``make top-check``, not in CI)
       holds the channels at 40 um, and failed in trtl_15 on the
       dispatcher's position and the engine views' pin edge; global route
       top_grt_3 left no overflow in the channels
   * - R7
     - A registered valid/ready pair on both sides takes each fit twice and
       decrements the outstanding counter twice.
     - minor
     - ``fit_valid`` is a one-cycle pulse without ready, caught in a holding
       register for each engine.
     - ``test=collide`` at both levels, passing in bench_6 and bench_11
   * - R8
     - ``axi_aclken`` high on consecutive cycles runs the control clock at
       140 MHz, and AXI outputs are sampled while changing.
     - minor
     - The control-clock gate is enabled only in a cycle after one in which
       it was not enabled.
     - ``test=aclken`` at the top only, passing on RTL in bench_11, from
       random starts in bench_7, and on both netlists from every start in
       bench_10
   * - R9
     - A missing end flag merges two candidates, one result is never
       returned, and a run past 24 beats overwrites the next slot.
     - minor
     - A change of candidate number closes the open candidate; the engine
       discards hits after the 24th and flags the result.
     - ``test=endflag`` at both levels, passing in bench_6 and bench_11
   * - R10
     - A 16x16 product needs two pipeline stages at the slow corner, which
       raises the one-refit schedule by 15 to 25 cycles.
     - minor
     - The budget is recounted with a two-stage pool and registered sum and
       renormalize stages; the model's cycle-accurate schedule replaces it.
     - model schedule (sched_9); ``test=latency`` at the top fails in
       bench_11 with one refit at 526 cycles against 374 and two refits at
       659 against 560, so the finding is not yet met; ``test=gaps`` holds
       every fit time to the model's (bench_6)
   * - C1
     - The candidate-number write and every fit write share reorder port A.
       One-beat candidates every cycle keep the port busy, a second fit
       pulse from one engine overwrites its holding register, the lost tag
       never becomes valid, and release stops for good.
     - serious
     - The candidate number has its own SRAM (``u_rob3``) with its own write
       port, the holding registers are drained one a cycle, and an engine
       never pulses ``fit_valid`` twice within five cycles.
     - ``test=backpressure`` (one-beat candidates every cycle) at both
       levels, passing in bench_6 and bench_11
   * - C2
     - The residual pass needs r2 of each hit, which no memory holds; two
       more products a hit push one refit past 360 cycles.
     - serious
     - The scaled r of every hit is kept from the moment pass in a register
       file of 24 entries that the residual and drop passes read.
     - engine test against the model (``tests/engine/run.sh``, 16 sets in
       wide_1); ``test=workload`` at both levels, passing in bench_6 and
       bench_11
