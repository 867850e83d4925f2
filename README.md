# Blackfish-TF

Blackfish-TF is the circle and helix track fitter of a drift-chamber trigger
ASIC, built in IHP SG13G2 for 140 MHz at long-life grade. Track candidates of
up to 24 hits arrive as a valid/ready stream of 112-bit beats. A dispatcher
sends each candidate to the least-loaded of four hardened fit engines
(`fit_engine`, placed as `u_engine0` to `u_engine3`), and a reorder buffer
returns the fits in arrival order. Each engine fits a plane to the hits mapped
onto the Riemann paraboloid by power iteration on the adjugate of the
covariance, drops the worst hit and refits, and fits z against arc length.
Cuts, iteration count and engine enables are set over AXI4-Lite.

![routed engine](doc/fit_engine_routed.png)

The picture is the flow's final view of the routed engine after its ECO
(`full_12`, converted from the flow's report picture as `make routed-pictures`
does): the two coordinate SRAMs along the port edge at the top (north), the
weight SRAM on the far edge, the logic between them and the TopMetal1 straps
over all. The routed top of `full_12`, on that engine's views, is in
`doc/blackfish_tf_routed.png`, the placed top in `doc/blackfish_tf_placed.png`.

**The design is not signed off.** The latest build (`full_12`) is `full_11`'s engine
(its stages through the post-route ECO as at ba95ce7) taken through a further ECO
round that puts an antenna diode under each of its input pins, and a driver round,
and the top built again from its views at 1bd411c. The engine's last round and
its views were run by the Makefile recipe's commands by hand, because a make call had
begun to rebuild the engine from global route after a comment change in
`flow/block_antennas.tcl` (`runs/pin_diodes.rst`). Both sign-off runs compared the
lock. Both levels put an antenna diode beside each input of a hardened block and
beside each gate that a block drives before global routing, the engine also has one
under each of its own input pins, and each level's ECO checks every block pin again
after its hold repair (plan, Layers, power and clock tree). The strict
antenna check (`make check-antennas-strict`) reads each level's GDS with a copy of the
kit's deck that counts a driver or diode only from the metal that joins it, and judges
every layer and via of each gate. Each input at a channel mouth gets a buffer and a
diode where the rows begin (plan, Floorplan).

Since `full_5`, each reset reaches the other domain only through registers that take
their reset values synchronously (5124184): the dispatcher's engine enables, the
configuration sent to the engines, and copies of the core's status and counters that
the control port reads. The configuration seen by the dispatcher and the engines
returns to its reset values after edge 3, and the counters read over AXI follow the
core one `clk` edge later. The reset-crossing report (`make check-reset-crossing`)
times the preset and clear arcs and fails on any path from one reset's synchronizer
into a register of the other domain. It failed on a routed top built from the RTL
before the change (`full_6_old`: 32 control-domain and 104 core-domain inputs, 24 and
11 of them with negative setup slack at the aged slow corner, down to -1.922 ns) and
passes on `full_6`, `full_10` and `full_12`.

The top's flow balances its clock branches so that each ends before the engines'
registers, keeps every hold repair off the nets that reach a clock gate's enable, and
in its ECO raises the buffers of failing setup paths together (plan, Layers, power and
clock tree; `runs/top_hold_repair.rst`).

The engine ends SIGNOFF OPEN with 26 passed (`signoff_engine_full_12`): setup misses
by 0.0913 ns at the aged slow corner on one endpoint of the scalar register file, and it
is 68,041 cells against 54,000, both on their pending rows; electrical, antenna, DRC, LVS
and IR pass, and the strict antenna check passes on its GDS (`ant_engine_full_12`). The
top's full run (`signoff_top_full_12`) ended SIGNOFF FAIL with 23 passed, on two items
of this change: its electrical check had no pin over a limit and failed only on the four
pending rows of `full_11`'s scan-input slews, now removed, and its faults check put its
deliberate fault into the engine's database before the antenna diode round, which the
scan-shift check no longer reads (`tests/faults/scan_gate_test_off.tcl` now takes the
newest). Run again with both mended, the two checks pass (`signoff_top_full_12b`,
`--only electrical,faults`). No clock pin is over the 0.5 ns clock limit. Setup passes
at every corner (+0.215 ns at the aged slow corner), hold passes (+0.100 ns), and
routing, LVS, DRC, the flow's antenna check and IR pass; the bench and gate-level
latency runs, coverage, mutants, levels and goals are open. The strict antenna check
passes on the top's GDS with the engines merged (`ant_top_full_12`). The top is open on
the engine's verdict and on the cycle budget. The RTL is not frozen: the engine misses
its cycle budget by about 30%, and a model study (`sched_25`) finds that only a pool of
six lanes with a shorter product latency and one Newton step reaches it.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.0913 ns after the post-route ECO and its antenna diode round (1 of 13,809 endpoints), u_scalar/u_power_iteration/spread_q[18] into u_scalar/register_q[1260]; -0.0918 ns on `full_11` before the diode round; the ECO's rounds gave -0.700 (before), -0.170, -0.054 and -0.092 ns routed in the flow's view | `signoff_engine_full_12` (`full_12`), 1bd411c |
| Engine setup WNS after placement | >= -0.36 ns at placement | -0.184 ns (TNS -2.55 ns), `scripts/report_placed_timing.tcl` on the placement of `full_2` | `etime_28`, 4a9891e |
| Engine setup WNS after the tree, flow's view at sign-off's capacitance | (no limit of its own) | -0.700 ns on the extracted engine before the ECO (-0.725 ns in `full_6`, -0.500 ns in `full_5`) | `full_11`, ab09245 |
| Engine hold WNS, routed | >= 0 ns | +0.0758 ns (fast corner), with the ECO's hold margin of 80 ps; +0.0993 ns on `full_11` | `signoff_engine_full_12`, 1bd411c |
| Engine slew, capacitance and fanout | 0.9 ns, Liberty limits | every pin within its limit; the diode round left u_store/u_coord_xy/u_mem/A_ADDR[1] at 0.5972 ns against its own 0.5952 ns (`signoff_engine_diodes_2`), and the driver round after it took its buffer from buf_2 to buf_4 | `signoff_engine_full_12`, 1bd411c |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | +0.215 ns at the aged slow corner (u_engine2/fit_valid into u_reorder_buffer/hold_fit[2][56]) and +0.457 ns at the slow corner (func); +0.117 ns in `full_11`, on scan_in[16] into u_engine1 | `signoff_top_full_12` (`full_12`), 1bd411c |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0) on the top of 8e97f41; not measured at placement in this build | `trtl_26`, 8e97f41 |
| Top slew | 0.9 ns data, 0.5 ns clock | no pin over either limit, worst u_result_egress/entry[1][40]/SCD at 0.717 ns; `full_11` had 7 pins over, on scan_in[10], [21] and [26] (1.072 ns) | `signoff_top_full_12`, `signoff_top_full_12b`, 1bd411c |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `full_2`, 4a9891e |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top; 355 in a model study at six lanes with product latency 5 and one Newton step | model at 5aa0d01, `sched_21`, `sched_25` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench; 455 + 14 in the same study | model at 5aa0d01, `sched_21`, `sched_25` |
| Engine size (signoff size check) | at most 54,000 cells | 68,041 cells, buffers and ties aside, half of them in the scalar unit; register widths from interval bounds (`size_study`, not merged) give 66,750 in synthesis | `signoff_engine_full_11`, ab09245 |
| Top own size | 11,000 cells (plan) | 8,253 logic cells | `full_2`, 4a9891e |
| Precision | rms error below 0.1 of the spread | rms error 0.006 to 0.080 of the spread over 1,000 candidates with and without one outlier; the outlier dropped in 999 of 1,000 | `prec_1` (`python3 model/precision.py --tracks 40 --draws 25`), eeaa446 |
| Scan chains | at most 1,000 flops a chain | the engine's 8 chains of 854 and 855 flops; the top's own 4 of 527 and 528; all 36 chains of the top flush, through the channel buffers | `checks_full_12` (scan shift), 1bd411c |
| Flat timing, both levels routed | >= 0 ns | setup -0.091 ns at the aged slow corner (TNS -0.37 ns) in func, at the engines' own endpoint (register_q[1260]); every path across an engine boundary passes, the worst scan_in[24] into u_engine2 at +0.075 ns (-0.273 ns on `full_11`); hold +0.060 ns at the fast corner; shift passes | `checks_full_12` (flat timing), 1bd411c |
| Reset crossings | no path from one reset's synchronizer through a clear or set arc into the other domain | none at any corner on `full_6`, `full_9`, `full_10` and `full_12`; 32 control and 104 core register inputs on `full_6_old` (the RTL before 5124184), 24 and 11 of them with negative setup slack at the aged slow corner (worst -1.922 ns into axi_rdata[10]) | `checks_full_12` (1bd411c), `rxcheck_5` (`full_6`, 3192007), `rxcheck_4` (`full_6_old`, f846d14) |
| Clock skew, flat | 0.6 ns | 0.396 ns at the aged slow corner over 29,442 registers (3.260 to 3.656 ns); 0.384 ns at the slow corner; 0.501 ns in `full_11` | `checks_full_12` (clock tree), 1bd411c |
| Insertion delay, flat | 5.1 ns | 3.875 ns; 3.841 ns in `full_11`, 4.710 ns in `full_10` | `checks_full_12` (clock tree), 1bd411c |
| Clock trunk on Metal5 and TopMetal1 | every trunk net | 7 nets with shapes beyond pin access: the four engine pin nets, clk_root_net and clk, as in `full_11`, and a Metal4 to Metal5 via of clk_trunk_west_net | `checks_full_12` (clock trunk), 1bd411c |
| Idle against full-load power | 15% | 3.4% (15.62 mW idle against 460.96 mW under full load, standard cells of both routed levels at the typical corner); 3.4% in `full_10` and `full_6`, 3.1% in `full_5c` | `checks_full_12` (idle power), 1bd411c |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass; the strict antenna check passes (one nor2 input at 200.0 on Metal3, which stands), and with a 1000 um Metal2 plate on every input pin, standing for the top's wire, too | `signoff_engine_full_12`, `ant_engine_full_12`, 1bd411c; `plate_diodes_2` (0957050 with the change in progress) |
| Top DRC, LVS, antenna, equivalence | clean | pass, with routing, parasitics, clocks and crossings; the strict antenna check passes with the engines merged; only the engines' nor2 input at 200.0 on Metal3 is over the rule, and stands | `signoff_top_full_12`, `ant_top_full_12`, 1bd411c |
| Engine coverage | 90% of lines and branches | 99.24% and 98.66% | `signoff_engine_full_12`, 1bd411c |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20; the same two survive as before: survivor 95 cannot be shown by any input, and survivor 17 by no input of the vector sets (`mut_17`, `runs/bench.rst`) | `signoff_engine_full_12`, 1bd411c |
| Top gate-level simulation | every run on both netlists | every run but the latency run passes on both netlists, the reset run among them; that run fails as on RTL | `signoff_top_full_12`, 1bd411c |
| IR drop | 1.8% engine, 1.2% top | engine 0.098% at 107.43 mW, top 0.440% at 457.29 mW with the engines counted | `signoff_engine_full_12`, `signoff_top_full_12`, 1bd411c |
| Outlines at 54% and 52% (derived, not yet built for the engine) | | engine die 2,350.40 x 1,043.28 um (2,452,125 um2, derived on `engine_eco_3`; built 2,274.56 x 1,005.48 um, 2,287,025 um2), top die 11,224,983 um2 (built in `full_6` and `full_10`; 11,218,158 um2 in `full_5c`) | plan, Outline (`engine_eco_3`, 2f71f68); `full_6`, f846d14; `full_10`, b7411bf |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/` (`runs/reset_crossing.rst` for `full_6`, `runs/top_hold_repair.rst`
for `full_8` to `full_10`, `runs/block_antennas.rst` for `full_11`,
`runs/pin_diodes.rst` for `full_12`). `full_2`, `full_3`, `full_3b`, `full_5` and `full_6` each
started from an empty folder on a clean checkout. `full_2` ran `make signoff` as one
command; the others ran its steps by hand, side by side. `full_6`'s engine was built
once, on f846d14, and its top twice on the same engine views: at f846d14 with the RTL
before the reset-crossing change (`full_6_old`, for the new check only) and at 3192007
(`full_6`). The tops of `full_9` (37bc8a6) and `full_10` (b7411bf) were built on clean
clones with the same engine views and their own empty build folders; `full_8` was a
trial. The own checks of `full_6` ran in three streams side by side; two of the first
ones broke on a race of the technology stamp between parallel make calls, and the
idle-power check was twice stopped by the machine's memory limit, so those ran again
alone. Those of `full_10` ran one after another beside the top's sign-off run.
`full_11` started from an empty folder in the working copy after the machine was
replaced; its engine was built once and its top on that engine's views, and its
clock-trunk, clock-tree and flat-timing checks ran one after another beside the
top's sign-off run (scan shift, reset crossings and idle power were not run on it).
Its top was built a second time from the same views after `make routed-pictures`
had rebuilt it from the engine's unrouted database (`top_rebuild_11`). `full_12`
took `full_11`'s engine through its new diode and driver rounds and built the top
again on its views; its sign-off runs, the strict antenna checks and the own checks
ran side by side (`runs/pin_diodes.rst`).

## Known issues

These break the kit's rules or the project's own limits where the sign-off command
does not show it, or are not checked; each is named as its check names it:

- fit_engine:antenna (strict deck, `make check-antennas-strict LEVEL=fit_engine`):
  passes on `full_12` (`ant_engine_full_12`); one input of the cell `_2374_`
  (sg13g2_nor2_1, away from the memories) reads 200.0 on Metal3 against 200, its
  highest ratio on any layer, which stands (a ratio up to 220 may).
- blackfish_tf:antenna (strict deck, `make check-antennas-strict
  LEVEL=blackfish_tf`): passes on `full_12` (`ant_top_full_12`), with the
  engines merged; the one gate over the rule is the engines' nor2 input above, at
  200.0 on Metal3, which stands. On `full_11` two inputs of `u_engine0` failed
  (483.3 and 270.1 on Metal2).
- The top's own input pins are not checked against a wire from the chip beyond
  them: unlike the engine, the top puts no diode under its own pins, and the
  strict check on the top's GDS sees only the top's own metal.

## What is open

Every miss that the sign-off command shows stands in `signoff/pending` with its
figure. The main ones:

- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`), and
  with it the top's latency run, coverage, mutants and gate-level latency run.
  The model study `sched_25` finds no configuration of four or five lanes that
  reaches 360; six lanes with a product latency of 5 and one Newton step give
  355 and 455 cycles, which needs a new engine datapath. The finer seed for one
  Newton step is in the model as an option (`newton_1`): 256 entries of 13 bits,
  precision unchanged, 452 cycles at four lanes.
- Engine setup -0.0913 ns at the aged slow corner (`full_12`, 1 endpoint), from
  the power iteration's `spread_q` into the scalar register file, as in `full_11`
  (-0.0918 ns) and `full_6` (-0.1026 ns). The ECO's repair rounds read -0.170,
  -0.054 and -0.092 ns once routed again; the last endpoints want an ECO on the
  routed engine that is routed again only where it changed.
- The engine is 68,041 cells against 54,000. Register widths from interval
  bounds save 1,309 cells in synthesis and cost placed timing (`size_study`,
  branch `size`, not merged).
- The top's copies of the core's counters take 94 hold endpoints at global
  route (`full_9`), their data and scan inputs. Once extracted the copies'
  branch reads later than the datapath's (`full_9`: 0.863 against 0.699 ns after
  the engines, before the ECO's balance), which the balance on placement
  estimates does not see. The hold repair mends them; nothing else holds the two
  branches in order.
- The top's ECO steps up every buffer of each path that fails in its own view,
  which has both corners loaded (441 buffers in `full_10`); which of those paths
  sign-off would pass was not looked at. The step also runs in the driver round
  after the hold repair, where no hold repair follows it (it stepped none there
  in `full_10`). The balance's removal of a cell that takes a branch past the
  engines was not exercised in `full_8` to `full_10`.
- The hold repairs do not buffer a net that reaches a clock gate's enable, so
  `ctrl_enable_last`'s data input, on the control-clock gate's enable net, stays
  under their margins (-0.039 ns in the global route's view of both corners,
  +0.066 ns in the ECO's); sign-off reads +0.109 ns at the fast corner
  (`full_10`).
- The top's levels check is open with the engine's verdict, and its goals with
  the cycle budget.
- Flat timing: the engines' own setup miss above, seen in every engine
  (-0.091 ns in `full_12`); every path across an engine boundary passes now that
  the scan inputs are buffered at the channel's end (-0.273 ns on scan_in[16] in
  `full_11`).
- The clock trunks leave Metal5 and TopMetal1 at each engine's clock pin, on
  clk_root_net and on clk near the root, and in `full_12` at one via of
  clk_trunk_west_net (7 misses; 6 in `full_11` and `full_10`).
  The root's output pin lies under the spine's pair of TopMetal1 supply straps;
  moving the root east of them made the misses larger (`trunk_1`). At the engine pins the
  router's Metal5 run lies 5.9 um from the engine's pin, beyond the check's
  5 um of pin access, which a gcell-wide guide cannot prevent.
- The reset-crossing check judges only registers with a clear or set pin, so a
  register without one is in neither domain and is not an endpoint, and a path
  into the other domain's clear or set pins is not listed. It leaves out a
  scan data input whose enable the mode holds at 0.
- Candidates on which the reference model stops on a 36-bit overflow (hits at
  random over the whole range, at its ends, or in tight clusters) have free
  fields except the candidate number and chi-square (engine arithmetic
  document, Known limits of the method); no test holds one.
- The engine's outline is derived but not built; the RTL is not frozen.
- The own trunk check judges shapes and not connection, so it passed the open
  `clk` of `full_3`.
- The top's ECO holds the trunk only around detailed route, so its global
  route does not count the trunk's shapes; it laid a new scan input across the
  held trunk in `eco_scratch_6`, and the router left 4 shorts there; in
  `full_5b` new nets by the root left three spacing misses with it.
- The own checks' make targets share the technology stamp, so two of them
  started at once can break each other; `scripts/signoff.sh` runs them one
  after another.

## Building

The tools are those of this machine: the `signoff` command (the project's
sign-off, which the project needs and does not wrap), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, ImageMagick (`make routed-pictures` only), Tcl and
Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is where every result goes; it may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, technology setup, vector and micro-program regeneration, bench on both levels, engine against the model, top datapath test, four-state reset simulation, the strict antenna check on its five test cases, engine through global placement with its checks, early sign-off checks of both levels |
| `make signoff` | every level to GDS and views, `signoff run` on each, then the own checks (scan shift, clock tree, clock trunk, flat timing, reset crossings, idle power, floorplan and utilization, reset simulation, strict antennas); hours |
| `make tech` | the long-life technology setup (aged slow corner) from the installed kit |
| `make engine-place` | engine synthesis, floorplan, grid, scan and placement |
| `make engine-views` | the engine through clock tree, routing, the post-route ECO (`make engine-eco`) and its antenna diode round (`make engine-diodes`), GDS and its views for the top (LEF, Liberty per corner, GDS, netlist, SPEF) |
| `make top-final`, `make top-eco` | the top through placement, clock tree, routing and GDS on the engine's views, then its post-route ECO with the routed engine's views |
| `make check-antennas-strict LEVEL=fit_engine` (or `blackfish_tf`) | the kit's antenna deck, copied at run time so that a driver or diode counts only from the metal that joins it to the gate, on the level's final GDS; every layer and via of each gate is judged, a metal ratio up to 220 stands, anything else over the rule fails; over half an hour a level |
| `make check-reset-crossing` | the reset-crossing report on the routed levels: every path from one reset's synchronizer, through a register it clears or sets, into a register of the other domain, with the preset and clear arcs timed at every corner |
| `make routed-pictures` | the pictures of both routed levels in `doc/`, from the flow's final view after each ECO |
| `tests/engine/run.sh` | the engine against the reference model on every vector set |
| `tests/top/run.sh` | the top's datapath with stand-in engines, against a cycle model of the dispatcher |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/` from the model |
| `python3 tb/gen_config_change.py`, `python3 tb/gen_bench_cases.py` | regenerate the bench's own sets in `tests/cases/` (configuration change, stereo pairs, phi0 wrap, wide hits) from the model |

## Documents

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the engine arithmetic (`doc/engine.rst`) and the design
review table (`doc/design_review.rst`).
