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
(`full_6`, converted from the flow's report picture as `make routed-pictures`
does): the two coordinate SRAMs along the port edge at the top (north), the
weight SRAM on the far edge, the logic between them and the TopMetal1 straps
over all. The routed top of `full_10`, on that engine's views, is in
`doc/blackfish_tf_routed.png`, the placed top in `doc/blackfish_tf_placed.png`.

**The design is not signed off.** The engine of the latest build was built from an
empty folder on a new machine on a clean clone of f846d14 (`full_6`). The top was built
again on a clean clone of b7411bf with that engine's views (`full_10`), and the top's
steps of `make signoff` ran by hand. The engine's RTL, constraints and flow steps are
the same at both commits: b7411bf changes the shared ECO scripts only behind two
options that only the top sets. The top's
sign-off run compared the lock; the engine's, at f846d14, found no copy of the locked
limits beside its clone, so its lock item was not applicable (CI compares the lock on
every run).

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
passes on `full_6` and `full_10`.

The top's flow balances its clock branches so that each ends before the engines'
registers, keeps every hold repair off the nets that reach a clock gate's enable, and
in its ECO raises the buffers of failing setup paths together (plan, Layers, power and
clock tree; `runs/top_hold_repair.rst`).

The engine ends SIGNOFF FAIL with 24 passed (`signoff_engine_full_6`). Its one failed
check, electrical, failed only because the pending row of the memory address pin that
full_5 missed was still listed; that pin now passes. Setup misses by 0.1026 ns at the
aged slow corner on four endpoints (a third ECO repair round read +0.081 ns in its own
view and lost it when routed again), and it is 68,041 cells against 54,000. The top ends
SIGNOFF FAIL (`signoff_top_full_10`) with 23 passed: its slack and electrical checks
failed only on their pending rows, with nothing left under them, and pass once the rows
are removed (`signoff_top_full_10b`, `--only slack,electrical`); the bench and gate-level
latency runs, coverage, mutants, levels and goals are open. Setup passes at every corner
(+0.0704 ns at the aged slow corner, on a scan input into an engine), hold passes
(+0.0955 ns), and no pin is over its slew limit; routing, LVS, DRC, antenna, IR and
faults pass. The top is open on the engine's verdict and on the cycle budget. The RTL
is not frozen: the engine misses its cycle budget by about 30%, and a model study
(`sched_25`) finds that only a pool of six lanes with a shorter product latency and one
Newton step reaches it.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.1026 ns after the seven-round post-route ECO (4 of 13,809 endpoints, TNS -0.135 ns), u_scalar/u_power_iteration/spread_q[17] into u_scalar/register_q[1260]; +0.2015 ns at the slow corner; the ECO's rounds gave -0.725 (before), -0.064, -0.041 and -0.106 ns routed; `full_5` ended at -0.0565 ns with two repair rounds | `signoff_engine_full_6` (`full_6`), f846d14 |
| Engine setup WNS after placement | >= -0.36 ns at placement | -0.184 ns (TNS -2.55 ns), `scripts/report_placed_timing.tcl` on the placement of `full_2` | `etime_28`, 4a9891e |
| Engine setup WNS after the tree, flow's view at sign-off's capacitance | (no limit of its own) | -0.725 ns on the extracted engine before the ECO (-0.500 ns in `full_5`, -1.087 ns in `full_4`) | `full_6`, f846d14 |
| Engine hold WNS, routed | >= 0 ns | +0.0758 ns (fast corner), with the ECO's hold margin of 80 ps | `signoff_engine_full_6`, f846d14 |
| Engine slew, capacitance and fanout | 0.9 ns, Liberty limits | every pin within its limit, including u_store/u_coord_xy/u_mem/B_ADDR[2] (0.636 ns against 0.595 ns in `full_5`), which the ECO's driver pass now takes (fb04d44, fed97a5); the check reported a failure only because that pin's pending row was still listed | `signoff_engine_full_6`, f846d14 |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | +0.0704 ns at the aged slow corner and +0.267 ns at the slow corner (func; 4,918 endpoints, none under 0), on scan_in[24] into u_engine2/scan_in[4]; hit_valid into the datapath gate +0.415 ns, axi_aclken into the control-clock gate +1.022 ns, the reorder buffer's side path into side_fit[0][78] +0.221 ns; shift +12.895 ns; -0.718 ns in `full_6` | `signoff_top_full_10` (`full_10`), b7411bf |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0) on the top of 8e97f41; not measured at placement in this build | `trtl_26`, 8e97f41 |
| Top slew | 0.9 ns | every pin within its limit at every corner; nearest u_reorder_buffer/u_rob1/u_mem/A_ADDR[0] at 0.456 ns against its own 0.595 ns (aged slow corner); 39 pins over in `full_6` | `signoff_top_full_10`, b7411bf |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `full_2`, 4a9891e |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top; 355 in a model study at six lanes with product latency 5 and one Newton step | model at 5aa0d01, `sched_21`, `sched_25` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench; 455 + 14 in the same study | model at 5aa0d01, `sched_21`, `sched_25` |
| Engine size (signoff size check) | at most 54,000 cells | 68,041 cells, buffers and ties aside, half of them in the scalar unit; register widths from interval bounds (`size_study`, not merged) give 66,750 in synthesis | `signoff_engine_full_6`, f846d14 |
| Top own size | 11,000 cells (plan) | 8,253 logic cells | `full_2`, 4a9891e |
| Precision | rms error below 0.1 of the spread | rms error 0.006 to 0.080 of the spread over 1,000 candidates with and without one outlier; the outlier dropped in 999 of 1,000 | `prec_1` (`python3 model/precision.py --tracks 40 --draws 25`), eeaa446 |
| Scan chains | at most 1,000 flops a chain | the engine's 8 chains of 854 and 855 flops; the top's own 4 of 527 and 528; all 36 chains of the top flush | `checks_full_10` (scan shift), b7411bf |
| Flat timing, both levels routed | >= 0 ns | setup -0.440 ns at the aged slow corner (TNS -2.15 ns) and -0.280 ns at the slow corner in func, all of it across the boundary: the scan inputs into the engines' scan data inputs (scan_in[24] into u_engine2); hold +0.071 ns at the fast corner; shift passes | `checks_full_10` (flat timing), b7411bf |
| Reset crossings | no path from one reset's synchronizer through a clear or set arc into the other domain | none at any corner on `full_6`, `full_9` and `full_10`; 32 control and 104 core register inputs on `full_6_old` (the RTL before 5124184), 24 and 11 of them with negative setup slack at the aged slow corner (worst -1.922 ns into axi_rdata[10]) | `rxcheck_5` (`full_6`, 3192007), `rxcheck_6` (`full_9`, 37bc8a6), `rxcheck_7` (`full_10`, b7411bf), `rxcheck_4` (`full_6_old`, f846d14) |
| Clock skew, flat | 0.6 ns | 0.478 ns at the aged slow corner over 29,442 registers (3.968 to 4.447 ns); 0.463 ns at the slow corner; 0.410 ns in `full_6` | `checks_full_10` (clock tree), b7411bf |
| Insertion delay, flat | 5.1 ns | 4.710 ns | `checks_full_10` (clock tree), b7411bf |
| Clock trunk on Metal5 and TopMetal1 | every trunk net | 6 nets with shapes beyond pin access, as in `full_5c` and `full_6`: the four engine pin nets, clk_root_net and clk | `checks_full_10` (clock trunk), b7411bf |
| Idle against full-load power | 15% | 3.4% (15.61 mW idle against 461.85 mW under full load, standard cells of both routed levels at the typical corner); 3.4% in `full_6`, 3.1% in `full_5c` | `checks_full_10` (idle power), b7411bf |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass | `signoff_engine_full_6`, f846d14 |
| Top DRC, LVS, antenna, equivalence | clean | pass, with routing, parasitics, clocks, crossings and faults (2 of 2) | `signoff_top_full_10` (`full_10`), b7411bf |
| Engine coverage | 90% of lines and branches | 99.24% and 98.66% | `signoff_engine_full_6`, f846d14 |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20; the same two survive as before: survivor 95 cannot be shown by any input, and survivor 17 by no input of the vector sets (`mut_17`, `runs/bench.rst`) | `signoff_engine_full_6`, f846d14 |
| Top gate-level simulation | every run on both netlists | every run but the latency run passes on both netlists, the reset run among them; that run fails as on RTL | `signoff_top_full_10`, b7411bf |
| IR drop | 1.8% engine, 1.2% top | engine 0.105% at 107.41 mW, top 0.440% at 458.18 mW with the engines counted; top hold +0.0955 ns | `signoff_engine_full_6`, f846d14; `signoff_top_full_10`, b7411bf |
| Outlines at 54% and 52% (derived, not yet built for the engine) | | engine die 2,350.40 x 1,043.28 um (2,452,125 um2, derived on `engine_eco_3`; built 2,274.56 x 1,005.48 um, 2,287,025 um2), top die 11,224,983 um2 (built in `full_6` and `full_10`; 11,218,158 um2 in `full_5c`) | plan, Outline (`engine_eco_3`, 2f71f68); `full_6`, f846d14; `full_10`, b7411bf |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/` (`runs/reset_crossing.rst` for `full_6`, `runs/top_hold_repair.rst`
for `full_8` to `full_10`). `full_2`, `full_3`, `full_3b`, `full_5` and `full_6` each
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

## What is open

Every miss stands in `signoff/pending` with its figure. The main ones:

- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`), and
  with it the top's latency run, coverage, mutants and gate-level latency run.
  The model study `sched_25` finds no configuration of four or five lanes that
  reaches 360; six lanes with a product latency of 5 and one Newton step give
  355 and 455 cycles, which needs a new engine datapath. The finer seed for one
  Newton step is in the model as an option (`newton_1`): 256 entries of 13 bits,
  precision unchanged, 452 cycles at four lanes.
- Engine setup -0.1026 ns at the aged slow corner (`full_6`, 4 endpoints), from
  the power iteration's `spread_q` into the scalar register file. The third ECO
  repair round added in f846d14 read +0.081 ns in its own view and ended at
  -0.106 ns once routed again, after -0.041 ns from the second; in `full_5` one
  such round took the engine from -0.0565 to -0.023 ns (`eco_scratch_12`). The
  last endpoints want an ECO on the routed engine that is routed again only
  where it changed.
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
- Flat timing: the scan inputs into the engines' scan data inputs in func
  (-0.440 ns on scan_in[24] in `full_10`; -0.170 ns in `full_5c`); the top's own
  paths, shift, hold and the engines' insides pass as in their own runs.
- The clock trunks leave Metal5 and TopMetal1 at each engine's clock pin, on
  clk_root_net and on clk near the root (6 misses in `full_10`, as in `full_5c`).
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
| `make ci` | the test command: lock, technology setup, vector and micro-program regeneration, bench on both levels, engine against the model, top datapath test, four-state reset simulation, engine through global placement with its checks, early sign-off checks of both levels |
| `make signoff` | every level to GDS and views, `signoff run` on each, then the own checks (scan shift, clock tree, clock trunk, flat timing, reset crossings, idle power, floorplan and utilization, reset simulation); hours |
| `make tech` | the long-life technology setup (aged slow corner) from the installed kit |
| `make engine-place` | engine synthesis, floorplan, grid, scan and placement |
| `make engine-views` | the engine through clock tree, routing, the post-route ECO (`make engine-eco`), GDS and its views for the top (LEF, Liberty per corner, GDS, netlist, SPEF) |
| `make top-final`, `make top-eco` | the top through placement, clock tree, routing and GDS on the engine's views, then its post-route ECO with the routed engine's views |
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
