Top clock tree and routing
==========================

The top was taken from placement through its clock tree and global route to
detailed route, with the engines as abstracts written from the engine's
placed database (engine at 5ecd386, views without a clock tree), so every
figure below is an estimate for the engines' side. The runs used 4 threads.

Placement repair
----------------

The uncommitted removal of chained rebuffer cells in ``place_repair.tcl``
was judged on two placements of the same netlist. It found no chained
rebuffer cell, and the repair without buffering that followed it found one
violating endpoint and changed nothing::

  place_repair: removing 0 chained rebuffer cells
  final | ... | -0.011 | -136.8 | -0.0 | 1 | u_engine2/rst_n

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Setup WNS
     - TNS
     - Hold WNS
   * - ``top_place_2``
     - with the removal
     - -0.065 ns
     - -0.23 ns
     - -0.589 ns
   * - ``top_place_3``
     - without it
     - -0.065 ns
     - -0.23 ns
     - -0.589 ns

The change was dropped. Both are ideal-clock figures at the aged slow corner
(``make top-timing``).

Clock tree
----------

The first tree (``top_cts_1``, f9913bc) was built as the plan gives it, with
the tree builder's own latency balancing off: with it, the builder read the
engine view's clock tree path (76 ns on a view without a tree) and tried to
buffer the trunk (``RSZ-3006`` on ``clk_root``). At 100 um between buffers
the datapath tree along the 4.6 mm spine was 18 buffers deep (3.7 ns), at
250 um 10 (2.7 ns).

Hold repair in the stock session, with the aged and fast corners loaded,
reported -1.57 ns on a removal check into a control-clock register that a
fast-corner session alone reads at +0.08 ns. With both corners the control
clock took its slow latency up to its gate at the fast corner too, and the
repair put about 800 delay cells into the control and dispatcher paths, which
then read -5.03 ns of setup at the aged corner. Hold is now repaired in a
session for each corner:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Aged setup WNS
     - TNS
     - Aged hold WNS
   * - both corners in one session
     - -5.03 ns
     - -231.86 ns
     - 0.05 ns
   * - one corner a session (``top_cts_1``)
     - -0.62 ns
     - -56.74 ns
     - 0.12 ns

These figures come from a session with the committed SDC of the functional
mode and placement parasitics. The worst path is the read enable of
``u_rob3`` from the reorder buffer's head pointer.

The same mixing of corners also misjudged the control branch when the
branches were balanced: that session put it at 2.88 ns, and the aged corner
alone reads the control clock's mean latency at 3.89 ns against 3.00 ns for
``clk``. Balancing has since moved into the aged corner's own session
(``clock_balance.tcl``), which the routed run below predates.

Global route
------------

The first global route after the tree (``top_grt_1``, Metal2 0.35, Metal3
0.3, upper layers 0.15) had not converged after 45 minutes and was stopped.
Global route of the placed top, without the tree, located the cause: the
lower band in the middle of the spine, where the write bus, the fit buses
and the memory ports meet, ran out of horizontal tracks.

.. list-table::
   :header-rows: 1

   * - Placed top, 10 congestion iterations
     - Overflow
     - Metal3
     - Metal5
   * - adjustments 0.35 / 0.3 / 0.15, density 0.60
     - 2,351
     - 831
     - 1,312
   * - the same at density 0.35 (placer diverged, GPL-0324)
     - 1,974
     - 759
     - 1,134
   * - adjustments 0.3 / 0.1 / 0.05, density 0.60
     - 57
     - 23
     - 32

Cell padding of two sites made it worse (2,429 against 1,632 after three
iterations on the tree's database). The new adjustments were kept, and
global route now ends with its overflow (``-allow_congestion``) in the
project's own step, because the stock step stops with ``GRT-0116`` in the
incremental route after power recovery. The stock antenna repair then tried
to join a diode to the dont-touch ``clk`` net (``ODB-0373``), so the trunk is
released for the repair, which uses diodes only.

``top_grt_2`` (fff9c7a) ended with an overflow of 954 (Metal2 24, Metal3
333, Metal4 57, Metal5 386, TopMetal1 154). The router dropped the trunk's
wide rule from its own cost for 12 trunk nets (``GRT-0273``); the rule stays
on the nets for the detailed router. ``scripts/top_global_route.tcl``
reports design review item R6 from the router's tiles::

  region           layer       tiles     use %   worst %  overflow
  west port gap    TopMetal1    4720      43.7     133.3         3
  east port gap    Metal3       4720      62.9     100.0         0
  spine middle     Metal3       2360      96.3     129.4       203
  spine middle     Metal5       2360      85.4     129.4       315
  spine middle     TopMetal1    2360      62.3     275.0       138
  upper channel    Metal2        690      86.2     100.0         0
  top_global_route: overflow in west port gap (3), spine middle (712), whole spine (823)

The port gaps and the channels route. The middle of the spine does not,
and it fails the check. The check was seen to reject the placed top routed
with the earlier adjustments (``make top-grt-fault``: overflow 1,376 in the
spine middle). 936 diodes were placed at the engines' edges (492 at engine
inputs, 444 at gates that the engines drive). The antenna repair found 193
violations and added 396 diodes in five rounds, and one net still breaks the
rule after global route.

Detailed route
--------------

``top_route_1`` started from ``top_grt_2`` with 25,558 violations after the
first pass (9,226 Metal5 and 5,364 Metal3 shorts). After seven of its 64
passes and 56 minutes it still had 3,759, falling by about 4% a pass, and was
stopped. Detailed route can now be ended early (``ROUTE_ITERATIONS``), with
its violations left for sign-off to count. ``top_route_2`` ended after three
passes with 5,179 and was written to GDS with the engines empty.

The first whole sign-off run on it (``signoff_top_1``) could not read the
final netlist: each clock buffer and its output net had one name, which
Verilog does not allow. The nets now take their own names. The antenna
repair after detailed route was also left out, because its jumpers would
move trunk nets off their layers and it stopped on the dont-touch trunk.

Routed engine views
-------------------

The routed engine's own views (LEF, Liberty for each corner, GDS; engine
``6_final``, 70,339 cells) appeared during ``top_route_3``, which was stopped,
and the top was built again on them (``make top-final ROUTE_ITERATIONS=3
ENGINE_VIEW_DIR=...``, commit 6fa5ebb). Their clock tree paths run from 0.95
to 2.52 ns, so the engines count with 1.74 ns, and now the engines' branch is
the latest and the top's own branches are delayed to it::

  clock_balance: engine latency 1.73637 ns from its view; delay buffers control 6, datapath 2, engines 0, ungated 6
  clock_balance: engines   mean latency 3.178 ns over 4 pins
  clock_balance: datapath  mean latency 3.156 ns over 1665 pins

Global route (``top_grt_3``) ended with an overflow of 799, 561 of it in the
middle of the spine, and detailed route (``top_route_4``, three passes) with
5,310 violations and 44 nets over the antenna ratio. The GDS holds the
engine's GDS.

Sign-off
--------

``signoff_top_2`` is the whole run on ``top_route_4`` (92 minutes,
``SIGNOFF FAIL``). Placement, grid, static IR drop, power (22.36 mW), clocks,
constraints, macros and equivalence pass, and no signal net is open. The
bench, coverage, mutant, gate simulation and goal failures are the RTL's and
stand in ``signoff/pending`` already. The layout's failures, each listed
there too:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -2.92 ns at the aged corner (831 endpoints), hold -0.21 ns
     - the reorder buffer's fit write mux; hold into ``u_rob0`` data pins
   * - electrical
     - 692 slew misses, worst 4.21 ns on ``u_rob3`` B_ADDR
     - no repair after the tree or at global route
   * - routing
     - 4,967 router markers, mostly shorts with VDD in the spine middle
     - detailed route ended after three passes on an overflowed route
   * - antenna
     - 44 nets, ratio up to 332
     - no repair after detailed route
   * - lvs
     - 13,700 faults at the memories' edges, 72 at the engines', 40 shorts
     - two rows overlap each memory's edge, and their Metal1 rails reach
       its inner Metal1; the shorts follow the router's markers
   * - crossings
     - ``u_core_reset.stage1`` feeds ``scan_out[1]``
     - the stitch keeps a first stage inside its chain only when the port
       drives it directly, and ``rst_n`` has an input buffer
   * - structure
     - 2 constant outputs, 28 unread AXI inputs
     - RTL, not listed under ``[[allow]]``
   * - drc
     - not judged
     - one deck was killed (klayout exit -9) after 81 minutes on the top's
       GDS with the engines merged
   * - levels
     - no engine sign-off run in this build
     - the engine's GDS comes from its views folder

Timing, electrical and power rest on the engines' Liberty views and are
estimates for the engines' side. The project's own trunk check
(``make check-clock-trunk``) on this top passes the ``clk`` net and both
branch nets, and fails ``clk_root_net`` (18 Metal3 and Metal4 shapes off the
trunk layers in the spine middle) and the four nets from the pin buffers to
the engines' clock pins, which are 11.6 um of Metal2 pin access with no
trunk-layer wire. The flat clock tree, flat timing, scan shift and power
ratio scripts were not run, because they need the engine's final database in
this build.

Floorplan for the spine's routing
---------------------------------

The congestion map of ``top_grt_3`` put the overflow at the mouths of the
two channels and in the 30 um gap between ``u_rob0`` and ``u_rob1``. The
engines' port gaps take about 850 um of each engine's width, so the four
memories have exactly one place each along the spine, and the two middle
ones filled the middle of the spine but for that gap. With the memories in
the middle of the spine, pins down, the lower band carried the write bus,
the fit buses and all memory ports, and the only way between the two bands
near the AXI and test pins was the gap. The memories now stand in one row
along the south edge of the spine with their pins up, and the rest of the
spine above them is one band. The rows under the memories are cut as in the
engine, because ``cut_rows`` ran before the memories were placed and the
tapcell step's own cut kept the rows along their edges.

With one band the placer pulled the dispatcher to the middle of its write
bus (centre 1,632 um, east of ``u_rob0``), which ``check_top_floorplan.tcl``
rejects. A region did not serve: global placement counted the memories'
area inside it (``GPL-0301`` at 133%), and detailed placement then kept
every other cell out of it (``DPL-0036``). ``dispatcher_place.tcl`` shifts
the dispatcher's cells 165 um west after global placement instead::

  dispatcher_place: 1257 cells centred at 1654 um, shifted by -165 um

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow
     - Spine middle, Metal3 / Metal5 use
   * - ``top_grt_3``
     - memories in the middle of the spine, two bands
     - 799 (spine middle 561)
     - 95.8% / 82.9%
   * - ``top_grt_5``
     - memories on the south edge, one band
     - 0
     - 87.8% / 70.6%
   * - ``top_grt_7``
     - the same, with repair at global route, 40 um centre gap
     - 0
     - 86.7% / 70.0%
   * - ``top_grt_8``
     - the same, engines on whole Metal2 tracks
     - 43, all TopMetal1
     - 86.8% / 70.2%

The global router's result moves by a few dozen on TopMetal1 with small
changes: ``top_grt_6`` (the repair at global route before the wider centre
gap and 30 congestion iterations) gave 64 on Metal5 and TopMetal1 at the
centre gap, and ``top_grt_8`` 43, at the port gaps (16) and the spine
middle (5)::

  west port gap    TopMetal1    4838      44.0     133.3         5         5
  east port gap    TopMetal1    4838      45.5     166.7        11        10
  spine middle     TopMetal1    2501      43.4     150.0         5         4

``check_top_floorplan.tcl`` passes every item of the floorplan on
``top_grt_8`` except the engines' orientation: the routed engine's views
(``engine_route_4``) have their ports on the south edge, so the engines
stand FS below and N above the spine, against the plan's N and FS.

Repair after the tree and at global route
-----------------------------------------

The aged corner's session after the tree now repairs slew, capacitance and
fanout before setup. Global route repairs the same again on its own
parasitics, then setup and hold, each bounded (``SETUP_REPAIR_BOUNDS``,
``HOLD_REPAIR_BOUNDS``). With the aged and fast corners in one session the
control clock's registers read hold misses of 1.5 ns that a session of one
corner does not see (``top_grt_6`` spent its hold buffers on them), so the
control clock is left out of that hold repair. The hold misses at the
memories' write ports, which the extracted ``top_route_4`` showed at
-0.21 ns, are repaired there::

  final |       0 |      53 |            0 |    +0.0% |   0.104 |   0.000 | u_reorder_buffer/u_rob1/u_mem/A_DIN[24]

The figures that the flow prints after the tree and at global route with the
test pins free (setup -5.2 ns) are paths from ``test_mode`` and ``scan_en``;
the functional mode read -0.135 ns after the tree and -1.08 ns at global
route (``u_engine0/rst_n``).

The trunk nets get guides on Metal5 and TopMetal1 alone after global route,
one run along each net's longer side with a stub to each pin, and Metal3 is
blocked under the Metal5 run of ``clk_root_net`` until detailed route ends.
Antennas are repaired with diodes after detailed route as well, followed by
a bounded detailed route of the changed nets.

Scan stitch
-----------

A first stage was recognized only when a port drove its D pin directly, and
``rst_n`` reaches ``u_core_reset.stage1`` through its input buffer, so chain 1
ended on it in ``signoff_top_2``. The test in ``flow/common.tcl`` now follows
buffers back to the port and forward to the second stage, and ignores scan
inputs and ``scan_out`` ports, so that it reads a stitched and repaired
design as it reads the placed one. ``check_top_floorplan.tcl`` uses the same
test and now rejects the old stitch::

  FAIL chain 1 ends on the first stage u_clock_reset/u_core_reset/stage1$_DFF_P_

Detailed route
--------------

``top_route_5`` (from ``top_grt_7``) had 6,275 violations after three passes,
2,502 of them Metal2 shorts. 932 engine pins were off the top's Metal2
tracks (``DRT-0419``), because the engines stood 7.52 um from the die's edge,
which is not a whole number of 0.48 um tracks. The floorplan now puts the
west engines on the tracks, and the east ones follow, because an engine and
the channel together are 4,822 tracks wide. ``top_route_6`` had no
``DRT-0419`` but still 2,219 Metal2 shorts after two passes, and was stopped
so that the routed run would leave time for its sign-off.

Clock latency of the engines
----------------------------

``check_clock_tree.tcl`` read a flat skew of 2.855 ns in ``checks_8``, with
the top's registers between 2.66 and 3.86 ns and the engine's between 4.76
and 5.51 ns. The top's tree had been balanced on engine views written before
the engine had a tree, and ``clock_balance.tcl`` then took the engine's
latency as 0. The engines' branch was the earliest and was delayed to the top's
own branches, and the engine's insertion delay of about 2.4 ns came on top of
that. The same step read the middle of the timing view's clock tree paths
when the views had a tree, which is no mean either (1.74 ns on the routed
engine's view in ``top_grt_3``, against a mean of 2.39 ns over the routed
engine's registers in ``engine_route_4``).

The views now carry the engine's mean register latency from its clock pin
at the aged slow corner (``fit_engine.latency``, written by
``write_engine_views.tcl`` on the database that the views come from), and an
engine without a tree counts with the routed engine's 2.39 ns. On the
engine's floorplan database (``top_cts_2``) the engines' branch became the
latest and the top's own branches were delayed to it::

  clock_balance: the engine has no clock tree yet, its latency is taken as 2.39 ns
  clock_balance: engine latency 2.39 ns; delay buffers control 5, datapath 3, engines 0, ungated 8
  clock_balance: engines   mean latency 3.817 ns over 4 pins
  clock_balance: datapath  mean latency 3.808 ns over 1907 pins

The top's registers then lay between 3.67 and 4.02 ns with placement
parasitics, and the engines' clock pins at 1.42 to 1.43 ns, where
``checks_8`` had the engines' branch delayed by the missing latency.

Detailed route with padded cells
--------------------------------

``top_route_7`` (from ``top_grt_9``, no overflow) had 14,391 violations
after the first pass and 5,397 after the second, nearly all in the band of
the spine and 3,761 of them on Metal2::

  Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
  Metal Spacing     1190     35     45     37
  Short             2571    795    101    621

No engine pin was off its track. Binned in 50 x 20 um squares, the Metal2
violations followed the packing of the cells after repair (a correlation of
0.51 with the cells' area and 0.62 with their pin count). The band's cells
filled 40% of it on average, but up to 117% of a bin where the logic
gathers: the AXI slave, the control registers and the AXI port buffers at
the mouth of the upper channel (149 violations in one bin), the reorder
buffer's fit write selects at the east end of ``u_rob1`` (a21oi and nand2
cells, 88), and hold delay cells at the west end of ``u_rob0`` (271
``sg13g2_dlygate4sd3_1`` in 300 x 120 um). Global placement packed to its
target density of 0.60, and the buffers, delay cells and diodes of the later
repairs were legalized into the same places.

Every cell now has one site of padding on each side in global placement and
in every detailed placement, the project's repair sessions after the tree and
at global route included. The run was stopped and the top built again from
placement, on the engine's clock tree database (``top_cts_3``,
``top_grt_10``; ``make top-final TOPFLOW_ENGINE_DB=`` a copy of the engine's
``4_cts.odb``, with ``DETAILED_ROUTE_ARGS="-verbose 1 -drc_report_iter_step
1"`` in the environment for a report after every pass). Global route again ended with no overflow, and detailed
route converged in six passes (37.6 minutes on 4 threads). Note that the two
runs differ in more than the padding: the second has engine views with a
tree and a core 21 um wider, derived from the engine's area on that database,
so the gain is not the padding's alone.

.. list-table::
   :header-rows: 1

   * - Pass
     - ``top_route_7``
     - ``top_route_8``
   * - 1
     - 14,391
     - 13,535
   * - 2
     - 5,397
     - 3,563
   * - 3
     - stopped
     - 3,301
   * - 4
     -
     - 100
   * - 5
     -
     - 2
   * - 6
     -
     - 0

Sign-off of the routed top
--------------------------

``signoff_top_3`` is a whole run, with ``--record``, on the database of
``top_route_8`` (commit 9b090d6). The engines are represented by views of
the engine's clock tree database (engine at 616ee2b, placement parasitics),
because no routed engine exists in this build, so every timing figure on the
engines' side is an estimate, and the GDS holds the engines as empty cells.
The run took 12 minutes::

  SIGNOFF FAIL blackfish_tf (not signed off): 14 passed; failed: crossings, routing, antenna, power, ir, faults, record; open: bench, coverage, mutants, gatesim, drc, lvs, slack, electrical, levels, goals; not applicable: lock, frozen, rebuilt

Routing, antenna and crossings found nothing. They failed only because
their rows in the pending list were stale, and the rows are removed. DRC,
LVS, power, static IR drop and the levels check could not run for want of
the engine's GDS (``macro fit_engine: there is no file
build/topflow/views/fit_engine.gds``), so none of them is judged. The fault
``scan_gate_test_off`` could not be judged either, because the scan shift
check fails without the fault on an engine that is only at its floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_top_2``
     - ``signoff_top_3``
   * - setup WNS, aged slow corner
     - -2.924 ns (831 endpoints)
     - -0.694 ns (13 of 4,720 endpoints, 3.57 ns in all)
   * - hold WNS, every corner
     - -0.210 ns
     - +0.021 ns
   * - detailed route violations
     - 5,310
     - 0
   * - nets over the antenna ratio
     - 44
     - 0
   * - slew misses, aged slow corner
     - 692 (worst 4.21 ns)
     - 339 (worst 1.226 ns)
   * - DRC, LVS, power, IR drop
     - DRC killed, LVS 13,812 faults, 22.36 mW
     - not run (no engine GDS)

The worst setup path ends at the enable of the core clock gate, which sits
at the head of the datapath branch and so takes the clock at 1.15 ns, 2.29 ns
before the register that launches the enable::

  3.4465 ^ u_dispatcher/tags_held[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  8.5530 v u_clock_reset/u_core_gate/u_icg/GATE (sg13g2_slgcp_1)
  8.2962 ^ u_clock_reset/u_core_gate/u_icg/CLK (sg13g2_slgcp_1)
  -0.6942   slack (VIOLATED)

The slew misses lie on long nets driven by small cells (``res_data[37]``
1.226 ns, ``u_hit_ingress/_1968_/A`` 1.2 ns) and on the fanout of 16 at
``clkbuf_0_clk_ctrl``. The last electrical repair is the one at global
route on its own parasitics, and no repair follows detailed route.
At the end of global route the same session counted only four slew
violators (``scan_out``), so the misses come from the difference between the
global route's estimate and the extraction.

Not run on this database: DRC, LVS, power and IR drop (no engine GDS), and
every check with the routed engine's views. The engine's outline and pins in
its clock tree database equal those of its floorplan, but the top's outline
follows the engine's measured area (1,285,364 um2 on ``4_cts.odb``, core
4,688.16 x 2,343.60 um, against 4,667.04 um wide on the floorplan database),
so the top must be built again on the routed engine's views before its GDS
can be signed off.

Clock gate enable, slew, fanout and trunk guides
------------------------------------------------

The four open items of ``signoff_top_3`` were taken on together, with the
engines still represented by the views of the engine's clock tree database
(engine at 616ee2b, placement parasitics). Every figure here is therefore an
estimate on the engines' side. All runs used 3 threads
(``TOPFLOW_THREADS=3``).

Core clock gate enable
~~~~~~~~~~~~~~~~~~~~~~

The core clock gate stands at the head of the datapath branch, so it takes
the clock about 2.3 ns before the registers below it, and its enable must
arrive that much earlier than a register's data. In ``signoff_top_3`` the
enable came from ``tags_held`` through the 9-bit sum of ``tags_in_use``, its
comparison with zero and the 2.3 mm from the dispatcher at the west end to
the gate in the middle of the spine (5.11 ns). The dispatcher now compares
the count with 0 and 1 one cycle ahead, into ``held_zero`` and ``held_one``,
and ``tags_empty`` folds in only ``number_write`` and ``release_seen``, so
the enable leaves its flops through two gates. The function is unchanged.
The datapath test checks ``tags_empty`` against the count at every edge. It
passes its six runs, and it failed on a copy whose ``held_one`` compared
with 2 (``BENCH FAIL tags_empty 1 with 1 tags in use``). The bench
(``so_bench_1``) passes 14 of its 15 runs, with the latency run open as
before and 116.8 cycles a candidate.

At global route of ``tflow_30`` the dispatcher's path to the gate had
+0.277 ns, where ``top_grt_10`` had read -0.109 ns for the old one. The
gate's worst path was then ``hit_valid`` (-0.131 ns), which must reach the
gate combinationally from the west edge, because the gate has to be open at
the edge that takes a first beat. On the extraction of ``signoff_top_3``
that path had +0.066 ns, with the wire driven by two ``sg13g2_buf_16``.

Slew and fanout
~~~~~~~~~~~~~~~

The 339 slew misses of ``signoff_top_3`` lay on long wires, while repair at
global route, with a margin of 10%, had counted four. The worst,
``res_data[37]``, is driven by its output buffer (``output2702``,
``sg13g2_buf_2``) from 1.2 mm inside the core, and ``input2524``
(``sg13g2_buf_1``) at the west edge drives 620 um to
``u_hit_ingress/_1968_``. Repair at global route now works with margins of
30% on slew and 20% on capacitance, cuts wires at 1 mm and sets the Liberty
fanout limit of 8, which the SDC does not carry (two data nets drove 10 and
12 loads). A cut at 500 um (``tflow_30``) found 1,255 long wires and put in
1,555 buffers. Two of them added 0.37 ns to ``hit_valid``'s path to the
core gate, and two more 0.56 ns to the path from ``scan_in[4]`` into
``u_engine0`` (-0.536 ns, the worst of that run), so the cut is 1 mm (``tflow_31``: 172 long wires, 223 buffers,
172 cells resized).

The control clock's tree builder left all 16 leaf buffers on
``clknet_0_clk_ctrl``. After the tree, ``clock_repair.tcl`` splits every
clock net over 8 loads by x behind buffers of its own, and that net became
two of 8 in both runs.

Trunk guides
~~~~~~~~~~~~

The guides and the DEF of ``top_route_8`` showed why the router left the
trunk layers. ``clk`` had its TopMetal1 run in the gcell column 2,340.0 to
2,347.2 um, the middle of its pins, and the lower channel's VSS strap on
TopMetal1 fills 2,340.88 to 2,344.88 um of it. No 3.28 um wire fits there
with 3.28 um of spacing, so the router ran TopMetal1 in the pin's column at
2,333.90 um where it could and jogged east onto Metal4 at 2,340.96 um, in
pieces of about 100 um::

  NEW TopMetal1 ( 2333900 840 1640 ) ( * 36540 1640 )
  NEW Metal4 ( 2340960 36540 ) ( * 136500 )

The stubs of ``clk_root_net`` at the root and at the east branch buffer lay
in columns of the spine's TopMetal1 pair or of ``clk_trunk_east_net``'s run,
and a 7.2 um gcell holds one TopMetal1 trunk wire at most. The four engine
pin nets had their two pins' stacks in gcells side by side, and the router
joined them on Metal2, which the stacks allow.

``trunk_guides.tcl`` now puts each run and stub on the nearest gcell line
in which one track keeps the rule's width and spacing clear of the grid's
straps and of the trunk lines already guided, with a piece on the other
trunk layer from the pin's gcell where a stub moved. ``clk``'s run moved to
2,332.8 to 2,340.0 um. The buffer at each engine's clock pin stands 12 um
along the spine from the pin, so the two gcells meet only at a corner and
the net's guide offers the trunk layers alone between them.

Results and what is open
~~~~~~~~~~~~~~~~~~~~~~~~

``tflow_31`` went through detailed route to GDS. At global route, on the
router's parasitics, the core gate's enable had +0.122 ns from ``hit_valid``
and +0.499 ns from the dispatcher, no pin was over the slew or capacitance
limit and the control clock's root drove 2 loads. The worst setup path was
``u_engine0/scan_in[2]`` at -0.076 ns. Detailed route had 29 violations
after eight passes, and its guide and stubborn-tile passes then reached 0,
followed by one round of antenna repair.
Neither ``signoff`` nor ``make check-clock-trunk`` was run on this database
in the time available, so the extracted slack, slew and fanout, the router's
final count and the trunk layers stay unjudged.

Pin corridors in the engine abstract
------------------------------------

``signoff_top_4`` found 28 shorts and 67 wires of the top touching the
engines' own Metal2 at their port edges, with 67 Metal2 and 6 Metal3 spacing
violations in the same places. The abstract had left a strip one micron
deeper than the pins open on Metal1 to Metal5 along the whole pin row, so the
top's router ran wires in it beside the engine's wiring at the pins' inner
ends, which the abstract does not show.

The abstract now obstructs that strip too, except for each pin's own shape
and one spacing of its layer on either side, so the top reaches a pin only
straight from outside and never beside the engine's wiring. The corridors
depend on the pins alone, so an abstract of the engine's clock-tree database
serves for the routed engine. ``top_route_10`` routed on such an abstract
with no pin-access fault and without overflow, and detailed routing converged
in 14 minutes on 5 threads::

  10,498 / 2,844 / 2,202 / 212 / 19 / 18 / 1 / 1 / 0 violations, then 758 / 48 / 21 / 0 after one antenna round

The flow's own propagated-clock report at global route read -5.45 ns, from
``test_mode`` through the reset bypass into the reorder buffer's resets, which
no functional path has. The top's ECO therefore holds ``test_mode`` low.

Top ECO and sign-off on the routed engine
-----------------------------------------

The top's ECO (``top_eco_1``, the stage's commands by hand, because the
engine views' script had changed since the top's views were written and make
would have built the top again) read the routed top with the routed engine's
views. With ``test_mode`` held low the worst setup paths were still the
engines' ``scan_en`` inputs (-5.651 ns), whose arcs in the views carry the
engine's whole scan-enable tree; sign-off holds ``scan_en`` low in the
functional mode, so most of the ECO's 460 resized cells went to paths that
sign-off does not time. It added 14 hold buffers on the AXI slave's scan
inputs and routed 879 nets again to no violation.

``signoff_top_5`` on the result, against ``signoff_top_4``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff_top_4``
     - ``signoff_top_5``
   * - setup, aged slow corner
     - -0.925 ns (write_tag to read_enable[3])
     - -0.790 ns (tag_release to read_enable[3]), 15 endpoints
   * - recovery, aged slow corner
     - passed
     - -0.793 ns, 61 endpoints, control reset synchronizer to the AXI read data
   * - hold
     - -0.079 ns at one endpoint
     - passes
   * - slew pins, aged slow corner
     - 79
     - 59, worst at the engine input u_engine0/fit_data[85]
   * - LVS
     - 28 shorts and 67 wires on the engines' Metal2
     - the top's own layout matches; only the engine macro is not shown clean
   * - clocks
     - passed
     - passed

DRC did not finish there: KLayout was killed at 12.7 GB while the engine's
record run, the flat checks and CI shared the machine. Run again alone
(``signoff_top_7``, 769 s), it passes, so the spacing faults at the port edges
are gone too.
The recovery miss is new with this top's tree, which was balanced on the
engine's clock-tree views, and was not analysed further in this pass.

Top on the rebuilt engine
-------------------------

With the machine replaced, the top was first built on views of the rebuilt
engine's clock-tree database (``top_route_11``, 4 threads, 32 minutes to GDS),
to see the new flow on it early: the corner repair reached +0.006 ns after
the tree and global route +0.010 ns in the functional view, and detailed
routing converged in 14 minutes (13,116 / 3,036 / 2,714 / 175 / 2 / 2 / 0,
then one antenna round 422 / 22 / 28 / 0). A static look at that database
with placement estimates at sign-off's capacitance put the reorder buffer's
``tag_release`` to ``read_enable[3]`` at +0.108 ns and the control reset's
recovery at the AXI read data at +3.131 ns, since the control clock captures
two clock periods after the synchronizer's launch.

``make top-eco ENGINE_VIEW_DIR=build/engine_views`` then built the top again
on the routed engine's views (``top_route_12``, 8 threads, 41 minutes with the
ECO). Its outline came from the routed engine's measure (1,307,952 um2 of
cells and memories): die 4,734.72 x 2,370.06 um. The ECO (``top_eco_2``)
brought the functional setup view from -0.820 to +0.002 ns by sizing.
``signoff_top_8`` on it::

  SIGNOFF FAIL blackfish_tf (not signed off): 21 passed; failed: lvs, faults; open: bench, coverage, mutants, gatesim, slack, electrical, levels, goals

LVS and faults failed only because their pending rows had nothing left
under them. LVS passes with the engine's own run passing LVS, and the fault
``scan_gate_test_off`` is now caught, because the scan-shift check no longer
reuses an export stamp whose netlist the command's copy left out. Setup
misses by 0.333 ns at the aged slow corner, from the dispatcher's
``outstanding_held[0]`` to ``relation[4]`` (25 endpoints, 3.19 ns in all), and
passes at the slow corner (+0.112 ns); the recovery miss of ``signoff_top_5``
is gone, and hold passes (+0.092 ns, fast). 88 pins exceed the 0.9 ns slew,
the worst 1.039 ns at a reorder buffer scan input.

The flat clock check on these results (``checks_27``) failed on skew, 0.696 ns
at the aged slow corner against 0.6 ns: the top's registers lay at 3.531 to
3.883 ns and the engines' at 3.187 to 3.505 ns. The top's branches had been
balanced on placement estimates against the engines' view latency. The ECO
now balances them again on the extracted parasitics (``flow/blackfish_tf/
eco_balance.tcl``): delay cells at each branch head are swapped for smaller
ones in place until the branch is within 50 ps of the engines' register
latency. In ``top_eco_4`` that took the ungated branch from 0.593 to 0.080 ns
after the engines, the datapath from 0.519 to 0.098 ns and the control branch
from 0.666 to 0.018 ns. A swap alone did not move the arrivals behind the cell
in that session, so the delays are invalidated after each swap; the engine's
ECO balance swaps without doing so, and its two swaps on ``clk_ingress`` in
``engine_eco_3`` were judged on arrivals that may not have followed.

Both top ECOs repaired hold in the flow's functional view with ``scan_en``
free, where the scan paths into the control clock read up to -2.14 ns
(``top_eco_2``) and -1.65 ns (``top_eco_4``), with test_mode free and low
respectively. Sign-off's shift mode passes those paths, so the repair's 100
and 236 buffers there were spent on no real miss. ``top_eco_3`` stopped after
writing its filled database, because ``flow/eco.tcl`` was edited while it ran,
and ``top_eco_4`` is the same ECO from the start.

The ECO of ``top_eco_4`` cost the top its timing. Its signoff run
(``signoff_top_9``, stopped after the timing checks) read setup -0.941 ns and
recovery -2.048 ns, both behind hold cells that the ECO's hold repair had put
on shared drivers::

     0.4588    3.9302 ^ u_dispatcher/outstanding_held[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.7693    4.6994 ^ hold6951/X (sg13g2_dlygate4sd3_1)
     ...
     0.9188    7.5913 ^ hold7383/X (sg13g2_dlygate4sd3_1)

With scan_en and test_mode both low for hold (``ECO_HOLD_CASE``), the ECO's
view still read -1.389 ns of removal at the AXI slave's reset pins, which
sign-off does not see. The ECO session loads the aged and fast corners
together, and the control clock, generated at its gate, then takes a latency
that mixes them, as the flow's hold repair at the top does; sign-off times one
corner at a time. The repair put one buffer there and stopped. ``top_eco_5``
is that ECO, and ``signoff_top_10`` on it ends::

  SIGNOFF FAIL blackfish_tf (not signed off): 21 passed; failed: lvs, faults; open: bench, coverage, mutants, gatesim, slack, electrical, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_top_5``
     - ``signoff_top_8``
     - ``signoff_top_10``
   * - setup, aged slow corner
     - -0.790 ns, 15 endpoints
     - -0.333 ns, 25 endpoints
     - -0.060 ns, 3 endpoints
   * - setup, slow corner
     - -0.312 ns
     - +0.112 ns
     - +0.329 ns
   * - recovery, aged slow corner
     - -0.793 ns, 61 endpoints
     - passes
     - passes
   * - hold
     - passes
     - +0.092 ns
     - +0.092 ns
   * - slew pins, aged slow corner
     - 59
     - 88
     - 88
   * - flat clock skew, aged slow corner
     - 0.542 ns (``checks_25``)
     - 0.696 ns (``checks_27``)
     - 0.374 ns (``checks_31``)

LVS and faults failed only on their pending rows, which go. The remaining
setup miss is the reorder buffer's ``after_column[5]`` into ``read_enable[3]``,
the memory read enable that the RTL keeps as a flop beside each memory. The
flat timing check (``checks_32``) finds the engines' own setup miss and, across
the boundary, only a scan input of ``u_engine3`` at -0.073 ns in the functional
view; flat hold passes at every corner. The clock trunk check (``checks_33``)
still finds each engine's pin net on Metal2 and Metal3 for about 8 um.

``eco_balance.tcl`` repeats the sink walk of ``clock_balance.tcl`` (15 lines,
with the pins as objects rather than names) and its reader of the engine's
view latency. Sharing them changes the tree stage's inputs, and is left for
the next build of the top. It also reads the head pin's arrival twice before
its loop, which costs one timing query.

Top on the engine of the driver ECO
-----------------------------------

``top_route_13`` is the top built again from synthesis
(``make top-eco ENGINE_VIEW_DIR=build/engine_views`` at 53213c3, four
threads), because the routed engine's views of ``engine_eco_4`` are new. The
tree's balance read the engine's register latency as 2.497 ns from its
database and put the means at 4.053 ns (engines), 4.012 (ungated), 4.005
(datapath) and 4.034 (control); detailed routing ended with no violation.

Its ECO (``top_eco_6``) ran in the two rounds of ``flow/eco_drivers.tcl``.
The first read the extraction at -0.687 ns in the functional view with 15
slew pins; the balance moved the ungated, datapath and control branches from
0.604, 0.470 and 0.687 ns after the engines to within 0.09 ns; 25 drivers on
failing paths and 38 nets over 0.72 ns were listed, 26 drivers made stronger
and 19 buffered, and 160 nets routed again. The second round read -0.459 ns
and 3 slew pins, and sizing reached +0.013 ns in its view (11 resized, 6 pin
swaps). Its hold view, with two corners loaded, read -1.695 ns at the control
registers' scan inputs and the AXI read data; the repair added about 300
buffers and stopped at -1.301 ns (RSZ-0064), the mixed-corner reading of the
control clock that sign-off does not share (see above). 306 new cells, 555
nets routed again.

``signoff_top_11`` (``signoff run signoff/blackfish_tf.toml -j 4 --record``)
ends::

  SIGNOFF OPEN blackfish_tf (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack, electrical, levels, goals; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_top_10``
     - ``signoff_top_11``
   * - setup, aged slow corner
     - -0.060 ns, 3 endpoints, TNS -0.121 ns
     - -0.095 ns, 4 endpoints, TNS -0.201 ns
   * - hold
     - +0.092 ns
     - +0.091 ns
   * - slew pins, aged slow corner
     - 88
     - 3, worst 0.925 ns
   * - power, IR drop
     - 463.20 mW, 0.45%
     - 461.72 mW, 0.45%

The setup miss is again the memory read enable (``tag_release`` into
``read_enable[3]``), a flop beside the memory at the far end of the spine
whose input comes through seven wire buffers; the ECO's view had it met at
+0.013 ns before the second round's routing. The bench, coverage, mutants and
gate-level items are open on the latency run, the levels item on the engine's
own run (``engine_signoff_7``) and the goals on the sustained rate and the
unmeasured latency.

Top on the engine of ``engine_eco_6`` (``top_route_15``, ``signoff_top_14``)
------------------------------------------------------------------------------

``make top-eco ENGINE_VIEW_DIR=build/engine_views`` at 37e5067, four threads,
beside the engine's sign-off run. The clock repair now calls the shared
``split_clock_fanout`` (``clknet_0_clk_ctrl drove 16 loads, split into 2``,
as before). The ECO runs in four rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Figures
   * - drivers
     - functional view -0.394 ns (TNS -4.6 ns), 18 slew pins; 16 drivers on
       failing paths and 39 nets over 0.72 ns mended, 17 new cells, 141
       nets routed again
   * - setup, with useful skew
     - view -0.396 ns; sizing reached +0.003 ns, so useful skew found no
       register to delay; 59 nets routed again
   * - hold, fast corner alone
     - 6 endpoints, 4 hold cells, 13 nets routed again; +0.036 ns after it
   * - drivers again, all corners
     - functional view -0.033 ns (TNS -0.1 ns), 3 slew pins; one driver
       made stronger (``input2529``), 2 nets routed again

``signoff run signoff/blackfish_tf.toml -j 6 --record`` (``signoff_top_14``)
ends::

  SIGNOFF OPEN blackfish_tf (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack, electrical, levels, goals; not applicable: frozen, rebuilt, record

with setup -0.032926 ns at the aged slow corner (2 of 4,723 endpoints,
``u_reorder_buffer/lower_held[2]`` to ``side_fit[0][76]``), +0.365 ns at the
slow corner, hold +0.075 ns, 3 slew pins at 0.991 ns
(``u_reorder_buffer/_5258_/B`` and the antenna diode beside it), 458.08 mW
and 0.44% of IR drop with the engines counted, and DRC, LVS, antenna,
equivalence and faults passing. The setup miss is -0.179 ns in
``signoff_top_12``; the ECO's sizing view had it met, and routing its nets
again lost 0.036 ns. The last drivers round left the three slew pins,
whose driver it did not select. The levels item is open on the engine's own
run (``engine_signoff_10``).

Whole build from a clean checkout (full_2)
------------------------------------------

The top of ``make signoff`` on a clean clone of 4a9891e was built on the views of the
engine of the same run (``runs/engine_route.rst``), with 36 scan ports (the top's four
chains and the engines' 32), the engine pin buffers of the trunk 30 um from the engines'
clock pins instead of 12, and ``clk`` on a Metal4 pin. It took 2,789 s to its ECO and
its sign-off run 1,128 s.

.. list-table::
   :header-rows: 1

   * - Step
     - full_2 (4a9891e)
     - top_route_15 and signoff_top_14 (37e5067)
   * - routed and extracted, functional view
     - -0.882 ns
     -
   * - ECO drivers round
     - 36 drivers made stronger, 29 buffered, 218 nets routed again
     -
   * - ECO setup round
     - view -0.624 ns; sizing and useful skew +0.010 ns
     - -0.033 ns in the last view
   * - after the last round
     - -0.047 ns in the view; the drivers round found nothing to mend
     -
   * - sign-off
     - setup -0.0468 ns aged (4 of 4,740 endpoints, TNS -0.101 ns), +0.228 ns at the
       slow corner; hold +0.099 ns; 0 slew pins
     - -0.033 ns on 2 endpoints, hold +0.075 ns, 3 slew pins at 0.991 ns

The tool's own lines::

  FAIL  electrical
          fail pending/*: nothing fails under the pending row blackfish_tf:electrical: remove the row
  FAIL  record
          fail excepted_endpoints: 1244, recorded as 1242 (within 0.02)
          fail wire_length_um: 2.3642e+06, recorded as 2.2646e+06 (within 4.53e+04)
  SIGNOFF FAIL blackfish_tf (not signed off): 23 passed; failed: electrical, record; open: bench, coverage, mutants, gatesim, slack, levels, goals; not applicable: frozen, rebuilt

The engine's ``sg13g2_buf_4`` port buffers mended the three slew pins, which sat on the
``fit_tag`` wire of ``u_engine2``; the electrical row is removed. The record moved with the
32 new scan ports and their wires, and a run with ``--record`` renews it. Setup misses on
the same reorder-buffer path as before. DRC, LVS, antenna, equivalence and the planted
faults pass, and IR drop is 0.435% at 453.17 mW with the engines counted. The die is
11,217,020 um2.

The trunk check still finds 6 nets off the trunk layers (own checks, ``checks_55``). The
pin nets of the engines now leave only the climb at the engine's clock pin, which is on
Metal2: 3.78 um of Metal2 and a via stack 5.7 um above the pin, just beyond the 5 um of pin
access. ``clk`` from its Metal4 pin took 21.0 um of Metal4 and 5.3 um of Metal3, longer than
from the Metal2 pin of ``checks_47`` (5.5 um of Metal2 and 6.7 um of Metal3), so ``clk``
goes back to the first place of its row. ``clk_root_net`` had 55.4 um of Metal4. An engine
clock pin on Metal5, where the engine's own trunk runs, would take the climb out of the
top; that needs the engine built again.

Tops on the engines of full_3 and full_3b
-----------------------------------------

``full_3`` ran ``make top-eco ENGINE_VIEW_DIR=build/engine_views`` on the routed engine of
4873189, at four threads, and its sign-off run with four jobs. Both tops had the top's
``clk`` pin on the first place of its row, on Metal2, as 7acb46c had put it back; no build
had used that arrangement since ``checks_47``.

The top of ``full_3`` routed clean, and the trunk check on the routed top before the ECO
passed ``clk`` (Metal2 2.5 um, Metal3 4.3 um and Metal4 4.6 um, all within pin access, and
1,114 um of TopMetal1). The ECO's setup round then routed ``clk`` again (0 new cells, 78
nets): from the extraction after that round on, OpenRCX warned that ``clk`` does not start
from a pin (RCX-0114), and the routed top kept 10 um of Metal5 and 3.4 um of Metal4 of it,
without the TopMetal1 run. The drivers round before it had left ``clk`` whole.
The sign-off run, tool lines::

  FAIL  lvs          10 of 11 items passed
          fail opens: 1 opens: clk is in 2 pieces, the smallest with the port clk (2347.68, 0.36)
  FAIL  routing      5 of 6 items passed
          fail opens: 1 of 16417 signal nets open: clk (port clk on Metal2 at 2347.680 0.360 um does not reach clk_root/A)
  FAIL  parasitics   0 of 4 items passed
          fail slow_1p08V_125C_aged: 1 of 16373 loaded nets have no or partial parasitics (unrouted or open?): clk
  FAIL  electrical   21 of 25 items passed
          fail slew/func/slow_1p08V_125C_aged: 7 pins over; worst wire6909/A 1.207 ns (at most 0.9), ANTENNA_175/A 1.207 ns (at most 0.9)
  OPEN  slack        51 of 52 items passed
          fail setup/func/slow_1p08V_125C_aged: -0.09086 ns (at least 0), u_reorder_buffer/tag_release$_DFF_PN0_/Q to u_reorder_buffer/read_enable[3]$_DFF_PN0_/D; 1 of 4740 endpoints miss, by 0.09086 ns in all
  FAIL  record       21 of 22 items passed
          fail excepted_endpoints: 1252, recorded as 1244 (within 0.02)
  SIGNOFF FAIL blackfish_tf (not signed off): 20 passed; failed: routing, lvs, parasitics, electrical, record; open: bench, coverage, mutants, gatesim, slack, levels, goals; not applicable: frozen, rebuilt

The setup round asked for 0.1 ns and its view read +0.078 ns; the drivers round after hold
left -0.130 ns in its view, and sign-off -0.091 ns on one endpoint. The slow corner passes
at +0.357 ns and hold at +0.069 ns. DRC, antenna, equivalence, IR drop (0.434% at 451.2 mW)
and the planted faults pass. The record was not renewed, because the top is open.

``full_3b`` built the top on the engine with its clock pin on Metal5. Global route ended with
54 overflows, 51 of them on TopMetal1, in the gcells of the engine pins that lie inside the
engine, where the abstract blocks Metal5 and the pin leaves no capacity. The router took the
trunk rule off ``clk``, ``clk_root_net`` and the four engine pin nets to relieve them
(GRT-0273). The trunk guides still replaced their guides, and detailed route ended with no
violations, but the engine pin nets were routed at 0.20 um on Metal5 with 6.3 um of Metal4.
The trunk check on that routed top (before the ECO) found 5 nets: the four engine pin nets
(narrow Metal5 and Metal4) and ``clk_root_net`` (60.1 um of Metal4); ``clk`` passed. The
engine's own trunk passed (Metal5 26.9 um at double width, 2.5 um of Metal4 within pin
access). The ECO's setup round then stopped in detailed route on ``clk`` (``clk 2 pin not
visited``, ``checkConnectivity break, net clk``, then a segmentation fault), so that top has
no sign-off run.

``clk`` goes back to the second place of its row, on Metal4, where ``full_2`` routed it and
kept it through the ECO. The engine pin needs the top's global route to count it from the
engine's edge, or a shallower pin shape, before its nets keep their rule.

In the top's gcell grid of 7.2 um the Metal2 pin of the engine, 0.72 um deep, had its centre
in the gcell that holds only the engine's last 1.26 um, so global route found room there.
The Metal5 pin, 5.67 um deep, has its centre one gcell further in, where the abstract
blocks Metal5. A pin about 1.2 um deep at the engine's edge would keep its centre in the
edge gcell, and the engine's trunk would then reach it by a jog of about 4.5 um, which the
scratch runs ``pin_1`` and ``pin_2`` made within pin access. That was not built.

``full_3c`` built the top again on the same engine views with ``clk`` on its Metal4 place
(cd2c768, six threads). Global route again took the trunk rule off the engine pin nets, and
the trunk check on the routed top before the ECO found 5 nets: the four engine pin nets
and ``clk_root_net``, while ``clk`` passed with 1.2 um of Metal4 within pin access and
1,079 um of TopMetal1. The branch balance of that top left the datapath branch 2.9 ns after
the engines (the engine's mean register latency from its pin fell from 2.804 to 2.556 ns
with the Metal5 pin), and the ECO's setup round stopped on ``clk`` in detailed route as in
``full_3b``. So the crash does not come from the top's pin layer. In all three tops the
setup round is where ``clk`` broke, and that round is the one that asks for 0.1 ns of margin
since this stop; ``full_2``, whose setup round asked for none, kept ``clk``. That the margin
is the cause is not shown. The engine's clock pin is
back on Metal2 on main (6679c13), where ``full_2`` built the top through its ECO, and the
Metal5 pin stays on the branch ``pin`` until the top's global route and its ECO handle it.
