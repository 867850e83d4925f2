Blackfish-TF plan
=================

Blackfish-TF fits circles and helix lines to track candidates from the road
finder of a drift-chamber trigger ASIC. It is built in IHP SG13G2 at 140 MHz
for long-life grade, so every slow-corner cell delay carries a 4% aging derate
on top of on-chip variation. The block has two levels. The fit engine
(``fit_engine``) is a hardened partition that is placed four times
(``u_engine0`` to ``u_engine3``). The top (``blackfish_tf``) holds the
dispatcher, the reorder buffer, the control registers and the clock root.
Ports, registers and results are specified in the Interface document, and the
engine's number formats, algorithm and cycle schedule in the Engine arithmetic
document.

Data flow
---------

A candidate enters on the west edge as up to 24 beats of 112 bits.
``hit_ingress`` registers each beat and holds a beat without the end flag
until the next beat shows whether the candidate has ended. On the first beat
of a candidate the ``dispatcher`` picks an engine, allocates the next reorder
tag, and writes the candidate number into the reorder buffer. Every beat then
goes out on one shared write bus with a write strobe for the chosen engine.
The engine stores the candidate in its hit memories, fits it, and returns a
96-bit fit with its tag as a one-cycle ``fit_valid`` pulse. The top catches
the pulse in a holding register for that engine, and the dispatcher's counter
for the engine falls by one. ``reorder_buffer`` writes the fit at the tag's
address and releases results in arrival order to ``result_egress`` on the
east edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``hit_ingress``
     - west input register, ``hit_ready``, candidate close on a change of number
   * - top
     - ``dispatcher``
     - engine choice, tag allocation, outstanding counters, write bus
   * - top
     - ``reorder_buffer``
     - four SRAM wrappers, fit holding registers and write arbiter, valid bits, in-order read
   * - top
     - ``result_egress``
     - east output buffer of two entries
   * - top
     - ``axi_lite_slave``, ``control_regs``
     - AXI4-Lite port and registers on the control clock
   * - top
     - ``clock_reset``
     - control-clock gate, top datapath gate, reset synchronizers
   * - engine
     - ``engine_ingress``
     - port registers, slot ring addressing, candidate queue
   * - engine
     - ``hit_store``
     - three SRAM wrappers and their read port
   * - engine
     - ``mult_pool``
     - ``POOL_WIDTH`` pipelined 16x16 multipliers and their operand issue
   * - engine
     - ``moment_accumulator``, ``covariance``, ``power_iteration``
     - moment pass, scaled covariance, adjugate power iteration
   * - engine
     - ``residual_unit``, ``circle_params``, ``line_fit``
     - residual passes and hit drop, curvature, phi0 and d0, line fit
   * - engine
     - ``engine_sequencer``, ``result_formatter``
     - phase control, result packing and fit pulse

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_2p``, ``clock_gate`` and ``reset_sync``.

Cycle budget
------------

Four engines share the candidate stream, so an engine must finish a 24-hit
candidate with one refit within 4 x 90 = 360 cycles for the block to sustain
one candidate every 90 cycles. The latency budget of 560 cycles, from a
candidate's last hit in to its result out with two refits and no contention,
is split into at most 14 cycles of top overhead and at most 546 cycles in the
engine. The engine's phases and their cycle counts are tabled in the Engine
arithmetic document, section Schedule.

Memories
--------

Every memory is the kit's two-port RM_IHPSG13_2P_256x32_c2_bm_bist
(702.83 x 136.97 um). Port A writes and port B reads. Clock to read data is
about 5.6 ns at the aged slow corner, so ``sram_2p`` captures port B in a flop
beside the macro with no logic ahead of it, and a read returns its data two
cycles after the request. BIST inputs are tied inactive and A_DLY and B_DLY
are tied to 1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - engine ``u_coord_xy``, ``u_coord_z``, ``u_weight``
     - {y, x}, {layer, z}, {z weight, r-phi weight} of ten slots of 24 hits at slot*24 + hit
   * - top ``u_rob0``, ``u_rob1``, ``u_rob2``
     - fit bits 31:0, 63:32 and 95:64 at the tag's address
   * - top ``u_rob3``
     - the candidate number at the tag's address

The candidate number has its own SRAM, so the number written at a first beat
and a fit drained from a holding register never compete for one write port.
The holding registers are drained one a cycle in round-robin order. An engine
never pulses ``fit_valid`` twice within five cycles, so its holding register
is always empty again before the engine's next pulse.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - port
     - 7.142 ns (func), 40 ns (shift)
   * - ``clk_ctrl``
     - ``clk`` through the control-clock gate, enabled by ``axi_aclken``
     - 14.284 ns, rising on alternate ``clk`` edges

Both clocks come from one source, so every crossing between them is
synchronous and timed. The control-clock gate is enabled by ``axi_aclken``
only in a cycle after one in which it was not enabled, so ``clk_ctrl`` stays
at or below 70 MHz whatever ``axi_aclken`` does. The top datapath is gated at
the root, and each engine gates its own ingress and fit branches at its clock
pin. An engine's port registers sit on an ungated leaf ahead of its gates, so
a write strobe that arrives while the engine is idle is always captured and
opens the gates for the slot write one cycle later.

Both resets are sampled on ``clk`` by two-stage synchronizers on the ungated
clock, so every register that changes on a reset changes on a timed edge.
``test_mode`` opens every clock gate and bypasses the synchronizers.

A register cleared asynchronously by one reset never feeds a register of the
other domain. The registers that carry one domain's values into the other
take their reset values synchronously from the synchronized reset instead:
the engine enables in the dispatcher and the configuration sent to the
engines from the control reset, and the copies of the core's status and
counters that the control port reads from the core reset. The crossing is
then an ordinary data path that every timing step already checks. Timing the
preset and clear arcs instead would need them enabled in every step of the
flow, and the engine choice behind the enables already takes the whole
cycle. The status copies run on ``clk`` because the datapath clock may stop
during a core reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and ``clk`` runs at 40 ns. Each engine has eight scan
chains and the top four of its own, each of at most 1,000 flops. The plan's
four chains an engine were set for its estimate of 18,000 cells; the engine
holds about 6,800 flops, so four chains would each hold about 1,700, and the
limit of 1,000 flops a chain is kept by doubling the engine's chains. The
top's scan ports are its own four chains and the engines' 32, in that order.

Port budgets
------------

Every input is driven by sg13g2_buf_4, every output loads 10 fF, and delays
count from the mean clock arrival at the port registers. Setup uncertainty
is 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``hit_*``
     - ``clk``
     - 2.7 ns in and out
     - 4.24 ns
   * - ``res_*``
     - ``clk``
     - 3.6 ns in and out
     - 3.34 ns
   * - ``axi_aclken``
     - ``clk``
     - 3.6 ns in
     - 3.34 ns to the gate's enable
   * - other ``axi_*``
     - ``clk_ctrl``
     - 5.7 ns in and out
     - 8.38 ns
   * - scan and test ports
     - ``clk``
     - 50% of the period in both modes
     - 3.37 ns (func), 19.8 ns (shift)

The engine's own budgets give 65% of the period (4.64 ns) to the top's wires
between the engine pins and the top's registers. That leaves 2.30 ns inside
the engine for the flop at each pin. Flat timing across both levels decides.

The top times each engine by Liberty views written from the routed engine,
one corner in each OpenROAD session, because with several corners loaded the
fast view takes the slow corner's clock-to-output. The views describe the
functional mode: ``test_mode`` is held at 0, so ``rst_n`` reaches only the
first stage of the reset synchronizer and not, through the bypass, the reset
pin of every flop. ``scan_en`` is left free, so the scan ports keep their
arcs, and the top's shift mode times them against the core period, which is
stricter than the shift period. The views are written from the engine's
constraints without ``set_driving_cell``, which the model would otherwise
add to every input arc, the clock's included.

Floorplan
---------

The top is a 2:1 rectangle. Its core follows from the flat area at 52%
utilization, where the flat area counts standard cells and SRAMs of the top
and of each engine (not the engines' outlines). The engine's core follows
from its own area at 54%, and its width from the top's:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Estimate
   * - flat area A
     - top cells and SRAMs plus four engines' cells and SRAMs
     - 0.59 + 4 x 0.61 = 3.03 mm2
   * - top core W x H
     - W = 2H, W x H = A / 0.52
     - 3,415 x 1,707 um
   * - engine width
     - (W - 40 um) / 2
     - 1,687 um
   * - engine height
     - engine area / 0.54 / width
     - 670 um
   * - spine height
     - H - 2 x engine height
     - 367 um

These estimates are replaced at RTL freeze by the synthesized and
scan-inserted areas.

The RTL is not frozen, because the engine still misses its cycle budget and
its clock. On the routed engine of ``engine_eco_3`` (1,019,152 um2 of cells
with its tree, repair and hold buffers, and 288,800 um2 of memories, as the
top's outline step measures them) and the synthesized top of ``top_route_12``
(187,152 um2 of cells, 385,067 um2 of memories) the rules give the following
outlines. The top of ``top_route_12`` is built on its outline, the engine not
yet:

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Die
     - die_area_um2
   * - ``blackfish_tf``
     - 4,725.12 x 2,362.50 um at 52.0% flat
     - 4,734.72 x 2,370.06 um
     - 11,221,570
   * - ``fit_engine``
     - 2,342.40 x 1,035.72 um at 53.9%
     - 2,350.40 x 1,043.28 um
     - 2,452,125

The engine's core is (W - 40 um) / 2 wide. With engines 1,043.28 um high the
spine is 275.94 um, which holds the 273.94 um that the two bands beside the
reorder memories need.

The top of ``top_route_13`` measured the engine of ``engine_eco_4`` at
1,308,562 um2 (cells and memories) and its own synthesized cells at 187,152
um2 with 385,067 um2 of memories, and the same rules gave it a core of
4,726.08 x 2,362.50 um at 52.0% flat and a die of 4,735.68 x 2,370.06 um
(11,223,846 um2), on which it is built.

The engines sit in two rows of two. ``u_engine0`` (south-west) and
``u_engine1`` (south-east) are in orientation N, ``u_engine2`` (north-west)
and ``u_engine3`` (north-east) in FS, so that every engine's port edge faces
the horizontal spine between the rows. The vertical channels between the
engines of each row are plain routing channels of 40 um. The spine holds all
of the top's logic: the hit ingress and dispatcher at its west end, the result
egress at its east end, and the reorder buffer, control registers, clock gates
and clock root in its middle. The four reorder SRAMs stand in one row along
the south edge of the spine with their pins facing north, placed so that none
lies against an engine's port gap. Above them the spine is one band of logic
and routing, which carries the write bus, the fit buses and the memories'
ports. The port gaps take about 850 um of each engine's width, so the
memories cannot move along the spine, and the two middle ones leave only a
40 um gap between them at the mouths of the channels. With the memories in
the middle of the spine and a band on each side, that gap was the only way
between the bands, and global route overflowed there (561 in ``top_grt_3``,
none in ``top_grt_7``). The dispatcher is held west of ``u_rob0`` after
global placement, because the placer pulls it toward the middle of its write
bus. AXI
pins enter at the north mouth of the upper channel, and the clock, resets and
scan pins at the south mouth of the lower one. The channels have no rows, so
each input there except ``clk`` gets a buffer and an antenna diode on the
rows nearest to its pin (the bottom of the gap between the middle memories
for the lower channel, the spine's north edge for the upper one). They stay
fixed, and repair leaves them and the port's net alone until the hold repair
at global route, so the port's driving cell drives one straight run up the
channel and no cell or diode draws the net further into the crowded gap.

The top has standard-cell rows only in the spine. Rows are cut in the
channels, under the memories and in the strips between the die's edge and
the engines, where no TopMetal1 strap would reach their rails. Every cell is
placed with one site of padding on each side, because the logic gathers at
the channel mouths and the memories' ends. Without it, repair packed those
places to over 100% of their area, and most of the violations left after two
passes of detailed route lay there (``top_route_7``). With it, the top routed clean in six passes
(``top_route_8``).

Inside the engine, the port edge is its north edge, so that the engines
below the spine stand in N and those above it in FS. The two coordinate SRAMs
stand along the port edge, flush with its ends, in R0 with their pins facing
inward (south). The port pins and the clock
gates sit in the gap between them, about 1,687 - 2 x 702.83 = 281 um less the
halos. The weight SRAM stands centred on the far (south) edge in MX with its pins
facing inward, and the multiplier pool sits in the middle of the band between the
SRAM pin rows.

Layers, power and clock tree
----------------------------

The engine routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
Metal5 horizontal straps (which also cross the SRAMs' Metal4 supply pins) and
TopMetal1 vertical straps, and its supply pins are its TopMetal1 straps. The
top routes signals up to TopMetal1 and adds a TopMetal2 grid, joined to the
engines' TopMetal1 pins by connections alone, with TopMetal1 and Metal5 straps
in the spine. The top is fed at the ends of its TopMetal2 straps on the west
and east edges. The drops of the two levels add, so the static IR-drop limit
of 3% per rail is shared as 1.8% inside the engine and 1.2% at the top.

The clock root is in the middle of the spine. The trunk from the ``clk`` pin
through the root buffers to each engine's clock pin, and inside the engine
from that pin to its clock gates, runs on Metal5 (horizontal) and TopMetal1
(vertical) at double width and double spacing, and only the pin access of
each trunk net leaves those layers. Engine trunks stay on Metal5. Skew must
stay within 0.6 ns and insertion delay within 5.1 ns over every register of
both levels, measured flat.

At the top, the ``clk`` pin feeds one root buffer beside the two clock gates
between the middle memories. The lower channel has no rows, so the port's
driving cell drives the whole wire up the channel to the root, about 1.1 mm
on TopMetal1, and an antenna diode placed with the root beside it keeps the
antenna repair from adding one wherever the spine has room and lengthening
that wire: the pin and the root's input must stay under the clock
transition limit of 0.5 ns. The root drives a branch buffer in the middle of
the spine for each pair of engines that share a port gap, each of which
drives a buffer 30 um (four gcells) along the spine from one engine's clock
pin, and a local root for the top's own registers. The buffer stands aside so
that only the climb from the engine's pin leaves the trunk layers. The local root drives the datapath gate, the control-clock
gate and the root of the ungated registers' tree, and the tree builder works
only below these three. The trunk nets carry the double-width rule, and
global route keeps every clock net that drives no register on Metal5 and
TopMetal1. Each run and stub of a trunk guide lies on the nearest line of
gcells in which one track keeps the rule's width and spacing clear of the
grid's straps and of the trunk nets already guided, because a 7.2 um gcell
holds one TopMetal1 trunk wire at most.

The four branches (engines, ungated, datapath, control) are balanced by
delay cells at their heads. The engines' branch is delayed until its mean
register latency is within 0.06 ns of the latest branch. Each of the top's
branches is delayed while its mean lies more than 0.2 ns before the engines'
registers, each cell sized for the gap to 0.06 ns before them, and a cell
that takes it past the engines is made smaller or taken out. The engines'
results reach the reorder buffer's registers through one multiplexer; these
are the top's tightest hold paths at the fast corner, and a top branch later
than the engines takes them under the global route's hold margin of 0.1 ns.
The dispatcher's paths into the engines have room to spare: 0.34 ns of hold
at the fast corner in run ``signoff_top_full_6``. The engines count with the mean register
latency of their own tree at the aged slow corner, measured from the engine's
clock pin on the database that its views come from. The clock tree paths of
the engine's timing view give only its shortest and longest branch, and
their middle is no mean: it was 1.74 ns on the routed engine's view in run
``top_grt_3``, while the routed engine's own mean register latency was
2.39 ns in run ``engine_route_4`` (commit 1b7c099). Views taken before the
engine has a tree count with that figure of 2.39 ns.
Balancing and setup repair run with the aged slow corner alone, and hold is
repaired with each other corner alone, because with several corners in one
session the control clock takes another corner's latency up to its gate.
Buffers alone serve on the trunk, so that the trunk check can follow it.

Inside the engine, the ``clk`` pin, the two clock gates and one root buffer
for the ungated port registers sit side by side in the row next to the port
edge at the middle of the port gap, so the engine trunk is a single Metal5 run of about 30 um with
a via stack at each of its four pins. The tree builder makes a separate tree
below each gate and below that buffer. It balances every tree within itself
but not the trees against each other, so the flow buffers each tree's root and
then puts delay cells between the root driver and that buffer on every earlier
branch until the mean latencies agree within 50 ps. In run ``engine_route_4``
the branch means at the aged slow corner went from 1.70, 1.37 and 2.57 ns
(ungated, ingress, fit) to 2.57, 2.60 and 2.57 ns.

After the tree, and ahead of the balance, every clock net above the Liberty
fanout limit of 8 is split by x into groups of at most 8 loads, each behind a
buffer at the group's centre, at both levels. With a repeater every 200 um
the engine's ingress tree had put all 32 of its clusters on its root buffer
(``engine_signoff_9``).

The post-route ECO of each level ends its setup repair with useful skew. A
register whose data input still fails setup gets a delay cell on its own
clock pin, as long as the paths that it launches keep 30 ps of setup slack,
its hold slack at the data and scan inputs (read with the test ports free)
keeps the useful-skew step's hold margin of 50 ps, and its clock arrives no more than
0.05 ns after the latest register of its level. The allowance was 0.15 ns
until ``full_4``, where the flat skew read 0.616 ns against 0.6 ns
(``checks_69``): the latest register of the flat design was an engine
register that the step had delayed 0.087 ns past the engine's latest arrival.
The ECO's hold repair asks for 80 ps (50 ps until ``full_4``, whose engine
kept +20 ps at sign-off and -4 ps in flat timing, at a memory's write
data). The engine's
worst path after its ECO in ``engine_signoff_9`` ended at a register clocked
0.36 ns before the register that launched it. In ``engine_eco_6`` the step delayed 82
registers and the flat skew came to 0.519 ns (``checks_48``); the worst path
of ``engine_signoff_10`` ends at a register whose own paths leave no room to
delay it.

At the top, the ECO's driver step also raises every buffer of each failing
setup path one strength, all at once, up to three rounds: sizing one cell at a
time left a chain of 20 repeaters across 2.1 mm of the reorder buffer's side
path at -0.116 ns in ``signoff_top_full_9``, which read +0.454 ns with all of
them at ``buf_4`` on the same extraction. Every hold repair of the top (after
the tree, at global route and in the ECO) keeps off the nets from the clock
gates' enables back to ports and register outputs. A gate sits at the head of
its branch, so its enable's setup check has the least room of the top while
its hold check is met by that same clock offset; a hold cell put on such a net
for another of its loads is paid in full on the gate's setup (``hit_valid``
into the datapath gate at -0.509 ns in ``signoff_top_full_9``).

Both levels put an antenna diode (``sg13g2_antennanp``) beside each input of a
hardened block and beside each gate that a block drives, before global
routing: in the engine at its memories, at the top at the engines (their
clock pins aside, whose trunk buffers stand beside them) and at the reorder
buffer's memories. The flow's own antenna check and repair see neither the
metal and gates inside a block (a memory's own wire from its pin to its gates
takes up to 41% of the limit) nor that the kit's rule counts a driver or
diode only from the metal that joins it to the gate. The router joins a
diode beside a pin by whatever way it finds, often through a Metal3 jog, so
a diode outside a block does not protect the block's gates from the Metal2
that reaches its pin. The engine therefore also has a diode inside its edge
under each of its input pins (its clock pin aside), with the diode's input
under the pin's Metal2 track, so that the pin's own Metal2 runs straight down
to it. These diodes, and a check that every block input and every gate that a
block drives still has a diode on its net, come in each level's post-route
ECO after its hold repair, followed only by a round that mends drivers over
the slew limit. The strict antenna check (``make
check-antennas-strict``) reads each level's GDS with the kit's rule as
stated.

The post-route ECO never routes the clock trunk again. Its detailed route, in
search and repair around markers near the top's clock root, ripped ``clk`` up
and could not join it again under the trunk rule, which left ``clk`` open or
stopped the router (``full_3`` to ``full_3e``). For the router's sessions
each trunk net that kept its wire is taken out of the router's netlist: its
wire is detached, its cells' pins are disconnected, its port stays, and every
shape of the wire stands as an obstruction. Afterwards the pins are connected
again and the wire attached, and the ECO stops if the wire is not the one
held. A trunk net whose pins or cells the ECO changed has lost its wire by
then; it is routed again as any other net, and the ECO names it.

Long-life technology setup
--------------------------

A script builds the long-life setup from the installed kit at build time. It
writes the aged slow corner ``slow_1p08V_125C_aged``, in which every
standard-cell and SRAM delay table of slow_1p08V_125C is multiplied by 1.04.
The SDC sets the transition limits of 0.9 ns on data nets and 0.5 ns on clock
nets, and the flow defines the clock-trunk rule at double width and double
spacing. Timing uses four corners, each with 5% OCV on cells and nets:

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks
   * - ``slow_1p08V_125C_aged``
     - setup and hold
   * - ``slow_1p08V_125C``
     - hold without aging
   * - ``typ_1p20V_25C``
     - setup and hold, clock slew
   * - ``fast_1p32V_m40C``
     - hold

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (est.)
     - SRAMs
     - Area (est.)
   * - ``fit_engine``
     - 18,000
     - 3
     - 0.32 mm2 cells, 0.29 mm2 SRAM
   * - ``blackfish_tf``
     - 11,000 own
     - 4
     - 0.20 mm2 cells, 0.39 mm2 SRAM

Cells are counted without the synthesis buffers. ``POOL_WIDTH`` (4 to 6) is
set after the first synthesis to bring the engine nearest 18,000 cells while
keeping the 360-cycle engine time.

The first full synthesis corrects these estimates. The engine came to 63,874
cells without buffers (run ``engine_place_3``), most of them in the scalar
unit's register file and read ports, and the top to 7,811 cells of its own
(run ``top_place_1``). The engine's 5,885 flops do not fit four scan chains
of 1,000. Only ``POOL_WIDTH`` 4 has been built, because the stream patterns
and scalar instructions use exactly four lanes.
