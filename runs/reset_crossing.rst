Reset crossings and the full_6 build
====================================

Cause
-----

Each reset is asserted after edge 2 by its synchronizer, and the registers of
its domain change through their clear or set arcs. Three groups of registers
carried that change into the other domain: the dispatcher's ``engine_enable``
(set by the control reset) into the engine choice and the ingress, which only
the core reset clears; the configuration copies ``cfg_cut``,
``cfg_iterations`` and ``cfg_refit_limit`` (control reset) into every engine's
``cut_q``, ``iterations_q`` and ``refit_limit_q``; and the core's counters
(core reset) through the read multiplexer into ``axi_rdata``. The timer does
not time a path through a preset or clear arc unless told to, so nothing
bounded when those changes arrived.

Fix
---

5124184 gives the registers that carry one domain's values into the other a
synchronous reset from the synchronized reset: ``engine_enable``, the three
configuration copies, and new copies on ``clk`` of ``STATUS``,
``CANDIDATES_IN`` and ``RESULTS_OUT`` that the control port reads. The
configuration seen by the dispatcher and the engines now returns to its reset
values after edge 3, and the counters read over AXI follow the core one
``clk`` edge later. On the RTL the top bench passed 14 of 15 (the latency run
open as before), the four-state reset simulation and the top datapath test
passed (``rtl_check_2``).

``scripts/check_reset_crossing.tcl`` times the preset and clear arcs in a flat
session at every corner and lists every path from one synchronizer, through a
register it clears or sets, into a data input of a register of the other
domain. Any such path is a miss. On the routed tops the scan chains join
registers of both domains, so a scan data input whose enable the mode holds
at 0 is left out and counted (every register of both domains in full_6).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Core to control
     - Control to core
     - Result
   * - ``rxcheck_1``
     - synthesized, e102ebe
     - 32
     - 104
     - FAIL
   * - ``rxcheck_3``
     - routed, f846d14 (``full_6_old``)
     - 68 (24 negative at the aged slow corner)
     - 139 (11 negative)
     - FAIL
   * - ``rxcheck_4``
     - routed, f846d14, scan data inputs held off
     - 32 (24 negative, worst -1.922 ns)
     - 104 (11 negative, worst -0.652 ns)
     - FAIL
   * - ``rxcheck_2``
     - synthesized, 5124184
     - 0
     - 0
     - PASS
   * - ``rxcheck_5``
     - routed, 3192007 (``full_6``)
     - 0
     - 0
     - PASS

The worst paths of ``rxcheck_3`` at the aged slow corner::

  core    -> control setup   -1.922  hold    1.352  u_axi_lite_slave/axi_rdata[10]$_DFFE_PN0P_/D  via u_dispatcher/raise_seen[2]$_DFF_PN0_/RESET_B, negative setup slack
  core    -> control setup   -1.776  hold    1.325  u_axi_lite_slave/axi_rdata[11]$_DFFE_PN0P_/D  via u_dispatcher/raise_seen[2]$_DFF_PN0_/RESET_B, negative setup slack

``rxcheck_3`` also listed scan data inputs (for example
``u_axi_lite_slave/axi_rdata[10]$_DFFE_PN0P_/SCD`` behind
``u_reorder_buffer/results_out[27]``), and the first run on the changed top
failed on those alone. The check then learned to leave out a scan data input
whose enable is held at 0, and ``rxcheck_4`` and ``rxcheck_5`` ran with that
form.

The full_6 build
----------------

The build started from an empty folder on a new machine. The engine was built
on a clean clone of f846d14, whose engine inputs equal those of every later
commit, and ran ``make engine-views``; the top was built twice on its views:
at f846d14 with the RTL before the change (``full_6_old``, for the check
above), and at 3192007 (``full_6``).

The engine's ECO had a third repair round (f846d14). Its routed setup slack
went from -0.725 ns before the ECO to -0.064, -0.041 and then -0.106 ns after
the three rounds: the third round read +0.081 ns in its own view and lost it
when 141 nets were routed again. Sign-off (``signoff_engine_full_6``) reads
-0.1026 ns on four endpoints (TNS -0.135 ns, the power iteration's
``spread_q`` into the scalar register file), +0.2015 ns at the slow corner,
hold +0.0758 ns. The memory address pin that missed its own slew limit in
full_5 passes, so the electrical check failed only on its stale pending row.

The changed top's global route stopped on the hold repair's buffer limit
(RSZ-0060 at 344 buffers, 459 endpoints under the 0.1 ns margin, against 62
endpoints and 23 buffers on ``full_6_old``); 3192007 raised the limit to 4%
for that repair, and 439 buffers went in. The top then missed setup by
0.718 ns at the aged slow corner on ``axi_aclken`` into the control-clock gate,
through one of those buffers on the port net, and 39 pins missed the slew
limit, the worst the control-clock gate's output at 1.619 ns and the scan
inputs in the lower channel. None of this was seen in full_5c. No further top
run was made in this session.
