Own sign-off scripts on the placed, clock-tree and routed databases
===================================================================

The project's own scripts were run for the first time on the full design's
databases. Each reads the newest database of each level, writes a copy of its
netlist, parasitics and scan chains under the check's build folder, and ends
in PASS or FAIL. A level that is not routed yet is read as it is, and the
script says so in its closing lines.

.. list-table:: Databases read
   :header-rows: 1

   * - Set
     - Engine
     - Top
   * - A
     - ``3_place.odb``, placed, no clock tree, RTL and scripts at ddd91a8
     - ``4_cts.odb``, clock tree on the engine views of set A, top flow at
       f9913bc
   * - B
     - ``4_cts.odb``, clock tree, engine flow at 3ecd37c
     - as in A
   * - C
     - ``6_final.odb``, routed, engine flow at fcf0785
     - as in A
   * - D
     - as in C
     - ``6_final.odb``, routed, top flow at fff9c7a on the engine views of
       set A

The routed top arrived last, so only the trunk check and the scan shift
simulation read it (set D, both PASS for the shift of all 24 chains). Every other figure at the top rests on its clock-tree
database with parasitics estimated from placement. The engine's parasitics
are OpenRCX's with the platform's rules in set C and estimated from
placement in sets A and B, one set for every corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Set
     - Verdict
     - Figure
   * - ``check_scan_shift.tcl``
     - A, C, D
     - PASS
     - 4 engine chains (1,486, 1,485, 1,486, 1,485) and 20 top chains
       (4 of 445 or 446, 16 through the engines), 64 bits out of each
       after exactly its length, none wrong or unknown
   * - ``check_clock_tree.tcl``
     - B
     - FAIL
     - skew 2.803 ns, insertion delay 5.779 ns (aged slow corner)
   * - ``check_clock_tree.tcl``
     - C
     - FAIL
     - skew 2.855 ns, insertion delay 5.833 ns (aged slow corner)
   * - ``check_clock_trunk.tcl``
     - D
     - FAIL
     - engine ``clk``: Metal2 6.2 um and Metal3 24.0 um, no Metal5; 16 of
       20 top trunk nets with shapes off Metal5 and TopMetal1
   * - ``check_flat_timing.tcl``
     - A
     - FAIL
     - func aged slow setup WNS -14.903 ns, hold WNS -0.505 ns
   * - ``check_flat_timing.tcl``
     - B
     - FAIL
     - func aged slow setup WNS -7.114 ns (TNS -33,728 ns), hold WNS
       -1.741 ns
   * - ``check_power_ratio.tcl``
     - B
     - PASS
     - idle 16.003 mW against full load 368.352 mW of standard cells at
       the typical corner, 4.3% (limit 15%)

The clock tree figures of set A (skew 200 ns) only show that the engine had
no tree yet. With the engine's tree (sets B and C) the latency splits by
level. At the aged slow corner in set C the top's registers lie between
2.659 and 3.859 ns and the engine's between 4.756 and 5.514 ns::

  corner                 registers   engines    min ns   mean ns    max ns   skew ns  insertion ns
  slow_1p08V_125C_aged       25549     23768     2.659     4.971     5.514     2.855     5.833
  fast_1p32V_m40C            25549     23768     1.384     2.469     2.738     1.355     2.909
  MISS slow_1p08V_125C_aged: insertion delay 5.833 ns at u_engine0/u_ingress/store_hit[53]$_DFF_P_/CLK, limit 5.1 ns

The top's tree was balanced against engine views taken before the engine had
a tree, so it does not delay the top's own registers by the engine's
insertion delay of about 2 ns. The engine's own spread of 0.758 ns is above
the 0.6 ns limit on its own. Both belong to the clock tree scripts of the two
levels. The engine's ``clk`` net in set C runs from its Metal2 pin to the two
clock gates and the ungated root buffer in the port gap on Metal2 and Metal3
alone::

  fit_engine   clk    rule clock_trunk  Metal2 6.2 um (0.20 um wide), Metal3 24.0 um (0.20 um wide); pin access 11.5 um
      off the trunk layers or narrow, away from pins: 7.20 um on Metal3 at 0.200 um wide
      off the trunk layers or narrow, away from pins: 11.52 um on Metal3 at 0.200 um wide
  MISS fit_engine clk: no wire on Metal5 or TopMetal1

At the top, the trunk is on TopMetal1 and Metal5 at double width in its
long runs (``clk`` 1,162.6 um of TopMetal1, ``clk_delay_engines_1``
2,316.3 um of Metal5), but the hops between the root's delay cells leave
them on Metal2 to Metal4 for up to 117.6 um (``clk_delay_engines_10``), and
the last hop of each branch ends on the engine's clock pin, which is on
Metal2. Nets made of pin access alone (``clk_delay_engines_3``, 4.3 um of
Metal2 between abutting cells) pass.

The idle window is 2,000 cycles with the clock running and no candidates,
the full-load window the middle half of the sustained workload (8,736
cycles). Every pin of the netlists got its activity from the simulation::

  window      sequential mW     combin. mW       clock mW       macro mW     std cells mW
  load             141.1548        55.7226       171.4748         0.9830         368.3522
  idle               3.4003         0.2055        12.3973         0.0068          16.0030
  idle against full load, standard cells only: 4.3% (limit 15%)

Flat timing in set B finds the worst paths across the engine boundary on the
fit-valid pulse into the dispatcher's counters (setup -1.198 ns) and on the
write bus into the engine's port registers (hold -1.741 ns at the aged slow
corner, -1.010 ns at the fast corner). Hold is not yet repaired at the top.

Fixes to the scripts
--------------------

These were found on the real databases and fixed before the figures above.

* The top's clock buffers give their output nets their own instance names,
  which makes the written netlist illegal Verilog (Icarus: "has already been
  declared in this scope", 56 names). The export renames such nets with
  ``_net`` and then uses its own extraction, so the parasitics carry the same
  names. The routed engine has four such nets.
* The shift simulation ran its clock at 60 ns instead of 40 ns.
* ``check_setup`` lists endpoints bounded only by ``set_max_delay`` (the
  first stage of each reset synchronizer) as unconstrained. Flat timing now
  counts unclocked register pins and unconstrained endpoints and takes off
  that list only the pins with a constrained path.
* The trunk check took any shape that touched a pin for pin access. It now
  needs all of the shape within 5 um of one pin. Before this the engine's
  24 um of Metal3 passed as pin access.
* The trunk check allowed only Metal5 in the engine. It now allows Metal5
  and TopMetal1 at both levels, as the target states.
* The power check read only routed or synthesized netlists and now reads the
  newest database like the others. Its bench run failed on the netlists of
  ddd91a8 because the checkout's expected results had changed since
  (candidate 46, z0 ``fc9`` against ``fca``), so the bench and vectors now
  come from ``BENCH_ROOT``, here ``git archive ddd91a8 tb tests/cases``.
* OpenSTA's SAIF reader refuses a slash inside a name (error 169), and the
  flattened netlists have one in 316,000 of 341,000 instance names. The power
  check gives the timer copies of the netlists, parasitics and the few
  instance names in the constraints with a dot in its place, and writes the
  activity with the same names.

Not run
-------

Flat timing and the power check did not run on routed databases, and the
clock tree check read the routed engine only (set C). The power check failed on its bad input,
the engine's clock gates tied open (84.7% idle against full load, run
``checks_13``), and the other four scripts each failed on theirs (Placement
checks on bad inputs).
Each run took about 8 min (scan shift), 6 min (clock tree, three sessions at
a time), 12 min (flat timing) and 45 min (idle power, of which 15 min build
the bench on the netlists).

Clock tree and trunk on the routed top
--------------------------------------

``check_clock_tree.tcl`` and ``check_clock_trunk.tcl`` were run again
(``checks_14``, ``checks_15``, commit bc812ca) on the routed top of
``top_route_8`` and the engine's clock tree database (``4_cts.odb``, engine at
616ee2b, placement parasitics), with the top's tree balanced to the
engine's measured register latency (runs/top_route.rst, Clock latency of the
engines). The clock tree check passes at every corner::

  corner                 registers   engines    min ns   mean ns    max ns   skew ns  insertion ns
  slow_1p08V_125C_aged       28603     26584     3.171     3.345     3.452     0.280     3.655
  slow_1p08V_125C            28603     26584     3.027     3.201     3.303     0.276     3.498
  typ_1p20V_25C              28603     26584     1.921     2.126     2.184     0.262     2.329
  fast_1p32V_m40C            28603     26584     1.295     1.523     1.578     0.283     1.690
  check_clock_tree: PASS

.. list-table::
   :header-rows: 1

   * - Figure, aged slow corner
     - ``checks_8``
     - ``checks_14``
   * - top registers
     - 2.659 to 3.859 ns
     - 3.171 to 3.387 ns
   * - engine registers
     - 4.756 to 5.514 ns
     - 3.206 to 3.452 ns
   * - skew
     - 2.855 ns
     - 0.280 ns
   * - insertion delay
     - 5.833 ns
     - 3.655 ns

The engine's side rests on placement parasitics, and its mean register
latency there is 1.99 ns against 2.39 ns on the routed engine of
``engine_route_4``, so the check must be repeated on the routed engine. The
engine's memory read clocks (``B_CLK``) arrive at about 2.0 ns, 1.3 ns ahead
of its registers, and are not counted above.

The trunk check still fails (8 misses). ``clk`` runs 808.5 um on Metal4 in the
lower channel beside 273.8 um of TopMetal1, although its guide from the pin
to the spine is on TopMetal1 alone, and ``clk_root_net`` has 97.0 um of
Metal4. Each of the four nets from a pin buffer to an engine's clock pin has
6.93 um of Metal2 beyond pin access. The engine's trunk is not routed in this
build and was not judged. The cause of the Metal4 runs is not yet found.
They lie at x = 2,340.96 um from y = 36.5 to 993.3 um, in pieces of about
100 um, right under the channel's VSS strap on TopMetal1 (2,340.88 to
2,344.88 um) and just east of the net's TopMetal1 guide (2,332.8 to
2,340.0 um)::

  blackfish_tf clk                          rule clock_trunk  Metal2 0.3 um (0.20 um wide), Metal3 4.3 um (0.20 um wide), Metal5 129.8 um (0.40 um wide), TopMetal1 273.8 um (3.28 um wide), Metal4 808.5 um (0.20 um wide); pin access 13.9 um
  check_clock_trunk: FAIL (8 misses)

Flat timing and scan shift on the routed top
--------------------------------------------

On the same databases, ``check_flat_timing.tcl`` (``checks_16``) fails on
setup at both slow corners, with the worst paths inside the engine
(``u_scalar/register_q`` to ``u_pool/sum_q``, -4.047 ns at the aged corner),
and passes hold at every corner. Across the engine boundary the worst setup
path is the engine's ``fit_valid`` into the top's ``hold_fit`` registers
(-0.047 ns at the aged corner), and the worst hold path is the write bus into
the engines' port registers (+0.169 ns at the fast corner), where
``checks_5`` had -1.741 ns::

  mode   corner                  setup WNS  setup TNS   hold WNS   hold TNS
  func   slow_1p08V_125C_aged       -4.047  -26187.44      0.176       0.00
  func   fast_1p32V_m40C             1.569       0.00      0.009       0.00
  check_flat_timing: FAIL (2 misses)

``check_scan_shift.tcl`` (``checks_17``) passes: 64 bits leave each of the
24 chains after exactly its length (the top's four of 504 and 505 flops and
twenty through the engines of up to 1,662), with nothing wrong or unknown.
Both rest on the engine's clock tree database, as above.

``check_power_ratio.tcl`` (``checks_18``) did not finish on these databases.
It was stopped by a 30 minute time-out while Verilator still compiled the
flat gate-level model, so it counts as failed, and the last ratio stays that
of ``checks_6``.

Engine checks on the current RTL
--------------------------------

``make check-engine STAGE=5_1_grt`` ran on the globally routed engine of
``engine_route_9`` (616ee2b) as ``eng_checks_1``, because its detailed
routing had not ended and ``6_final`` did not exist. Both constraint checks
passed (16,724 endpoints in ``func`` and 16,731 in ``shift``). The supply
check failed with 6,020 errors, all of them supply pins of buffers that
repair put in after the grid was connected
(``u_scalar/rebuffer17238/VDD is not connected``). The flow connects them in
its final report step, so the check means something only on ``6_final``.

The make target stops at the first failure, so the floorplan and scan check
was run alone. It read every chain as broken after ``scan_in``, because hold
repair had put a delay cell (``hold16978``, ``sg13g2_dlygate4sd3_1``) on
three of the four scan inputs, and the check followed only buffers and
inverters. It now follows delay cells as well, and then traces the four
chains whole (1,662, 1,661, 1,662 and 1,661 flops). Two misses remain, and
both are already present at global placement:

.. code-block:: text

  MISS utilization: outline gives 56.3% utilization of the scan-inserted netlist, the plan 54%
  MISS pool: multiplier pool centre is not in the middle of the band between the memory pin rows
    multiplier pool centre at 1098, 908 um; band 141 to 865 um

``make check-engine STAGE=6_final`` was not run, because the engine had no
final database in this pass.

Own checks of the whole build (full_2)
--------------------------------------

``make signoff`` ran every own check on the databases of its own build (4a9891e), after
the two sign-off runs, and ended with 7 steps passed and 5 failed (both sign-off runs, the
engine floorplan, the clock trunk and flat timing):

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - checks_53
     - engine floorplan and scan (``make check-engine STAGE=6_final``)
     - FAIL on the pool's position (centre at x = 1,639 um), which is pending from c8374df
       on; the utilization item (57.2%) is open; 8 chains of 853 and 854 flops
   * - checks_54
     - top floorplan and scan
     - PASS
   * - checks_55
     - clock trunk
     - FAIL, 6 misses (``runs/top_route.rst``, full_2)
   * - checks_56
     - clock tree, flat
     - PASS: skew 0.557 ns and insertion 3.826 ns at the aged slow corner over 29,345
       registers (0.519 and 3.779 ns in checks_48)
   * - checks_57
     - scan shift
     - PASS: the engine's 8 chains, and all 36 chains of the top
   * - checks_58
     - four-state reset simulation
     - PASS
   * - checks_59
     - flat timing
     - FAIL: setup -0.172 ns at the aged slow corner (TNS -28.00 ns) inside the engines,
       +0.013 ns at the slow corner; hold +0.054 ns at the fast corner
   * - checks_60
     - idle against full-load power
     - PASS: 3.0% (13.83 mW idle against 456.91 mW under full load)

Flat timing reads the engine's own miss four times over. Across the engine boundary the
worst setup path is ``scan_in[8]`` into ``u_engine0/u_residual/plane_q[20]`` at -0.116 ns
in ``func`` at the aged slow corner. That is the scan data input of a flop, timed in the
functional mode with ``scan_en`` held low, so it does not bear on function, but it is a
miss of the check and stays in its pending row. The clock skew rose from 0.519 to 0.557
ns with the ECO's useful skew and branch buffers, within the 0.6 ns limit.

Own checks of full_3
--------------------

The own checks ran by hand on the databases of ``full_3`` (4873189), after both sign-off
runs. The top of that build has ``clk`` open after its ECO (``runs/top_route.rst``), and the
checks that time the clock read it through the netlist with that net's partial
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - checks_61
     - clock trunk
     - FAIL, 6 misses: the four engine pin nets, ``clk_trunk_west_net`` and
       ``clk_root_net`` (65.1 um of Metal4); ``clk`` passes, because the check judges the
       net's shapes and not whether they connect
   * - checks_62
     - clock tree, flat
     - PASS: skew 0.597 ns and insertion 3.893 ns at the aged slow corner over 29,345
       registers
   * - checks_63
     - scan shift
     - PASS: the engine's 8 chains, and all 36 chains of the top
   * - checks_64
     - engine floorplan and scan
     - PASS with the two pending items open: utilization 57.2% and the pool's centre at
       1,489, 198 um
   * - checks_65
     - top floorplan and scan
     - PASS
   * - checks_66
     - flat timing
     - FAIL: setup -0.203 ns at the aged slow corner (TNS -10.82 ns) and -0.060 ns at the
       slow corner, hold -0.005 ns at the fast corner
   * - checks_67
     - idle against full-load power
     - PASS: 2.7% (12.33 mW idle against 454.71 mW under full load)

The worst setup path of flat timing is ``scan_in[20]`` into the scan data input of
``u_engine2/u_operands/y[5]`` in ``func``, as in ``checks_59``, and the engines' own path
into ``t_b`` follows at -0.20 ns. The hold miss is inside ``u_engine0``: ``store_hit[13]``
into the coordinate memory's data input, which the engine's own run passes at +0.019 ns
with its pin's clock at the view's latency. The skew is 3 ps inside its limit.

Own checks of full_4
--------------------

The own checks ran by hand on the databases of ``full_4`` (090ee64), beside and after the
sign-off runs. The top's ``clk`` is whole after its ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - checks_68
     - clock trunk
     - FAIL, 6 misses: the four engine pin nets (the climb from the Metal2 pin),
       ``clk_root_net`` (41.2 um of Metal4) and ``clk`` (15.1 um of Metal4 near the root);
       global route of the top took the trunk rule off ``clk`` and ``clk_root_net``
       (GRT-0273); ``clk_trunk_west_net`` passes this time
   * - checks_69
     - clock tree, flat
     - FAIL: skew 0.616 ns at the aged slow corner against 0.6 ns (0.594 ns at the slow
       corner), insertion 4.148 ns; top registers 3.298 to 3.645 ns, engine registers
       3.469 to 3.914 ns
   * - checks_70
     - scan shift
     - PASS
   * - checks_71
     - top floorplan and scan
     - PASS
   * - checks_72
     - engine floorplan and scan
     - PASS with the two pending items open: utilization 57.2% and the pool's centre at
       1,489, 198 um
   * - checks_73
     - flat timing
     - FAIL: setup -0.217 ns at the aged slow corner (TNS -11.85 ns), +0.018 ns at the
       slow corner; hold -0.004 ns at the fast corner in both modes
   * - checks_74
     - idle against full-load power
     - PASS: 2.7% (12.32 mW idle against 454.73 mW under full load)

The skew miss runs from the top's earliest register, ``u_reorder_buffer/hold_fit[3][39]``,
to ``u_engine3/u_residual/plane_q[3]``, a register whose clock the engine's useful skew
delayed; the engine's own skew allowance of 0.15 ns is counted against its own level, not
the flat one. Flat setup is the engines' own line-fit path, and across the boundary the
worst is ``scan_in[16]`` into the scan data input of ``u_engine1/u_pool/carry_q[46]`` in
``func`` at -0.112 ns. The hold miss lies inside an engine, which its own run passes at
+0.020 ns.

Own checks of full_5
--------------------

The own checks ran by hand on the databases of ``full_5``: ``checks_75`` to ``checks_80`` on
its first top (474e77e), and ``checks_81`` to ``checks_87`` on ``full_5c``, the same engine
with the top's ECO run again at 0be3df6. The table gives the second set.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - checks_81
     - clock trunk
     - FAIL, 6 misses: the four engine pin nets, ``clk_root_net`` (6.24 um of Metal3) and
       ``clk`` (112.9 um of Metal4 near the root, 15.1 um in ``full_4``); global route of
       the top took the trunk rule off ``clk`` and ``clk_root_net`` again
   * - checks_82
     - clock tree, flat
     - PASS: skew 0.537 ns at the aged slow corner, insertion 4.158 ns
   * - checks_83
     - scan shift
     - PASS
   * - checks_84
     - top floorplan
     - PASS
   * - checks_85
     - engine floorplan and scan
     - PASS with the utilization item open (57.2%); the pool's cells centre at 1,193, 149 um,
       inside the band, and its pending row went
   * - checks_86
     - flat timing
     - FAIL: setup -0.170 ns at the aged slow corner (TNS -1.07 ns), -0.023 ns at the slow
       corner; hold +0.051 ns at the fast corner
   * - checks_87
     - idle against full-load power
     - PASS: 3.1% (14.08 mW idle against 459.36 mW under full load)

The flat skew passes with the useful-skew allowance at 0.05 ns: the latest register is
``u_engine2/u_scalar/fields[122]`` at 3.921 ns and the earliest the top's
``u_reorder_buffer/hold_fit[0][90]`` at 3.384 ns. Flat hold passes with the ECO's hold
margin at 80 ps. Both flat setup misses run across the boundary, from ``scan_in[16]`` and
``scan_in[21]`` into engines' scan data inputs in ``func``; on ``full_5``'s first top the
worst of them was -0.053 ns (``checks_80``), so the ECO of ``full_5c`` moved them by about
0.12 ns, which the top's own sign-off, timing the engine by its views, does not see.
Inside the engines the worst is the engine's own -0.057 ns.
