Bench against the interface specification
==========================================

Three bench runs failed on expectations that the interface specification
does not state. The bench was corrected to the specification, its new checks
were seen to fail on broken copies of the RTL, and new vector sets were added
for the branches and mutants that no run reached. One of those sets found a
disagreement between the RTL and the reference model.

Control reset release
---------------------

The reset run expected the AXI port to take its first request by edge 1 + 2
after ``axi_aresetn`` rose (bench_1)::

  MISS control port took its first requests at edges 26814, 26814, 26814 after release at 26811

The interface specification, section Clocks and resets, says that the readies
rise at the first ``clk_ctrl`` edge after edge 2 and that a request is
accepted at the ``clk_ctrl`` edge after that. Edge 26812 was that first edge,
so 26814 is the edge the specification gives. The bench now records every
``clk_ctrl`` edge and requires the write address, write data and read address,
offered from edge 1 on, to be taken at exactly that edge.

First beats held in the ingress
-------------------------------

The backpressure and control runs counted a candidate as taken, with its tag
in ``STATUS`` and its count in ``CANDIDATES_IN``, as soon as the hit port took
its first beat (bench_1)::

  MISS the hit port took a first beat while every engine was full, and waits on a later beat
  MISS STATUS 01006a20: 256 tags in use, the port shows 259 to 259
  MISS register 10 reads 856, the ports show 859 to 859
  MISS 1 first beats taken with every engine disabled

The interface specification, section Engine choice, says that a first beat
which no engine or tag is free for waits in the ingress with at most two beats
behind it, and that its tag and count follow its dispatch. The bench now
bounds each dispatch in two ways. The ingress holds at most three beats, so a
first beat has left it once three more beats are taken. A first beat whose
candidate end is known is dispatched within 16 cycles (the bench's own
allowance, as the specification gives no figure) when the candidates ahead of
it leave a tag and an engine slot free, with the enables taken as the common
part of the old and new value while ``ENGINE_ENABLE`` is being written. When
the port waits with every engine full, every engine disabled or every tag in
use, the oldest of the three held beats must be a first beat, and the tags in
``STATUS`` must equal the candidates taken less those released and less the
first beats still held.

Further checks and stimulus
---------------------------

The reset run ends with both reset pins pulsed while ``test_mode`` is set.
The specification says that ``test_mode`` bypasses the reset synchronizers, so
``hit_ready`` and the AXI readies must fall before the next ``clk`` edge. AXI
accesses now hold ``bready`` and ``rready`` low for up to seven edges, and the
readies must stay low until the response is taken.

``tb/gen_bench_cases.py`` writes five sets from the reference model, and the
degenerate run sends them. ``stereo`` makes every hit position one of only two
stereo hits. ``phi_wrap`` has a raw phi0 of -2048, -2040 and 2047. ``weights``
moves the largest r-phi weight between the three hits that set the weight
scale and varies the weight bits. ``steep`` has tan(lambda) of 1.9 and past
the largest code. ``wide`` puts the first hit more than 32767 units from the
middle hit, which gives a coordinate exponent of 16. The first four sets are
sent in four rounds into an idle block, so that each candidate meets every
engine.

Broken copies
-------------

Each new check was run once on a copy of the repository outside the project
with one fault in the RTL (bench_faults_1).

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - ``axi_arready`` held low one ``clk_ctrl`` edge longer after reset
     - ``test=reset``
     - 28 misses: ``requests at 26814``, read address taken at 26816
   * - ingress that holds at most two beats
     - ``test=backpressure``, ``test=control``
     - ``beat 2630, the oldest it can hold, is no first beat``, then the watchdog
   * - reset synchronizer ignores ``test_mode``
     - ``test=reset``
     - ``hit_ready stays high after rst_n falls with test_mode set``

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - bench_1 (051593d)
     - bench_2 and bench_3 (28357a9)
   * - ``test=reset``
     - fails (28 misses)
     - passes
   * - ``test=backpressure``
     - fails (5 misses)
     - passes
   * - ``test=control``
     - fails (19 misses)
     - passes
   * - ``test=latency``
     - fails
     - fails: one refit 739 cycles against 374, two refits 906
   * - ``test=degenerate``
     - passes
     - fails on the wide set, at both levels
   * - other seven runs
     - pass
     - pass

All four candidates of the wide set return the model's circle parameters but
a different tan(lambda) and z0::

  expected 0100fffffcffe29ce058013ebaa4  ... z0 29c tanl e05 d0 801 phi0 3eb curv aa4  (differs in tan(lambda) z0)
  actual   0100fffffcffe376cad8013ebaa4  ... z0 376 tanl cad d0 801 phi0 3eb curv aa4

The interface specification, section Result, makes the model's values the
reference for every fitted candidate, so the run stays failing and is listed
as open. The model itself stops with ``P7 overflows 36 bits`` on many circles
far from the origin, so the generator keeps only circles that it fits. Such
candidates are outside the track sample, and the specification does not say
what they return.

Coverage and mutants
--------------------

Neither check can be judged on the project while ``test=latency`` and
``test=degenerate`` fail. Both were run on a copy without the latency run and
without the wide set. The last copy was made at 28357a9 (scratch_4), and the
figures below are of that copy, not of the project.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top
     - 99.55% (1,776 of 1,784)
     - 99.46% (916 of 921)
     - 28 of 30
     - 15 of 20
   * - engine
     - 99.48% (1,539 of 1,547)
     - 99.38% (806 of 811)
     - 26 of 30
     - 17 of 20

The bars are 90% of lines and branches, 26 of 30 and 14 of 20 mutants. The top
copy caught 25 of 30 before the held AXI responses and the stereo and phi_wrap
sets (scratch_1 at f1a8852), and the engine copy 23 of 30 before the weights
and steep sets (scratch_2 at 7e86847). The points left uncovered in the copies
are the coordinate exponent of 16 and the zero weight scale, which only the
wide set reaches, and the negative saturation of the moment and residual
windows. The rsqrt and arcsine case defaults and the middle-hit select of the
moment pass are excluded, because no input reaches them. Of the surviving
mutants, those in the scalar unit's pending counts, the line-fit pass length
and the residual unit's read of one hit change only when a result appears,
which the bench does not check against a cycle count.
Cubic coefficient of the sweep
------------------------------

The wide set's four circles have radii of 24,000 to 32,000 LSB and span 5 to
6.2 rad. The first hit's offset saturates at -32768, so the coordinate
exponent is 16 and the radius is below 0.41 of ``2^e``. The cubic coefficient
of the arc length, ``KC = N2^2 / (3 |N_xy|^2) 2^14``, is then above 32767
(43,872 for wide[0]). The model's sweep reads ``KC`` saturated to 16 bits, but
the scalar unit gave ``line_fit`` its low half, so the RTL swept with -21,664
and a cubic term of the other sign. The circle parameters do not use ``KC``,
which is why they agreed.

The engine arithmetic gave the value of ``KC`` but not how it becomes a pool
operand. The low half has the opposite sign to that value, so the RTL was the
side that departed. The scalar unit now limits ``KC`` to 32767 on its way to
the sweep. Only the upper limit is built, because ``KC`` is a square over a
square and never negative. The micro-program also read ``KC`` by its low half
for the arc length to the point of closest approach, in the model and the RTL
alike, so z0 of such candidates did not use the same cubic term as the sweep. That read now
takes the saturated window (one microcode word), which changes z0 of the
wide set's four circles by 2 to 19 codes. The engine arithmetic, section Line
fit, now states the limit.

No set of the engine test reached the case. The model's generator now writes
``small_circle``, four long arcs at coordinate exponents 14, 15 and 16 with
``KC`` above 16 bits. All four failed on the RTL without the limit (at
76ad5c1 with the change of 0f71251 taken out)::

  ERROR fit 0: got 00 ffffff04a7ff362801a927ff expected 00 ffffff04a6dd2bf801a927ff
  ERROR fit 3: got 03 effffeffe0cef5a801926a61 expected 03 effffeffe0b8f8c801926a61
  FAIL small_circle: 4 errors

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (wide_1 and wide_2 at e121db4)
   * - wide set in the engine test (manifest line added by hand, not committed)
     - 4 of 5 candidates differ (4ad39e0)
     - 5 of 5 match (0f71251)
   * - ``tests/engine/run.sh``
     - 15 of 15 sets
     - 16 of 16 sets, small_circle included
   * - ``EXTRA=+serial tests/engine/run.sh``
     - 15 of 15 sets
     - 16 of 16 sets, every cycle count equal to the model's
   * - ``fit_engine`` bench, ``test=degenerate``
     - fails on the wide set (bench_3)
     - passes
   * - ``blackfish_tf`` bench, ``test=degenerate``
     - fails on the wide set (bench_2)
     - passes

The other bench runs are unchanged, and ``test=latency`` still fails at the
top on the engine schedule. With the wide set passing, the engine's coverage
and mutants were run on the project itself for the first time (wide_3).
Lines (99.59%) and branches (99.54%) pass, but the check fails because the
exclusion of the moment pass's middle-hit select names a line that is no
longer in the RTL. The mutants reach 25 of 30 against 26, and 18 of 20 in
control logic. Both stay listed as open. Gate-level simulation was not run. The model
still stops with a 36-bit overflow on many circles of this kind, and what
the engine returns for them is neither specified nor tested.

Engine mutant survivors
-----------------------

The engine's mutants were run again on the RTL at 08e5d0f (bench_4) and
caught 25 of 30 against 26, with 18 of 20 in control logic. Seven mutants
survived::

  survivor 5 (all): rtl/hit_operands.sv:206: bit 4 of a constant inverted in 'value < -17'sd32768', in the logic of u_operands.dx
  survivor 18 (all): rtl/hit_operands.sv:221: bit 1 of the value after 'bits16 = 5'(k + 1);' stuck at 1, in the logic of u_operands.weight_bits
  survivor 28 (all): rtl/scalar_unit.sv:962: 'pending_issue[r % 4] && is_product && issue_word.group[group].enable' stuck at 1
  survivor 29 (all): rtl/scalar_unit.sv:962: u_scalar.issue_word[62] stuck at 0
  survivor 31 (all): rtl/scalar_unit.sv:993: u_scalar.group_bank[215] inverted (bit 35 of 36)
  survivor 93 (control): rtl/moment_accumulator.sv:324: u_moments.sum_enable is never reset
  survivor 109 (control): rtl/scalar_unit.sv:950: u_scalar.pending[22] stuck at 0 (bit 1 of 3)

Mutant 5 saturates ``dx`` from -32752 down instead of from -32768. No set
had an offset from the middle hit between -32767 and -32753, because the
wide set's first hits lie beyond -32768. ``tb/gen_bench_cases.py`` now adds
four circles of radius 24,000 to 32,000 to the wide set, each with one kept
inner hit at ``dx`` or ``dy`` of -32754, -32760 or -32767. A circle is kept
only when its result differs from that of the same hit at exactly -32768,
so a limit that is off by a few units shows in the result.

Mutant 18 forces bit 1 of the bit length of a small weight scale, so that a
scale of one bit is taken as three. Every set had a largest weight of the first, middle and last hit of 9 bits or
more. The weights set now adds eight candidates whose scale comes from 1 to
8 bits, with weights up to four times larger elsewhere, and keeps each only
when its result differs from the one with every clipped hit lowered to the
largest weight that does not clip. The engine arithmetic, section Hit
operands, states both the scale and the clipping.

Mutants 28, 29 and 109 act on the scalar unit's pending counts, so they
could change only when an instruction issues. The gaps run now checks that
every candidate sent into an idle engine returns its result exactly the
reference model's fit time after its last beat, plus one top share that is
the same for every candidate and at most the 14 cycles of the plan's cycle
budget. ``tb/gen_fit_cycles.py`` writes the model's fit times of the mixed
set. The measured top share is 11 cycles. With one count raised by one in a
copy of the cases, the run failed (bench_faults_2)::

  MISS mixed[3]: result valid 380 cycles after its last beat, the model's fit time is 370 and the top adds 11

The check catches none of the three. A build of the engine test
(``tests/engine/engine_tb.sv``, without its trace, which reaches inside the
engine) on the mutated netlist of bench_5 matched every fit and every cycle
count of all 16 manifest sets with ``+serial`` for each of the five
survivors, and caught mutant 0 on the workload set. What is known of each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - 28
     - a pending count set for a product group's destination field whether
       or not the word issues
     - No input can show it. In every word of ``engine_microcode`` a group's
       destination names a scalar register only when that group is enabled
       in a product, so the count is set only on registers that the waiting
       word itself will write, and issue is in order.
   * - 29
     - no pending count for the destinations of the second sum group
     - Not shown to be undetectable. The model waits on the second group's
       P6 in 13 cycles of the iterations7 set, but the RTL keeps its cycle
       counts, so another condition holds that product.
   * - 31
     - bit 35 inverted on writes of the second sum group to C12, MY, RQ and
       P1
     - Probably none. In the model, bit 35 flipped on those writes changes
       no result of any set for MY or RQ, whose readers never see that bit,
       and nearly every result for C12 or P1. The mutated multiplexer is
       therefore most likely that of MY or RQ, but this was not traced.
   * - 93
     - ``sum_enable`` of the moment pass without reset
     - No input can show it. Every sum is cleared in the cycle after a
       start, ahead of its first term, and the clear takes priority over the
       enable, so a term added after a reset is gone before anything reads
       the sums.
   * - 109
     - the pending count of CF shortened from 5 to 3 after a product
     - Not proven, but the model issues exactly as before on every set of
       ``tests/cases`` with CF ready two cycles early, because each reader of
       CF also waits for a register written no earlier.

.. list-table::
   :header-rows: 1

   * - Check
     - bench_4 (08e5d0f)
     - bench_6 (014602e)
   * - mutants, all
     - 25 of 30 (bar 26)
     - 27 of 30
   * - mutants, control
     - 18 of 20 (bar 14)
     - 18 of 20
   * - lines
     - 99.59% (wide_3, e121db4)
     - 99.59% (1,707 of 1,714)
   * - branches
     - 99.54% (wide_3)
     - 99.54% (868 of 872)
   * - ``test=gaps``
     - passes, no timing check
     - passes, top share 11 cycles

bench_5 was the same mutant run on the working tree that became 50d739a,
with the same survivors. The engine's coverage and mutants are now part of
CI. The top's are still not judged while ``test=latency`` fails.

Control clock run at gate level
-------------------------------

In the top's sign-off run signoff_top_2 the aclken run failed on both
netlists from seed3 alone, while it passed on RTL::

  [4621767] edge 647: MISS register 10 reads 38, the ports show 39 to 39
  [5457381] edge 764: MISS STATUS 00249a6a: 36 tags in use, the port shows 37 to 37

These are the misses of the first beats held in the ingress, described
above. That run built the testbench of 6fa5ebb, which is older than the
correction of bench_2. The gate-level runs reseed ``$urandom``, and the
random AXI accesses of seed 3 read ``CANDIDATES_IN`` and ``STATUS`` while a
first beat waited in the ingress. The RTL run uses no seed, so it never met
the case. The testbench and RTL of 6fa5ebb, run on RTL with
``+verilator+seed+3``, gave the same two misses at the same edges (647 and
764), so the fault was the testbench's and neither the netlist nor the flow.
The current testbench passes that run from every start.

The same random starts found a second fault of the testbench. Both reset pins
were low from time zero. The synchronizers then start at a random level,
and where their output starts low the internal resets never fall. In
simulation an asynchronous reset without a falling edge reaches only flops
whose clock runs, so the engines' slot counters behind their closed clock
gates kept random values. Silicon resets them, because the reset acts on its
level. On RTL with ``+verilator+seed+3 +verilator+rand+reset+2`` the first
result of the workload and aclken runs was wrong (chi-square 12'hfff and a
hit mask of 0x0003f3, the engine's hit count having started at 14). The
testbench now holds both pins high for four cycles and then asserts them, so
the internal resets fall on a ``clk`` edge (8c2cc5f). No RTL was changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - aclken on both netlists of signoff_top_2
     - fails from seed3 (signoff_top_2, testbench of 6fa5ebb)
     - passes from seed1, seed2, seed3 and ones (bench_8)
   * - reset, backpressure, control on both netlists
     - fail from every start (signoff_top_2)
     - pass from every start (bench_8)
   * - twelve top runs on RTL from seed1 to seed3, ones and no seed
     - workload and aclken fail from seed3 with random values (bench_7)
     - all pass but latency (bench_7, 8c2cc5f)
   * - nine runs on both netlists of trtl_29
     - wrong fit from seed3 (trtl_29)
     - pass from every start (bench_10)
   * - workload, aclken and gaps on RTL from seed4 to seed12
     - not run
     - pass (bench_7)

The top's gate-level run trtl_29 (RTL of 8e97f41) met the same reset fault
with the older testbench: nine runs returned a wrong fit from seed3 on both
netlists, which that run traced into ``u_engine3`` because its write bus was
the same as with seed1. With the current testbench the same two netlists pass
every run but latency from all four starts (bench_10).

In bench_8 the top was the netlist of signoff_top_2 (RTL of 6fa5ebb) and the
engines were the current RTL, as the configuration gives the hardened engine
no simulation model. The latency run fails there as on RTL, at 526 cycles
with one refit and 659 with two. The top with the routed engine netlist was
not simulated.

The top's coverage and mutants were run on a copy without the latency run at
9628cb9 (scratch_5). Lines reach 99.45% and branches 99.40%, and the mutants
25 of 30 against 26, with 18 of 20 in control logic. Two of the five
survivors stick the carry into the upper half of ``RESULTS_OUT``, which only
65,536 results reach, far beyond a run of the budget. The others sit in an
engine's scalar read port, the bit length of the power iteration's iterate
and the arcsine index limit of ``circle_params``, and are not yet answered.

Engine mutant survivors
-----------------------

The engine's mutants run (mutants_1, ``signoff run signoff/fit_engine.toml
--only mutants -j 3``) caught 29 of 30 and 18 of 20 in control logic, with
mutants 17, 95 and 109 surviving every bench run.

Mutant 109 inverts ``pair_equal[1][0][8]`` in the residual unit, the
comparison of the chi-square terms of hits 4k and 4k+1 where the first level
ANDs it. It shows only when two worst terms agree above bit 8 and the later
one is the larger, which no vector set reached. The model now records each
pass's chi-square terms, and a new generated set ``close_worst`` (eight
24-hit candidates with hit pairs about 4 LSB off the track, whose terms
differ only in their low 8 bits, the larger once on the later hit and once on
the earlier) runs under cut 0 and one refit inside ``test=degenerate`` on
every engine. The earlier sets regenerate byte for byte. mutants_2 catches
109 on ``close_worst[0]`` (hit mask ``ffffdf`` expected, ``ffffef``
received), 29 of 30 and 19 of 20 in control logic.

Mutants 17 and 95 still stand as survivors, and both are equivalent by the
following reasoning, which the tool's bounded proof did not settle.

- 17 holds at 0 the check that keeps COLSEL, NORMV and NORMVP back while N0
  to N2 or E3 are pending, in ``scalar_unit.sv``. In the micro-program only
  those words and ``LDI E3`` write the registers, a write is pending for at
  most five cycles, and between two vector operations a power-iteration row
  and the offset products read N and wait until it is free. A monitor bound
  into a scratch build of the bench saw the check at 1 in none of 11,942
  cycles with a vector operation waiting at issue, over 11 of the 12 runs
  (the latency run stops before it prints).
- 95 takes the reset off one ``sum_enable`` flop of the moment accumulator
  (the enable of ``sum_yr`` or ``sum_rr``). A stale 1 survives only a reset
  inside a pass, after which the fit clock gate stays closed until the next
  candidate, and at its first edge ``take_a`` and ``take_b`` are still 0, so
  the sum loads its own value. This is the finding of mutant 93 above.

The bench on the unchanged RTL after the change (bench_12): the engine 13 of
13 with coverage 99.327% of lines and 99.015% of branches, 116.8 cycles a
candidate; the top 14 of 15 with only the known latency run failing.

Survivor 17 of full_2
---------------------

The engine's mutant run of full_2 (29 of 30, control 19 of 20) left survivor 95, which is
survivor 93 above (``sum_enable`` of the moment pass without reset), and a new survivor 17:
the destination check of ``COLSEL``, ``NORMV`` and ``NORMVP`` on ``N0`` to ``N2`` and ``E3``
held at 0 (``rtl/scalar_unit.sv``, the second assignment of ``dest_pending``). A copy of
``model/`` outside the repository printed every cycle in which a pending write to a
destination holds one of those three operations (run mut_17). Over the whole of
``python3 model/gen_vectors.py``, whose output equals ``tests/cases``, no such cycle
occurred: the program always issues them after the writes to their destinations have
landed, so no input of the vector sets can show the mutant. That it holds for every input
was not proven, because the branch paths of refits and iterations were not enumerated.
