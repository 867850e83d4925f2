The top's hold repair at global route, and the full_9 and full_10 tops
======================================================================

Question
--------

The top of ``full_6`` (3192007, with the reset-crossing change 5124184)
missed setup by 0.718 ns on ``axi_aclken`` into the control-clock gate and
had 39 pins over the slew limit; the same engine views under the RTL before
the change (``full_6_old``, f846d14) had neither. Its hold repair at global
route found 459 endpoints under the 0.1 ns margin against 62 on
``full_6_old``, and needed 439 buffers.

Method
------

``grt_probe_1``: ``flow/blackfish_tf/global_route.tcl`` of 4d30d07 was run on
each build's own ``4_cts.odb`` in the flow's environment up to its hold
repair, and in its place ``report_checks -path_delay min -slack_max 0.1``
listed every endpoint under the margin, with the same false paths on the
control clock and the same case analysis as the repair. The same replay ran
later on ``full_9``. Besides it: the clock balance's own log lines of each
build, the ECO's ``eco_balance`` lines, each routed net's guide box against
its pins' box (``route.guide`` of ``5_1_grt``), cell counts by module in
100 um bins of the placements, and ``report_checks`` of single paths in
sessions of one corner.

Endpoints under the margin
--------------------------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``full_6_old``
     - ``full_6``
     - ``full_9``
   * - the reorder buffer's captures of the engines' results (``hold_fit``, ``hold_tag``)
     - 0
     - 319
     - 0
   * - the counter copies, data and scan inputs
     - (none in the RTL)
     - 83
     - 94
   * - reorder memories' data and address pins
     - 44
     - 39
     - 38
   * - configuration registers' scan inputs
     - 12
     - 11
     - 11
   * - other (hit ingress, synchronizers' first stages)
     - 6
     - 7
     - 7
   * - all
     - 62
     - 459
     - 150

(The message of commit 37bc8a6 gives 98 for the copies on ``full_6``; the
list holds 83.)

Cause
-----

``clock_balance.tcl`` delayed each branch by whole cells until its mean
latency was within 0.06 ns of the branch that was latest before, and the
last cell could take it past. The copies put 100 more registers on the
ungated branch (128 against 28), and in ``full_6`` the datapath branch ended
0.028 ns after the engines' registers (4.662 against 4.634 ns, aged slow
corner, placement estimate) where ``full_6_old`` had it 0.053 ns before them
(4.581 ns). The engines' results reach ``hold_fit`` through one multiplexer,
and at the fast corner those captures read 0.009 ns and up at global route
in ``full_6``, against 0.1 ns and more in ``full_6_old``.

The 347 hold buffers of the reorder buffer went into the middle of the band,
by the root (placement bins x 2,000 to 3,000 um, y 1,000 to 1,500 um). The
band's middle was fuller than in ``full_6_old`` already: the copies and
their reset gating sit there (178 cells), and 40 cells of the control port
were placed in the gap between the two middle memories, where
``full_6_old`` had none. Global route then took 75 nets more than 300 um
beyond their pins' box, up to 0.9 mm: among them ``clk_ctrl`` (1.63 mm
routed for a net of 112 um, west along Metal5 and back, which gave the
control-clock gate's output its 1.619 ns slew), the scan inputs and their
wire buffers' nets, and the control port's read data. ``full_6_old`` had 11
such nets.

Once extracted, the control branch read 2.716 ns late against the engines
(0.829 ns in ``full_6_old``), and the ECO's balance swapped its head cells
down by 2.46 ns (0.68 ns), which moved the control-clock gate's clock that
much earlier. The port budget of ``axi_aclken`` counts from the registers'
mean arrival, so the gate's enable lost the same time: -0.718 ns. The
datapath branch read 0.920 ns late (0.513 ns) and its gate's clock moved
0.83 ns (0.55 ns), and ``hit_valid`` into that gate read -0.388 ns.

Trials
------

``full_8`` (clone of 4d30d07 with the balance change below, the buffer cap
at 2%, and a soft placement blockage over the middle memories' gap): global
placement left 24 control-port cells in the gap all the same, so the
blockage was dropped. The datapath branch was balanced 0.174 ns before the
engines; global route found 155 endpoints under the margin, none of them a
``hold_fit`` capture, inserted 155 buffers, and no guide ran more than
300 um beyond its pins' box. Detailed route was stopped once ``full_9``,
started from a commit, had passed it.

``full_9`` (37bc8a6, clean clone, engine views of ``full_6``): datapath
0.182 ns, ungated 0.122 ns and control 0.089 ns before the engines at the
balance; 150 endpoints and 134 buffers at global route; two guides 302 and
304 um beyond their pins' box; detailed route in 13 minutes; 9 slew
violations before the ECO (130 in ``full_6``), none after it. The ECO's
balance took the branches from 0.863 (ungated), 0.699 (datapath) and
0.876 ns (control) late to 0.020, 0.012 and 0.109 ns. Sign-off
(``signoff_top_full_9``): the ``axi_aclken`` miss and every slew pin were
gone (electrical failed only on its pending row, with nothing under it);
setup missed by 0.509 ns at the aged slow corner and 0.238 ns at the slow
corner on ``hit_valid`` into the datapath gate, and by 0.116 ns on the
reorder buffer's side path from ``lower_held[2]`` to ``side_fit[0][78]``.
The reset-crossing check passed (``rxcheck_6``); flat timing read -0.685 ns
(aged) with the scan inputs into the engines' scan data inputs at
-0.405 ns.

On ``full_9`` the ``hit_valid`` path carried two hold cells: a ``buf_1``
from the tree's repair and a ``dlygate4sd3_1`` (0.65 ns) that the ECO's hold
repair, in its session of the fast corner alone, put on the port net for a
hit-ingress register. The side path runs 2.1 mm from the engines' west port
gap to the east memory through 20 buffers, mostly ``buf_2`` repeaters; with
all of them at ``buf_4`` the same extraction read +0.454 ns, at ``buf_8``
+1.737 ns.

Mends
-----

- 37bc8a6, ``flow/blackfish_tf/clock_balance.tcl``: a top branch is delayed
  while its mean lies more than 0.2 ns before the engines' registers, with
  cells sized for 0.06 ns before them, and a cell that takes it past the
  engines is made smaller or taken out. ``HOLD_REPAIR_BOUNDS`` is back at the
  flow's 2%.
- b7411bf, ``flow/gate_enables.tcl``: the nets from each clock gate's enable
  back to ports and register outputs (36 nets) are held during the tree's,
  the global route's and the top's ECO hold repairs. ``ECO_PATH_BUFFERS``:
  the top's ECO driver step raises every buffer of each failing setup path
  one strength at once, up to three rounds.

Result
------

``full_10`` (b7411bf, clean clone, the same engine views): the balance
ended as on ``full_9``; the tree's and the global route's hold repairs held
35 and 37 nets of the gates' enables; global route found 151 endpoints under
the margin and inserted 64 buffers, leaving ``ctrl_enable_last``'s data
input at -0.039 ns in its view of both corners, on a held net (RSZ-0064);
one guide ran 302 um beyond its pins' box. The ECO stepped up 441 buffers
of paths failing in its view in one round, put 23 hold buffers in (its
worst endpoint again ``ctrl_enable_last``, +0.066 ns, below the 0.08 ns
margin on a held net), and left no slew violation.

Sign-off (``signoff_top_full_10``): SIGNOFF FAIL with 23 passed, slack and
electrical failing only on the three pending rows of ``full_6`` with nothing
under them. With those rows removed, ``signoff_top_full_10b``
(``--only slack,electrical``) passes both. Setup +0.0704 ns at the aged slow
corner (``scan_in[24]`` into ``u_engine2/scan_in[4]``) and +0.267 ns at the
slow corner; ``hit_valid`` into the datapath gate +0.415 ns, ``axi_aclken``
into the control-clock gate +1.022 ns, ``side_fit[0][78]`` +0.221 ns; hold
+0.0955 ns at the fast corner (``ctrl_enable_last``: +0.109 ns there, +0.293 ns at the
aged slow corner); no pin over its slew limit, the nearest a memory address pin
at 0.456 ns against its own 0.595 ns. Open as before: the bench's and the
netlists' latency runs, coverage, mutants, levels and goals.

Own checks (``checks_full_10``): reset crossings pass (``rxcheck_7``), scan
shift, clock tree (skew 0.478 ns, insertion 4.710 ns), top floorplan and
idle power (3.4%) pass; the clock trunk fails on its 6 misses as before; flat timing fails at
-0.440 ns (aged), all of it on the scan inputs into the engines' scan data
inputs in func, as ``full_6`` (-0.509 ns) and ``full_5c`` (-0.170 ns) did.

Tool lines
----------

Global route's hold repair (``5_1_grt.log``) and the balance after the tree
(``4_2_setup_slow_1p08V_125C_aged.log``):

.. code-block:: text

   full_6_old
   [INFO RSZ-0046] Found 62 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   clock_balance: engines   mean latency 4.634 ns over 4 pins
   clock_balance: ungated   mean latency 4.622 ns over 28 pins
   clock_balance: datapath  mean latency 4.581 ns over 1911 pins
   clock_balance: control   mean latency 4.603 ns over 96 pins
   full_6
   [INFO RSZ-0046] Found 459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 439 hold buffers.
   clock_balance: engines   mean latency 4.634 ns over 4 pins
   clock_balance: ungated   mean latency 4.601 ns over 128 pins
   clock_balance: datapath  mean latency 4.662 ns over 1907 pins
   clock_balance: control   mean latency 4.627 ns over 96 pins
   full_10
   gate_enables: 37 nets to the clock gates' enables held from hold repair
   [INFO RSZ-0046] Found 151 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 64 hold buffers.
   clock_balance: engines   mean latency 4.634 ns over 4 pins
   clock_balance: ungated   mean latency 4.512 ns over 128 pins
   clock_balance: datapath  mean latency 4.452 ns over 1907 pins
   clock_balance: control   mean latency 4.545 ns over 96 pins

The ECO of ``full_6`` (``6_0_drivers.log``) and of ``full_10``:

.. code-block:: text

   full_6
   eco_balance: control  96 pins, 2.716 ns after the engines, ...
   full_10
   eco: path buffers, round 1: 441 stepped up
   eco: path buffers, round 2: 0 stepped up

Sign-off of ``full_10`` and the rerun of two checks without the stale rows:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 648 s
           fail pending/slew/*: nothing fails under the pending row blackfish_tf:electrical:slew/*: remove the row
   FAIL  slack        52 of 54 items passed, 652 s
   SIGNOFF FAIL blackfish_tf (not signed off): 23 passed; failed: slack, electrical; open: bench, coverage, mutants, gatesim, levels, goals; ...
   signoff_top_full_10b
   PASS  slack        52 of 52 items passed, 53 s
   PASS  electrical   25 of 25 items passed, 53 s
