Placement checks on bad inputs
==============================

Each check that CI runs on the placed engine was run on an input broken on
purpose. The inputs are made by ``tests/cases/layout_checks``. The first round
ran on the trial netlist of the flow trials, the second below on the full
engine (RTL at 5050d3e) after global placement.

Constraints
-----------

``tests/cases/layout_checks/break_constraints.sh build/flow/badroot`` copies
the engine's constraints without the ``fit_*`` output delays and with an
exception on a port that does not exist. ``check_constraints.tcl`` with
``PROJECT_ROOT=build/flow/badroot`` exited 1::

  FAIL func: get_ports wr_strobe_typo matches nothing
  FAIL func: 105 unconstrained endpoints, listed in .../check_constraints_func.txt
  check_constraints fit_engine func: FAIL

Macros and supplies
-------------------

``tests/cases/layout_checks/break_engine.tcl`` unfixes the weight memory,
turns it to R90 and moves it 3 nm east and 200 um south, disconnects one
NAND gate's VDD pin and one scan flop's SCD pin. ``check_macros_supplies.tcl``
exited 1::

  FAIL macro u_store/u_weight/u_mem is PLACED, not fixed
  FAIL macro u_store/u_weight/u_mem lies outside the core
  FAIL macro u_store/u_weight/u_mem is off the manufacturing grid
  FAIL macro u_store/u_weight/u_mem has orientation R90
  FAIL supply pin _1041_/VDD is not connected
  check_macros_supplies: FAIL (5 errors)

Floorplan and scan
------------------

The same database, ``check_floorplan_scan.tcl``, exited 1 on the memory, its
keep-out and the broken chain, besides the two misses of the clean database::

  MISS chains: chain 2 forks or breaks after u_formatter/fit_data\[43\]$_SDFFCE_PP0P_ (0 scan inputs)
  5117 scan flops in chains of 1280, 1279, 20, 1279
  FAIL macros (2 misses)
  FAIL keepouts (1 misses)
  FAIL pool (1 misses)
  FAIL chains (1264 misses)
  check_floorplan_scan: FAIL

The pin-side, routing-layer, grid-layer and keep-out overlap items were not
given a bad input. The first round on the trial netlist gave the same
failures in the script's earlier wording.

Generated micro-program
-----------------------

The CI step ``microcode`` copies ``model/`` and ``rtl/`` into its own folder,
regenerates ``rtl/engine_microcode.sv`` and the reach constants of
``rtl/bf_pkg.sv`` with ``model/microcode.py --masks`` and compares both with the
committed files. On 3e59147 both were equal. One hexadecimal digit of word 5
was then changed in the regenerated copy, and the comparison exited 1::

  rtl/engine_microcode.sv differ: byte 729, line 17

Own sign-off scripts
--------------------

Each own script was given one database broken by a script in
``tests/cases/own_checks/``, which reads ``DESIGN_ODB`` and writes
``OUT_ODB``. The check then read that database in place of the good one.
The good databases and their figures are in ``own_checks.rst``. A missing
database was also given to each check (an empty results folder for the
engine), and each failed with ``MISS fit_engine: no database under ...``
or ``no placed database``.

``scan_enable_cut.tcl`` ties low the scan enable of the 700th flop of engine
chain 2 in the placed engine of set A. ``check_scan_shift.tcl`` exited 1 on
the engine and on the four top chains that run through engine chain 2::

  fit_engine   chain  2: 1486 flops, 64 bits out after exactly 1486 cycles: 8 wrong, 51 unknown, does not shift
  MISS fit_engine chain 2 does not shift: 8 wrong and 51 unknown bits of 64, first at cycle 1486
  MISS blackfish_tf chain 6 does not shift: 8 wrong and 53 unknown bits of 64, first at cycle 1486
  check_scan_shift: FAIL (5 misses)

``clock_skew_delay.tcl`` puts six ``sg13g2_dlygate4sd3_1`` cells between
the top register ``u_result_egress/res_data[0]`` and its clock leaf in the
top's clock-tree database (set B). The good database already fails on skew,
so the bad one shows in the figures and in the register named::

  corner                 registers   engines    min ns   mean ns    max ns   skew ns  insertion ns
  slow_1p08V_125C_aged       25549     23768     2.659     5.021     6.448     3.789     6.819
  MISS slow_1p08V_125C_aged: insertion delay 6.819 ns at u_result_egress/res_data[0]$_DFFE_PP_/CLK, limit 5.1 ns

.. list-table::
   :header-rows: 1

   * - Aged slow corner
     - Good (set B)
     - Delay cells added
   * - Skew
     - 2.803 ns
     - 3.789 ns
   * - Insertion delay
     - 5.779 ns
     - 6.819 ns
   * - Latest register
     - ``u_engine0/u_ingress/store_hit[53]``
     - ``u_result_egress/res_data[0]``

``trunk_on_metal3.tcl`` adds a 100 um Metal3 run, 20 um beside the middle
of the longest shape, to the routed engine's ``clk`` net (set C). The good
net already fails for its Metal3 hops, and the added run is the third shape
listed::

  fit_engine   clk     rule clock_trunk  Metal2 6.2 um (0.20 um wide), Metal3 124.0 um (0.20 um wide); pin access 11.5 um
      off the trunk layers or narrow, away from pins: 100.00 um on Metal3 at 0.200 um wide
  MISS fit_engine clk: 3 shapes off Metal5 and TopMetal1 at double width beyond pin access

``engine_clock_cut.tcl`` cuts ``u_engine1/clk`` from the top's clock tree
(set B). Setup and hold WNS stay as in the good database, because the
engine's 5,948 registers are then timed by nobody, and only the count of
unclocked and unconstrained pins catches it. ``check_flat_timing.tcl``
exited 1::

  func   slow_1p08V_125C_aged       -7.114  -25445.16     -1.741    -389.37
  MISS func slow_1p08V_125C_aged: 5948 unclocked register pins, first u_engine1/cut_q[0]$_DFF_PN0_/CLK
  MISS func slow_1p08V_125C_aged: 12032 unconstrained endpoints, first scan_out[10]

``engine_gates_forced_open.tcl`` ties the enables of the engine's two clock
gates high in the engine's clock-tree database (set B, engine ``4_cts.odb``),
so all four engines are clocked through the idle window. The bench and
vectors came from ``git archive ddd91a8 tb tests/cases``, as for the good
run. ``check_power_ratio.tcl`` exited 1 (run ``checks_13``, 40 minutes at two
threads)::

  window      sequential mW     combin. mW       clock mW       macro mW     std cells mW
  load             144.7136        55.7226       177.3334         1.0269         377.7696
  idle             144.7727         8.4564       166.8677         0.0068         320.0968
  idle against full load, standard cells only: 84.7% (limit 15%)
  MISS idle standard-cell power is 84.7% of full load, above 15%

``gate_forced_open.tcl`` ties only the top's datapath clock gate high. It was
not run. The top's own 1,953 flops are under a tenth of all registers, so
this input is not expected to move the idle figure past 15%.

``check_reset_crossing.tcl`` on synthesized netlists (the top's black-box
netlist with the engine's ``1_2_yosys.v``, no parasitics, ideal clocks). On
the RTL of e102ebe, before the reset-crossing change, it exited 1 at every
corner, with the three crossings listed (axi_rdata behind the core's counters,
the dispatcher and ingress registers behind ``engine_enable``, and the
engines' ``cut_q``, ``iterations_q`` and ``refit_limit_q`` behind the
configuration)::

  corner                       core    control  core->control  control->core
  slow_1p08V_125C_aged        10145         91             32            104
  MISS slow_1p08V_125C_aged: 32 register inputs of the control domain are reached from the core reset through preset or clear arcs (0 unconstrained, 32 with negative slack)
  MISS slow_1p08V_125C_aged: 104 register inputs of the core domain are reached from the control reset through preset or clear arcs (0 unconstrained, 0 with negative slack)

On 5124184 it passed with no path in either direction. ``control_clock_deleted.sdc``,
appended to a copy of the top's ``scan.sdc`` and given by ``SDC_DIR``, removes
``clk_ctrl``; on e102ebe every one of the 32 control-domain inputs then reads
``setup unconstrained hold unconstrained``. A netlist with ``stage2`` renamed
fails at every corner with ``0 registers match u_clock_reset/u_core_reset/stage2*,
not one``.
