Engine clock tree, routing and first sign-off runs
=================================================

These runs take the engine from its placement (RTL at ddd91a8, which still
misses setup by about 9.8 ns after placement) through the clock tree, global
and detailed routing to ``6_final`` and its GDS, with ``make engine-final
engine-views NUM_CORES=6``. Timing repair after the tree and after global
routing is bounded by ``SETUP_REPAIR_BOUNDS`` (``-repair_tns 10
-max_iterations 30``), so each run ends in bounded time whatever the RTL. The
flow logs each bound where it applies (``cts_repair: setup repair bounded by``
and ``global_route: timing repair bounded by``).

Clock tree
----------

The tree builder skipped the ungated branch at first, because its root is a
buffer that a tool inserted::

  [WARNING CTS-0105] Net "clk_ungated4820" already has clock buffer clock_ungated_buffer4821. Skipping...

``flow/fit_engine/cts.tcl`` now marks that buffer as a netlist cell. The
tree builder balances each branch below its own root but not the branches
against each other, and the gate output drove the wire to the first tree
buffer at 0.70 ns of transition. ``cts_repair.tcl`` therefore puts a
``sg13g2_buf_16`` beside each root driver and then delay cells between the
driver and that buffer. Mean latency at the aged slow corner, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Branch
     - Before balancing
     - After
   * - ``clk_ungated`` (118 port registers)
     - 1.695 ns
     - 2.572 ns (one ``dlygate4sd2``)
   * - ``clk_ingress`` (156 registers, 3 memory write clocks)
     - 1.370 ns
     - 2.601 ns (one ``dlygate4sd3``, seven ``buf_2``)
   * - ``clk_fit`` (5,668 registers, 3 memory read clocks)
     - 2.566 ns
     - 2.566 ns

Hold at the tree went from -0.96 ns to +0.02 ns (270 hold buffers) in
``engine_route_2``. Sign-off on that run read a clock skew of 0.445 ns and a
latency of 2.40 ns at the aged slow corner.

Global route
------------

``engine_route_1`` used the adjustments for IHP at size (0.65 on Metal2, 0.5
on Metal3, 0.15 above) and stopped after 30 extra iterations::

  Metal2          166776        116957           70.13%             1 /  3 / 240
  Metal3          310280        236701           76.29%             4 /  1 / 653
  Metal4          407765        207235           50.82%             1 /  3 / 762
  Metal5          456123        256162           56.16%             4 /  1 / 1813
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts 1,870 of the 3,468 overflow units in a band from
x = 400 to 900 um over the whole height, where the scalar unit's register
file and its read multiplexers sit at 60 to 79% local cell density. The
other 881 records are edges of zero capacity over the two memories at the
bottom-left and top-middle, taken by nets pushed off the crowded band. With
0.35 on Metal2 and 0.3 on Metal3 the same placement routed with no overflow
(46.8% of the derated resources used).

Detailed route took 59 minutes to zero violations in seven iterations
(46,917 after the first), then two rounds of antenna repair (51 and 2
violations) with a detailed route each, and ended with no router violation
and no antenna violation.

Sign-off of ``engine_route_2``
------------------------------

``signoff run signoff/fit_engine.toml --out build/signoff_engine_full`` ran
whole (36 minutes, DRC alone 2,160 s) and failed. Apart from the known
setup miss of the RTL (-6.769 ns at the aged slow corner, 3,461 endpoints),
three faults came from the flow:

- The balance cells and their nets had the same names
  (``u_gate_ingress/clk_ingress_balance14788`` as cell and net), because
  ``insert_buffer`` numbers cells and nets from separate counters. Yosys then
  stopped on the final netlist, which took rtl, structure, crossings, equiv,
  power, ir and gatesim down, and three nets lost their parasitics. The
  cells and nets now have different stems (``_delay`` and ``_delayed``).
- LVS found 1,032 faults at the memories' edges and DRC 2,716 M1.b and 292
  M1.e markers along y = 4.0 and 7.3 um. The Metal1 rails of the first and
  last rows ran across the memories, because ``cut_rows`` keeps a row that
  holds a placed instance (``[WARNING ODB-0386] ROW_0 contains 3 placed
  instances and will not be cut``) and the memories stand in those rows. The
  floorplan now cuts every row that a memory covers.
- Hold missed by 0.072 ns at nine port inputs (``wr_hit[14]`` to
  ``u_ingress/store_hit[14]``) at the aged slow corner. Hold repair after the
  tree now works to 0.1 ns of margin.

``check_clock_trunk.tcl`` on the same run found the trunk on Metal2 (6.2 um)
and Metal3 (24.0 um) and none on Metal5, although the global-route guides of
``clk`` allowed only Metal5 between its pins. Metal3 and Metal4 are now
blocked under the run between the pins' via stacks from global routing to
the end of detailed routing.

``engine_route_3`` was stopped in its tree step when the LVS and DRC results
came in, and ``engine_route_4`` rebuilt the engine from its floorplan with
all of the fixes above.

Rebuilt engine and its sign-off
-------------------------------

``engine_route_4`` (1b7c099) placed the same netlist to the same cells, and
the branch balance and tree gave the same means as above. Repair after the
tree took setup from -8.62 to -7.18 ns and hold from -0.96 to +0.09 ns (361
hold buffers). Global routing had no overflow, and its bounded repair ended
at -6.63 ns. Detailed routing reached zero violations in nine iterations
(46,349 after the first), and three antenna rounds (43, 5 and 1 violations)
each ended clean. The trunk is now routed as intended::

  fit_engine   clk   rule clock_trunk  Metal3 2.3 um (0.20 um wide), Metal5 22.1 um (0.40 um wide), Metal2 0.5 um (0.20 um wide), Metal4 4.6 um (0.20 um wide); pin access 7.5 um

The whole sign-off run, with ``--record`` so that ``runs/signoff.csv`` holds
its figures, took 43 minutes::

  SIGNOFF FAIL fit_engine (not signed off): 23 passed; failed: mutants, size, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine_route_2``
     - ``engine_route_4``
   * - setup WNS, aged slow corner
     - -6.769 ns (3,461 endpoints)
     - -6.807 ns (3,482 endpoints)
   * - hold WNS, every corner
     - -0.072 ns
     - +0.089 ns
   * - DRC markers (kit deck)
     - 3,008
     - 0
   * - LVS faults at the memories
     - 1,032
     - 0
   * - checks that could not run
     - rtl, structure, crossings, equiv, gatesim, power, ir
     - none
   * - clock skew, latency (engine alone)
     - 0.445 ns, 2.40 ns
     - 0.427 ns, 2.39 ns
   * - cell area, utilization
     - 1,107,063 um2, 61.7%
     - 1,108,642 um2, 61.8%
   * - power, static drop
     - not run
     - 87.3 mW, 0.09%

What still fails, and why:

- ``slack``: setup at the aged slow, plain slow and typical corners, from the
  RTL's long paths (``u_pool/product[5]`` to ``u_moments/sum_r[34]``); the
  pipelining is in progress outside this flow.
- ``electrical``: 4,201 pins over the 0.9 ns transition at the aged slow
  corner (worst 1.94 ns in ``u_scalar``), ten memory read-data pins over
  their 64 fF (``u_weight`` ``B_DOUT[7]`` at 80.9 fF), and ``scan_out[0]``
  and ``scan_out[1]`` without a port buffer. The flow's ``repair_design`` at
  global routing found only 103 slew violations, and the bounded setup
  repair that follows it resizes and removes buffers without a later
  electrical repair. A second ``repair_design`` after the setup repair, and a
  port buffer after scan stitching, are the next steps; neither was run.
- ``size``: 64,975 cells without buffers and ties against at most 54,000.
- ``mutants``: 19 of 30 caught (63.3%, at least 85%); the bench is not part
  of this flow.

The project's own scripts ran on this engine with the top as its
synthesized netlist only. ``check_scan_shift.tcl`` shifted 64 bits through
each of the four engine chains (1,486, 1,485, 1,486 and 1,485 flops) with
nothing wrong or unknown, and ``check_clock_trunk.tcl`` passed the engine's
trunk. Both fail because the top has no placed database in this build.
``check_clock_tree.tcl`` read a flat skew of 21.5 ns and an insertion delay
of 24.3 ns at the aged slow corner, set by the unbuffered clock nets of the
synthesized top, and says nothing yet about the engine against the 0.6 ns
and 5.1 ns limits.

The views for the top (abstract LEF, Liberty at each corner written in a
session of its own, GDS, netlist, SPEF and SDC) are in ``build/engine_views``
(``make engine-views``). The Liberty files use the flow's own extraction
(``6_final.spef``, one RC corner) and are estimates until the top is timed
flat.

Merged RTL routed with electrical repair
----------------------------------------

The RTL at e121db4 (the merged engine timing changes and the microcode fixes
after them) was taken from synthesis through global routing as
``engine_route_8``. No later stage of that run is recorded. Its
placement and tree came out as those of ``int_cts_2``, and repair after the
tree ended at -3.93 ns of setup (TNS -16,038 ns) and +0.10 ns of hold, with
385 hold buffers at the aged slow, plain slow and fast corners. The plain
slow corner is now one of the flow's corners, so hold is repaired at every
corner that sign-off times it at.

Global route overflow
~~~~~~~~~~~~~~~~~~~~~

The overflow of ``int_grt_2`` (181, of which 127 on Metal5 and 49 on Metal3)
is almost all horizontal, and it sits in narrow columns. Of its 169 boxes,
136 overlap the 4 um column of a TopMetal1 strap (the straps stand 37.8 um
apart), where a box placed at random would do so about one time in three::

  violation type: Horizontal congestion
  	comment: capacity:23 usage:24 overflow:1
  	bbox = (885.6000, 381.6000) - (892.8000, 388.8000) on Layer -

The strap at x = 890.3 to 894.3 um drops a via stack to every Metal1 rail
below it, and each stack takes tracks on Metal3 and Metal5, the engine's only
horizontal signal layers. Over the scalar unit (x = 400 to 1,200 um) the
demand on those two layers is close to their derated capacity everywhere,
so the strap columns overflow first. The nets named in the boxes are mostly
``u_scalar`` register and power-iteration nets. Metal5 was derated by 0.15
although it carries no cell pins and was only 44% used.

The fix gives Metal5 its whole capacity and Metal3 0.2 in place of 0.3. Two
trials on the database of ``int_cts_2`` (global route alone, same RTL
family) chose between them:

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2, Metal3, Metal4, Metal5
     - Extra iterations
     - Overflow
     - Metal3, Metal5 used
   * - ``int_grt_2``
     - 0.35, 0.3, 0.15, 0.15
     - 30 (stopped)
     - 181
     - 68.9%, 44.1%
   * - ``engine_route_6``
     - 0.35, 0.3, 0.15, 0
     - 12
     - 0
     - 65.1%, 37.8%
   * - ``engine_route_5``
     - 0.35, 0.2, 0.15, 0
     - 4
     - 0
     - 62.3%, 32.0%
   * - ``engine_route_8`` (e121db4)
     - 0.35, 0.2, 0.15, 0
     - under 10
     - 0
     - 60.9%, 31.5%

The larger Metal3 capacity was kept, because it ended the overflow in a
third of the iterations. Placement was not changed.

Electrical repair
~~~~~~~~~~~~~~~~~

``flow/fit_engine/electrical.tcl`` now runs after the bounded setup repair
at global routing, which resizes and removes buffers after the flow's own
``repair_design``. It buffers every memory read-data pin loaded beyond 40 fF
at the pin, runs ``repair_design`` with 10% slew and capacitance margin, and
puts a buffer on every output port whose driver is not a buffer of its own
(``scan_out[0]`` to ``scan_out[3]``, whose chains are stitched after the
flow's ``buffer_ports``). Hold is repaired last, with 0.1 ns of margin::

  electrical: u_store/u_weight/u_mem/B_DOUT[19] 61.5 fF, buffered at the pin
  electrical: 30 memory outputs buffered
  electrical: scan_out[1] gets a port buffer (was driven by sg13g2_sdfrbpq_1)

``engine_route_7`` repaired hold on global-route parasitics and was stopped
after 13 minutes with five of its buffers placed. Every hold buffer made
the global router reroute the nets around each congested edge
(``grt::FastRouteCore::getCongestionNets`` under
``rsz::RepairHold::makeHoldDelay``). Hold is now repaired on placement
parasitics inside an incremental route. That found only 3 of the 35 endpoints
that the global-route estimate put under the margin, and the reroute that
follows brought 36 slew misses back in ``u_scalar``::

  electrical: after port buffers: 8 slew and 0 capacitance violations
  [INFO RSZ-0046] Found 3 endpoints with hold violations.
  electrical: after hold repair: 36 slew and 0 capacitance violations
  worst slack max -3.72
  worst slack min -0.03

Repair at global routing took setup from -4.42 to -3.63 ns (278 buffers,
727 cells resized) before the electrical steps, and the stage took
17 minutes.

First full pass on the current RTL
----------------------------------

``engine_route_9`` took the engine from a clean build to detailed routing on
the RTL at 616ee2b, which holds the restructured scalar unit and power
iteration and the micro-program regenerated with the schedule work. The flow
was that of ``engine_route_8``: the global-route adjustments of 0.35, 0.2,
0.15 and 0 on Metal2 to Metal5 and the electrical repair at global routing.

The netlist is larger than the one of ``engine_route_8``. Synthesis gave
74,148 cells (1.21 mm2 with the memories) and the stitch found 6,646 flops
(``scan_stitch: 6646 flops in 4 chains of 1662, 1661, 1662, 1661``).
Global placement ended at 56.9% utilization with no problem, but the
placement repair found 2,976 slew and 2,058 fanout violations and inserted
11,139 buffers in 3,675 nets, which took 28 minutes.

The branch balance after the tree brought the three branch means to 2.641,
2.616 and 2.639 ns (from 1.662, 1.554 and 2.639 ns), with five cells on
``clk_ungated`` and five on ``clk_ingress``. Each cell costs a full timing
update for every candidate master, so the balance alone took 25 minutes of
the 37-minute stage. Repair after the tree ended as follows::

  worst slack max -4.13
  worst slack min 0.09
  tns max -23531.32

Global routing had no overflow in its first pass (45.6% of the derated
resources, Metal3 at 65.7% and Metal5 at 34.3%), so the adjustments hold on
the larger netlist. The bounded setup repair took the worst slack from
-4.591 to -3.125 ns and TNS from -23,522 to -14,461 ns, and the worst path
moved to the read address of a coordinate memory
(``u_store/u_coord_xy/u_mem/B_ADDR[6]``). The electrical steps then ran as
intended::

  electrical: 23 memory outputs buffered
  electrical: after repair_design: 2 slew and 0 capacitance violations
  electrical: 4 output ports buffered
  [INFO RSZ-0046] Found 7 endpoints with hold violations.
  electrical: after hold repair: 11 slew and 0 capacitance violations
  worst slack max -3.07
  worst slack min -0.02

The 11 slew misses left after the reroute are on two nets in the scalar unit
(``u_scalar/u_power_iteration/_11237_/Y`` at 1.22 ns and the net of
``u_scalar/fanout9952`` at 0.96 ns). Antenna repair at global routing went
from 147 violations to none in five rounds. The stage took 37 minutes.

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing is much slower than on the earlier netlist, and it had not
ended when this pass closed. Each of the first three iterations took 36 to
39 minutes on 8 threads, and the fourth 24:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Metal2 shorts, spacing
     - Elapsed
   * - 0
     - 59,327
     - 19,086, 10,110
     - 35 min 37 s
   * - 1
     - 33,708
     - 17,699, 9,050
     - 38 min 53 s
   * - 2
     - 31,538
     - 16,081, 8,471
     - 35 min 45 s
   * - 3
     - 4,226
     - 2,029, 1,151
     - 23 min 45 s

For comparison, ``engine_route_4`` had 46,917 violations after its first
iteration and reached none after nine, in 59 minutes. The second iteration
here removed only 6% of the violations, and four fifths of them are on
Metal2::

  Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
  Metal Spacing     8471      0    234    252      0     93
  Short            16081      1   3106   1181      3   2113

Metal2 carries the pin access of every cell and is also the first vertical
routing layer. Global routing used 59.4% of its derated capacity, against
26.2% on Metal4, the other vertical layer, so the router placed most of the
vertical wiring on the layer where the pins are (1,399,010 um of detailed
wire on Metal2 against 823,773 um on Metal4 after iteration 1). The next run raises the
Metal2 adjustment (0.35 now) to move vertical wiring to Metal4, keeps
Metal3 at 0.2 and Metal5 at 0, and is judged at global routing by the
overflow and the Metal2 and Metal4 usage, and then by the violations after
the first detailed iteration. That run was not started, because this pass
ended first.

The fourth iteration (iteration 3) removed 87% of what was left, with
Metal2 still holding four fifths of it, so the router converges and the
cost lies in the first three iterations. The run was stopped in its fifth
iteration (iteration 4) at 70%, with 2,761 violations, and its database was
not kept, so ``make engine-views`` never followed it. None of the following was run on the engine of ``engine_route_9``,
because it had no final database: the GDS and final netlist, the routed
views, the whole sign-off run and ``make check-engine STAGE=6_final``. The pending rows of ``fit_engine``
therefore still carry the figures of ``engine_route_4``.

Timing views in the functional mode
-----------------------------------

The Makefile writes the abstract and each Liberty corner in an OpenROAD
session of its own (one ``openroad`` call per corner in the loop of
``engine-views``, and the same in the top's copy of the views), so no view
takes another corner's delays. The view writer read ``fit_engine.sdc`` and
``scan.sdc`` without the case analysis of the functional mode. With
``test_mode`` free, the model carried the reset bypass from ``rst_n`` to the
reset pin of every flop, and the top's placement failed only on the engines'
``rst_n`` pins (``trtl_26``). The writer now holds ``test_mode`` at 0 and
leaves ``scan_en`` free, so the scan ports keep their arcs for the top's
shift mode. ``set_driving_cell`` was already filtered out of the text before
it was read, and no other constraint file of the engine sets a drive, so the
clock port has none.

Both versions wrote the aged slow view of the placed engine of
``engine_route_9`` (``3_place.odb`` with placement parasitics), each in a
session of its own (``eviews_1``). The first value of each table, read from
the ``.lib`` files:

.. list-table::
   :header-rows: 1

   * - Pin, arc
     - ``test_mode`` free
     - ``test_mode`` at 0
   * - ``rst_n`` setup, rise and fall
     - 6.162, 0.815 ns
     - 0.841, 0.815 ns
   * - ``rst_n`` hold, rise and fall
     - -0.748, -0.692 ns
     - -0.748, -0.692 ns
   * - ``test_mode`` setup
     - 7.341 ns
     - no arc
   * - ``scan_en`` setup, hold
     - 5.858, -2.190 ns
     - 5.858, -2.190 ns
   * - ``scan_in[0]`` to ``scan_in[3]`` setup
     - 0.313 to 0.752 ns
     - 0.313 to 0.752 ns
   * - ``scan_out[0]`` to ``scan_out[3]`` clock to output
     - 0.774 to 0.976 ns
     - 0.774 to 0.976 ns

The rising setup of ``rst_n`` (its release) came from the bypass. The views
of the routed engine were not written in this pass, because its detailed
routing had not ended.

Functional timing in the flow
-----------------------------

``engine_route_10`` took the engine of 4206c0d (RTL as 710eb62, timing-driven
global placement) from its placement to GDS. The first attempt at the clock
tree ended at -2.17 ns and -8,683 ns of TNS, where the placed engine had read
-1.354 ns and -372 ns with ideal clocks (``etime_22``). The same database read
in sign-off's functional mode (``func.sdc``, propagated clocks, placement
parasitics) gave -1.21 ns and -352 ns, so most of the flow's misses were not
sign-off's. The flow's SDC left ``test_mode`` and ``scan_en`` free, so that
shift paths get hold repair, and with ``test_mode`` free the reset bypass put
``rst_n`` on the recovery check of every flop at the port budget::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_scalar/register_q[621]$_DFFE_PN0P_
            (recovery check against rising-edge clock clk)
                              4.642    7.298 ^ input external delay
                                      -1.600   slack (VIOLATED)

Sign-off holds both pins constant in each mode, and those paths are real only
at the shift clock. The bounded setup repair (10% of the violating endpoints,
30 iterations) took the worst first, so it worked on them. The flow's SDC now
holds ``test_mode`` low as the functional mode does, and gives ``scan_en`` no
setup budget (``constraints/fit_engine/flow_modes.sdc``, added to the flow SDC
by make), and the tree was built again from the same placement. Synthesis and
placement of this run still used the earlier flow SDC.

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Flow SDC, pins free
     - Flow SDC, functional
   * - before repair, flow's view
     - -3.57 ns, -15,981 ns
     - -1.63 ns, -637 ns
   * - after setup and hold repair, flow's view
     - -1.58 ns, -2,982 ns
     - -1.12 ns, -293 ns
   * - endpoints repaired
     - 1,057 of 10,579
     - 146 of 1,460

Global routing
--------------

``engine_route_9`` spent its detailed routing on Metal2 (59.4% of its derated
capacity against 26.2% on Metal4). ``engine_route_10`` raised the Metal2
adjustment from 0.35 to 0.65, and ``engine_route_11`` ran the same database
with 0.5 in a copy. Both routed without overflow:

.. list-table::
   :header-rows: 1

   * - Usage after global routing
     - ``engine_route_11``, Metal2 at 0.5
     - ``engine_route_10``, Metal2 at 0.65
   * - Metal2
     - 147,652 of 239,513 (61.7%)
     - 114,591 of 166,776 (68.7%)
   * - Metal3
     - 319,891 (64.6%)
     - 320,152 (64.6%)
   * - Metal4
     - 110,598 (27.1%)
     - 142,359 (34.9%)
   * - Metal5
     - 196,151 (35.4%)
     - 202,350 (36.5%)

The flow keeps 0.65, which moved 13% of the vertical wiring from Metal2 to
Metal4 against 0.5, and ``engine_route_11`` was stopped after its first global route. In
``engine_route_10`` the bounded setup repair at global routing took the worst
slack from -1.858 to -1.613 ns (TNS -1,074 to -628 ns) on global-route
parasitics, the electrical steps buffered 21 memory outputs and four scan
outputs and left 11 slew misses, hold repair added 13 buffers, and antenna
repair went from 115 violations to none in five rounds. The stage took 24
minutes on 8 threads.

Detailed routing and sign-off
-----------------------------

Detailed routing of ``engine_route_10`` converged where ``engine_route_9`` had
not: 42,497 violations after the first iteration (59,327 before), 13,979 and
13,662 after the next two, 490 after the fourth and none after nine, then two
antenna rounds that rerouted to none. The step took 2 h 07 min on 8 threads,
with Metal2 at 958,453 um of wire against 1,399,010 um in ``engine_route_9``.

The whole sign-off run on it (``engine_signoff_2``) ends::

  SIGNOFF FAIL fit_engine (not signed off): 24 passed; failed: rtl, slack; open: size, electrical

Setup misses by -1.611 ns at the aged slow corner on the pool product into the
moment sums, the path that the carry-select work since (``etime_24`` to
``etime_27``) removes at placement. Hold misses by -0.474 ns at the memory data
inputs from the ingress registers, which the flow repaired only on
global-route parasitics. Slew misses on 781 pins, the worst a net in the power
iteration at 4.54 ns. The rtl check names ``u_residual.worst_index[1]``; the
RTL of b210e1b was merged while the run went on, so the check was repeated in
a checkout of 4206c0d (``so_rtl_1``), where it fails the same way, and the
cause is not yet traced. DRC, LVS, antenna, equivalence, IR drop and the
power, bench, coverage, gate-level and mutant checks pass.

Clean rebuild on the carry-select RTL
-------------------------------------

``engine_route_13`` rebuilt the engine from a clean folder on the RTL of
b210e1b, which carries the carry-select sums of 45e8b69, with every data input
given a port buffer at global route. Placement took 15 minutes and detailed
routing 36 minutes on 8 threads (36,425 violations after the first
iteration, none after the twelfth). After the tree the flow read -0.26 ns
(TNS -17.8 ns) and at global route -0.55 ns, against -1.12 and -1.613 ns for
the RTL of 4206c0d in ``engine_route_10``.

Sign-off read the routed engine far worse than the flow (``engine_signoff_3``,
slack and electrical only)::

  fail setup/func/slow_1p08V_125C_aged: -1.2407 ns (at least 0), u_scalar/address_low[48]$_DFFE_PN0P_/Q to u_scalar/left_count[7]$_DFF_P_/D; 1654 of 13805 endpoints miss, by 584.5 ns in all
  fail hold/func/slow_1p08V_125C_aged: -0.49321 ns (at least 0), u_ingress/store_hit[56]$_DFF_P_/Q to u_store/u_weight/u_mem/A_DIN[8]; 109 of 13805 endpoints miss, by 26.16 ns in all
  fail slew/func/slow_1p08V_125C_aged: 608 pins over; worst clkbuf_regs_1_/A 2.164 ns (at most 0.9), clkbuf_0_clk_ingress/A 2.161 ns (at most 0.9)

Two causes were found. Sign-off's parasitics are the same extraction with
``*C_UNIT 1.12 PF`` at the slow corners and ``0.88`` at the fast one, so every
wire carries 12% more capacitance than the flow's own extraction, which read
the same path at -0.831 ns. And the branch balance after the tree had put its
delay cells between each branch's root buffer and the tree, so that one
``sg13g2_dlygate4sd1_1`` drove the whole ``clk_ingress`` branch. That branch
clocks the coordinate and weight memories, whose clock then came 1.5 ns late
through the delay cell alone, and their 0.82 ns hold time did the rest::

     1.545    1.979 ^ u_gate_ingress/clk_ingress_delay38742/X (sg13g2_dlygate4sd1_1)
     0.617    2.595 ^ clkbuf_0_clk_ingress/X (sg13g2_buf_16)
     0.823    4.028   library hold time
                      -0.388   slack (VIOLATED)

Post-route ECO
--------------

The ECO stage (``flow/eco.tcl``, ``make engine-eco``) works on the routed
database in a flow variant of its own. It extracts in a session of its own,
because extraction drops the router's patches and the following detailed
route stopped on the non-orthogonal wires left at memory and port pins
(``DRT-1010``), and reads the result with sign-off's RC corners. It then turns
each branch's last delay cell into a ``sg13g2_buf_16`` in place, balances the
branches again ahead of it, repairs setup and hold, legalizes only new and
resized cells, removes the wires of every net whose pins changed or moved and
routes those again.

The first ECO (``engine_eco_1``) also ran repair_design. New nets carry no
wire in a session that reads extracted parasitics, so its 69 buffers were
chosen for zero wire, and buf_1 fanout buffers ended at 3.04 ns of slew.
Setup fell to -1.728 ns once routed, although TNS went from -584.6 to
-273.4 ns and hold from -0.520 to -0.008 ns. Placement estimates under the
extraction stop the resizer (``EST-0104``), so the ECO now repairs setup by
sizing and pin swaps only and leaves slew alone.

The second ECO (``engine_eco_2``) ran the stage's commands by hand on the
same routed database, because the RTL of the residual unit had been mended
in the meantime and ``make engine-eco`` would have built the engine again from
synthesis. Its sign-off run (``engine_signoff_4``) ends::

  SIGNOFF FAIL fit_engine (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: size

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine_signoff_3`` (routed)
     - ``engine_signoff_4`` (after the ECO)
   * - setup, aged slow corner
     - -1.241 ns, 1,654 endpoints, TNS -584.5 ns
     - -0.737 ns, 602 endpoints, TNS -98.2 ns
   * - setup, slow corner
     - -0.745 ns, 468 endpoints
     - -0.212 ns, 33 endpoints
   * - hold, worst corner
     - -0.493 ns (aged), 109 endpoints
     - +0.045 ns (fast)
   * - slew pins, aged slow corner
     - 608, worst 2.164 ns on the clock
     - 553, worst 2.373 ns on data
   * - capacitance pins
     - 3
     - 2

The clock transition at the typical corner is now 174 ps on two register
clock pins against 150 ps, and stands as a new pending row. DRC, LVS, antenna,
equivalence, the register comparison against the mended RTL, IR drop, power
(107.47 mW) and the function checks pass. The record check failed only
because the run was not made with ``--record``, and ``engine_signoff_5``
renewed ``runs/signoff.csv``.

Not done here: the slew misses need buffering with real wire, which the ECO
cannot judge, so they go back to the repair at global route with the 12%
margin of sign-off's capacitance; the cts_repair.tcl copy of the branch
procedures and its delay-cell placement are mended only in the ECO until the
tree stage next changes.

Clean rebuild with sign-off's capacitance in the flow
-----------------------------------------------------

The machine was replaced, so the engine was built again from an empty folder
(``engine_route_14`` and ``engine_route_15``, RTL of 506c805) with three flow
changes, each from a finding of ``engine_signoff_3`` and ``engine_signoff_4``:

- The platform's wire and layer estimates are set for each analysis corner
  with sign-off's capacitance scale (1.12 at the slow corners, 0.88 at the fast
  one), so that placement and every repair before extraction judge wires as
  sign-off does. Both levels' setup scripts and the top's corner repair take
  them from ``flow/common.tcl``.
- The branch balance after the tree puts its delay cells between each clock
  gate and its root buffer, so the ``sg13g2_buf_16`` drives the branch.
- repair_design keeps 20% of the slew and capacitance limits in hand, and
  memory read data get a pin buffer from 20 fF.

After the tree the flow now read -0.96 ns before repair, where it had read
-0.26 ns. The bounded setup repair of the tree stage took 48 s and left
-0.47 ns on 728 endpoints (``engine_route_14``), so that run was stopped at
global route, and the tree stage repairs every failing endpoint
(``-repair_tns 100 -max_iterations 300``). In ``engine_route_15`` that took
the stage to 498 s and ended at::

  worst slack max -0.21
  worst slack min 0.09
  tns max -5.90

The branch means came out at 2.707, 2.648 and 2.685 ns with three delay cells
on ``clk_ungated`` and three on ``clk_ingress``. Global route had no overflow
(48.2% of the derated resources). Its bounded setup repair went from -0.907 to
-0.525 ns on global-route parasitics, 49 memory outputs were buffered, and
repair_design left 11 slew misses. Detailed routing took 30 minutes on 8
threads (37,536 / 12,590 / 11,943 / 384 / 18 / 6 / 1 / 1 / 0 violations, then
an antenna round 1,513 / 129 / 82 / 1 / 1 / 0).

The ECO (``engine_eco_3``, ``make engine-eco``) read the extraction at -0.807 ns
(TNS -184.9 ns), hold -0.005 ns, 119 slew pins and no capacitance miss. Setup
sizing and pin swaps on 1,032 endpoints reached -0.411 ns in its own view, with
224 cells resized, 122 pin swaps and 4 hold buffers; 832 nets were routed
again to no violation. Its hold repair ran with ``test_mode`` free, where the
flow's constraints hold it low; at the engine that changed nothing (the four
endpoints are memory data inputs), but see the top's record.

``engine_signoff_6`` (``signoff run signoff/fit_engine.toml -j 6 --record``) ends::

  SIGNOFF FAIL fit_engine (not signed off): 24 passed; failed: clocks, electrical; open: size, slack

Both failures are pending rows with nothing left under them (capacitance and
clock slew now pass), and the rows go.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine_signoff_4``
     - ``engine_signoff_6``
   * - setup, aged slow corner
     - -0.737 ns, 602 endpoints, TNS -98.2 ns
     - -0.630 ns, 525 endpoints, TNS -74.7 ns
   * - setup, slow corner
     - -0.212 ns, 33 endpoints
     - -0.107 ns, 20 endpoints
   * - hold, worst corner
     - +0.045 ns
     - +0.058 ns (fast)
   * - slew pins, aged slow corner
     - 553, worst 2.373 ns
     - 118, worst 1.597 ns
   * - capacitance pins
     - 2
     - none
   * - clock slew, typical corner
     - 174 ps on 2 pins
     - 79.6 ps worst, passes
   * - cells, buffers and ties aside
     - 68,261
     - 67,941
   * - power, IR drop
     - 107.47 mW
     - 109.07 mW, 0.10%

The worst setup path is now the ALU operand into the register write
(``u_scalar/alu_a[1]`` to ``register_q[1101]``), next to the register read into
the function table index. DRC, LVS, antenna, equivalence, the register
comparison, IR drop, power, bench, coverage, gate-level simulation and mutants
pass. The remaining slew misses are in the power iteration's wiring, where the
ECO cannot buffer.

Driver ECO
----------

``engine_signoff_6`` left the worst path running through a ``nand3_1`` that
drove 70 fF at 1.01 ns of slew and 1.06 ns of delay, and most slew misses on
the outputs of cells and flops of one strength or of the weakest of their
family. Sizing alone cannot help the kit's one-strength cells (nand3, nand4,
a221oi, a22oi, o21ai, xor2, xnor2 and others), and a buffer chosen in the
ECO's session sees no wire on its new net. ``flow/eco_drivers.tcl`` is the
first round of the ECO (``ECO_STEP=drivers``): every driver on a failing setup
path over 0.45 ns of slew and every driver of a net over 0.72 ns steps up in
its own family until its net meets the target, timed again after each step;
a one-strength driver over 0.6 ns gets a buffer at its own location that
drives the old net, so that the old wire keeps its parasitics and the new net
is short. The round is routed and extracted, and the second round sizes and
repairs hold on the new extraction.

A first try took the list of path drivers by instance name and stopped on an
escaped name (``fields[40]``); the drivers are now taken as database pins. A
second try extracted with each module path written once in the SPEF, on the
reading that the ECO's session names cells inside modules so; it found as
many unmatched names the other way, and was stopped and taken back. About 190
nets a corner find no parasitics when an extraction is read back (STA-1650),
either way: the memory read buffers' nets and two delay cells of the ingress
branch. The database itself holds their names with the module's path twice
(``u_store/u_weight/u_store/u_weight/u_mem_read_buffer42989``), because
``flow/fit_engine/electrical.tcl`` and ``flow/eco.tcl`` give ``insert_buffer``
names that carry the path, and the tool puts the path in front again. Sign-off
reads the database and its SPEF the same way, and a timing session built like
sign-off's (``read_db``, ``read_spef``) reproduced its -0.630 ns of
``engine_signoff_6`` with 544 such warnings, so those short nets carry no wire
in sign-off's figures either. The ECO's ``eco_drive`` buffers are named
without the path and are not among them.

``engine_eco_4`` (``make engine-eco`` at 53213c3 on ``engine_route_15``):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - extraction of the routed engine
     - -0.807 ns, TNS -184.9 ns, 119 slew pins
   * - first round
     - 172 drivers on failing paths and 318 nets over 0.72 ns listed; 310
       drivers made stronger (149 of them ``sdfrbpq_1`` to ``_2``), 95
       buffered; 97 new cells, 1,379 nets routed again
   * - extraction of the first round
     - -0.721 ns, TNS -106.1 ns, 11 slew pins
   * - second round
     - sizing and pin swaps to -0.310 ns in its view (97 endpoints, 186
       resized, 94 swaps), 4 hold buffers; 648 nets routed again
   * - own timing of the result, aged slow corner alone
     - -0.560 ns, TNS -27.5 ns, 11 slew pins

``engine_signoff_7`` (``signoff run signoff/fit_engine.toml -j 4 --record``)
ends::

  OPEN  electrical   19 of 25 items passed, 1741 s
          fail slew/func/slow_1p08V_125C_aged: 11 pins over; worst u_scalar/u_power_iteration/_5497_/A1 1.479 ns (at most 0.9)
  OPEN  slack        54 of 56 items passed, 1742 s
          fail setup/func/slow_1p08V_125C_aged: -0.55997 ns (at least 0), u_scalar/address_high[11]$_DFFE_PN0P_/Q to u_scalar/right_count[48]$_DFF_P_/D; 236 of 13805 endpoints miss, by 27.55 ns in all
          fail setup/func/slow_1p08V_125C: -0.032859 ns (at least 0), u_scalar/address_high[11]$_DFFE_PN0P_/Q to u_scalar/right_count[48]$_DFF_P_/D; 8 of 13805 endpoints miss, by 0.1539 ns in all
  SIGNOFF OPEN fit_engine (not signed off): 25 passed; open: size, slack, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

The second round's -0.310 ns in its own view came out at -0.560 ns once
routed, as -0.411 ns did at -0.630 ns in ``engine_eco_3``. One cause is seen
in the slew report: ``u_scalar/u_power_iteration/place32063``, stepped from
``buf_1`` to ``buf_2`` at 0.812 ns and timed at 0.420 ns, reads 1.222 ns at its
output after the net was routed again, so that net came back longer than it
was. ``wires_1`` compares the detailed-route length of every net
(``report_wire_length -detailed_route``) on the routed engine and on the ECO's
result: 2,184 nets changed, 490,224 um before and 500,575 um after (+2.1%);
49 grew by more than a fifth and more than 20 um, and 9 shrank so. The worst
are ``u_scalar/u_power_iteration/net32062`` (483 to 1,667 um, the net of the
worst slew pin), ``u_scalar/register_q[261]`` (493 to 1,295 um) and
``u_scalar/net35673`` (345 to 1,035 um). The incremental global route sends
some destroyed nets round the crowded scalar unit; nets whose pins did not
move could keep their guides, which is not tried yet.

The ECO's branch balance swaps delay cells without invalidating the delays
behind them, which the top's balance must do behind its generated control
clock. ``swap_1`` probed it on the ECO's result (aged slow corner alone): the
mean latency of the 128 registers below ``clk_ungated`` read 2.7310 ns, 2.3255
ns at once after ``clk_ungated_delay42263`` went from ``dlygate4sd3_1`` to
``dlygate4sd1_1``, and 2.3255 ns again after ``sta::delays_invalid``; a data
path's slew and slack also followed a swap at once. The engine's balance was
therefore judged on current arrivals.

Content stamps renewed by hand
------------------------------

Three stages of this pass were not run again after an edit that does not
change what they do, and their stamps in ``build/flow/hash`` were renewed by
hand, with the later stages' marks touched in order: global route after a
comment in ``flow/fit_engine/electrical.tcl`` (the 20 fF threshold it
describes had already run), and the engine's ECO twice after edits to
``flow/eco.tcl`` that only add code run under ``ECO_CLOCK_BALANCE`` and
``ECO_HOLD_CASE``, which the engine's make rule does not set, and a comment.
A build from an empty folder runs every stage with the committed files.

North port edge build (``engine_route_16``, ``engine_eco_5``)
------------------------------------------------------------

``make engine-views`` on branch commits 898a2d3 to 88fa527 (same RTL as
``engine_route_15``), in a build folder of its own that started with only the
technology setup; synthesis ran again because its stamp differed from the
stamps renewed by hand before. Three changes, each from a finding of the
previous pass:

* the port edge is the engine's north edge (coordinate memories R0 along it,
  weight memory MX on the south edge, ``clk`` pin and root cells at the
  north middle of the port gap), so that the top can place the engines N
  below the spine and FS above it, as the plan gives (``checks_41`` failed
  on MX and R0);
* the buffers that the flow inserts get leaf names, because ``insert_buffer``
  puts the module path in front of the name it is given: the ECO's sessions
  printed STA-1650 1,001 times in ``engine_eco_4``'s first round and 0 times
  in ``engine_eco_5``'s;
* a clock-tree repeater every 200 um instead of 100 um: the clock path has
  10 to 11 buffers where it had 14 to 15 (``4_1_cts.log``), because the worst
  path of ``engine_signoff_7`` lost 0.40 ns to launch and capture below the
  branches' common point.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - floorplan check at global placement (``make check-engine
       STAGE=3_3_place_gp``)
     - constraints, macros and supplies pass; floorplan passes with the two
       known open items (57.2% utilization of the scan-inserted netlist,
       chains of 1,708); 233 signal pins on the north edge
   * - tree and its repair
     - branch means 1.374, 1.560 and 2.366 ns before the balance, 2.411,
       2.396 and 2.366 ns after; -0.25 ns (TNS -2.92 ns), hold +0.10 ns
   * - global route
     - -0.56 ns at its end, 47 memory outputs buffered, antenna 191 to 0
   * - detailed route
     - violations by pass 38,687, 12,639, 12,129, 333, 4, 0; two antenna
       rounds to 0
   * - extraction of the routed engine
     - -0.828 ns, TNS -135.8 ns, 158 slew pins (``engine_eco_4``: -0.807 ns)
   * - ECO first round
     - 305 drivers made stronger, 93 buffered, 95 new cells, 1,476 nets
       routed again
   * - ECO second round
     - its view -0.616 ns to -0.215 ns by sizing and pin swaps, 3 hold
       cells, 523 nets routed again
   * - sign-off (``engine_signoff_8``, ``signoff run -j 4 --record``)
     - setup -0.34201 ns at the aged slow corner, ``u_scalar/fields[0]`` to
       ``zero_flag``, 155 of 13,805 endpoints, 18.11 ns in all; the slow
       corner +0.148 ns; hold +0.092 ns; killed by the kernel for memory in
       its drc step (the top's sign-off, its flat timing and a make started
       by mistake ran beside it), every other step judged

The tool's own lines of ``engine_signoff_8`` for the new misses::

  FAIL  parasitics   0 of 4 items passed, 2441 s
          fail slow_1p08V_125C_aged: 1 of 89990 loaded nets have no or partial parasitics (unrouted or open?): u_scalar/net37855
  FAIL  electrical   13 of 25 items passed, 2441 s
          fail fanout/func/slow_1p08V_125C_aged: 1 pins over; worst clkbuf_0_clk_ingress_regs/X 32 (at most 8)
          fail slew/func/slow_1p08V_125C_aged: 11 pins over; worst ANTENNA_275/A 1.36 ns (at most 0.9)

The fanout miss comes with the longer repeater distance: the ingress tree's
root buffer took all 32 clusters. ``u_scalar/net37855`` is a ``buf_1``
driving eight gate inputs; LVS passes, and its cause is not diagnosed. The
repeater distance gained what the path of ``engine_signoff_7`` showed: the
worst setup path moved from -0.560 ns to -0.342 ns and the slow corner from
-0.033 ns to +0.148 ns, with the same RTL; the mirrored floorplan and the
leaf names change the layout too, so the gain is not the tree's alone.

Clock split and useful skew build (``engine_route_17``, ``engine_eco_6``)
--------------------------------------------------------------------------

``make engine-final`` and ``make engine-views`` at 37e5067, from the tree on
the placement of ``engine_route_16`` (same RTL; the synthesis, floorplan and
placement stamps were unchanged). The changes, each from a miss of
``engine_signoff_9``:

* every clock net over the fanout limit of 8 is split after the tree and
  ahead of the branch balance (``split_clock_fanout`` in
  ``flow/inserted_cells.tcl``, shared with the top): the tree's repair
  printed ``clknet_0_clk_ingress_regs drove 32 loads, split into 4``;
* the ECO's second round ends its sizing with useful skew
  (``flow/useful_skew.tcl``), and a third round mends drivers again.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - tree and its repair
     - branch means 1.374, 1.462 and 2.366 ns before the balance, 2.411,
       2.385 and 2.366 ns after; -0.25 ns (TNS -2.92 ns), hold +0.10 ns
   * - global route
     - -0.55 ns, no overflow, 48 memory outputs buffered, antenna 192 to 0
   * - detailed route
     - violations by pass 39,185, 12,526, 11,949, 364, 19, 4, 4, 2, 2, 2,
       0; one antenna round with 85 diodes
   * - extraction of the routed engine
     - -0.837 ns, TNS -128.3 ns, 189 slew pins (``engine_route_16``:
       -0.828 ns)
   * - ECO first round
     - 328 drivers made stronger, 84 buffered, 1,498 nets routed again
   * - ECO second round
     - view -0.749 ns; sizing -0.209 ns (141 resized, 89 pin swaps);
       useful skew delayed 79 registers and then 3, -0.197 ns, TNS -0.6 ns;
       2 hold cells; 663 nets routed again
   * - ECO third round
     - 26 drivers made stronger, 13 buffered, 164 nets routed again; 0 slew
       pins and hold +0.041 ns after it
   * - sign-off (``engine_signoff_10``, ``-j 8 --record``)
     - setup -0.5922 ns aged (104 endpoints, TNS -14.29 ns) and -0.1237 ns
       at the slow corner (3 endpoints), both ``address_low[96]`` to
       ``function_asin_index[0]``; hold +0.067 ns; slew, fanout and
       parasitics pass

The tool's own lines of ``engine_signoff_10``::

  FAIL  parasitics   4 of 5 items passed, 383 s
          fail pending/*: nothing fails under the pending row fit_engine:parasitics: remove the row
  FAIL  electrical   25 of 27 items passed, 383 s
          fail pending/slew/*: nothing fails under the pending row fit_engine:electrical:slew/*: remove the row
          fail pending/fanout/*: nothing fails under the pending row fit_engine:electrical:fanout/*: remove the row
  FAIL  slack        54 of 56 items passed, 385 s
          fail setup/func/slow_1p08V_125C: -0.12367 ns (at least 0), u_scalar/address_low[96]$_DFFE_PN0P_/Q to u_scalar/function_asin_index[0]$_SDFF_PP1_/D; 3 of 13805 endpoints miss, by 0.1451 ns in all
          fail setup/func/slow_1p08V_125C_aged: -0.5922 ns (at least 0), u_scalar/address_low[96]$_DFFE_PN0P_/Q to u_scalar/function_asin_index[0]$_SDFF_PP1_/D; 104 of 13805 endpoints miss, by 14.29 ns in all

The three stale rows are removed. The split mended the fanout; the third
round left no slew pin. Setup is worse than in ``engine_signoff_9``
(-0.342 ns), on another path: the routed engine read as before (-0.837
against -0.828 ns), the second round's view reached -0.197 ns, and routing
the nets of the resized cells again lost 0.4 ns on the register read into
``function_asin_index``. In the scratch run ``skew_2`` on the databases of
``engine_eco_5`` the same round lost as much on the same endpoint: sizing
made ``place32362`` a ``buf_4``, legalization moved it a row, and its driver,
a ``nand4_1`` 117 um away, reached 1.12 ns of slew once routed. A likely
cause, not yet checked in the tool's source, is that the resizer times the
nets that it changes by placement estimates, not by the extraction that the
round read, so its view is optimistic on exactly those nets.

Useful skew alone does not reach the worst endpoint: the paths that
``function_asin_index`` launches into the function unit keep 0.05 ns at
most. The scratch run ``skew_4`` left the sizing out: 393 registers were
delayed, TNS fell from -65.9 ns to -23.4 ns in the view and to -20.1 ns
routed, and the worst path stayed at -0.712 ns, so sizing kept 0.12 ns of its
gain once routed. The path is 25 levels from the register read's address
through the read multiplexer and the index comparison; it is closed in the
RTL or by a sizing whose view holds after routing, not by skew.

``u_scalar/net37855`` of ``engine_signoff_9``: its SPEF holds two separate
resistor trees, one with the driver and one sink, and one with the other
seven sinks, while LVS passed. Its route in the DEF leaves the driver's
column through a Metal2 jog of 20 nm (454.10 to 454.08 um at y 11.34 um),
shorter than the wire's width; that the extraction (OpenRCX, as sign-off
runs it) drops this segment is the likely cause, read from the DEF and the
SPEF and not checked further. The net does not exist in this build, and no
net has partial parasitics in ``engine_signoff_10``.
