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
(`full_11`, converted from the flow's report picture as `make routed-pictures`
does): the two coordinate SRAMs along the port edge at the top (north), the
weight SRAM on the far edge, the logic between them and the TopMetal1 straps
over all. The routed top of `full_11`, on that engine's views, is in
`doc/blackfish_tf_routed.png`, the placed top in `doc/blackfish_tf_placed.png`.

**The design is not signed off.** The latest build (`full_11`) started from an empty
folder on a new machine: the engine in the working copy with its stages as at ba95ce7
(its inputs are the same at ab09245), then the top at ab09245 on that engine's views,
the steps of `make signoff` by hand. Both sign-off runs compared the lock. Since
ba95ce7 both levels put an antenna diode beside each input of a hardened block and
beside each gate that a block drives (plan, Layers, power and clock tree;
`runs/block_antennas.rst`), and the strict antenna check (`make
check-antennas-strict`) reads each level's GDS with a copy of the kit's deck that
counts a driver or diode only from the metal that joins it.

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

The engine ends SIGNOFF OPEN with 26 passed (`signoff_engine_full_11`): setup misses
by 0.0918 ns at the aged slow corner on one endpoint of the scalar register file, and it
is 68,041 cells against 54,000, both on their pending rows; electrical, antenna, DRC, LVS
and IR pass, and the strict antenna check passes on its GDS (`ant_engine_full_11`). The
top ends SIGNOFF FAIL (`signoff_top_full_11`) with 24 passed. Its electrical check fails
on three scan input port nets over the 0.9 ns data limit (worst 1.072 ns), whose global
route detoured over a reorder memory; that miss now stands in the pending list, and the check reads OPEN with it (`signoff_top_full_11b`, `--only electrical`, on the top built again from the same views). No clock
pin is over the 0.5 ns clock limit. Setup passes at every corner (+0.117 ns at the aged
slow corner), hold passes (+0.109 ns), and routing, LVS, DRC, the flow's antenna check,
IR and faults pass; the bench and gate-level latency runs, coverage, mutants, levels and
goals are open. The strict antenna check fails on the top's GDS at two inputs of
`u_engine0` (`ant_top_full_11`, Known issues). The top is open on the engine's verdict
and on the cycle budget. The RTL
is not frozen: the engine misses its cycle budget by about 30%, and a model study
(`sched_25`) finds that only a pool of six lanes with a shorter product latency and one
Newton step reaches it.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.0918 ns after the seven-round post-route ECO (1 of 13,809 endpoints), u_scalar/u_power_iteration/spread_q[18] into u_scalar/register_q[1260]; the ECO's rounds gave -0.700 (before), -0.170, -0.054 and -0.092 ns routed in the flow's view; `full_6` ended at -0.1026 ns on the same register | `signoff_engine_full_11` (`full_11`), ab09245 |
| Engine setup WNS after placement | >= -0.36 ns at placement | -0.184 ns (TNS -2.55 ns), `scripts/report_placed_timing.tcl` on the placement of `full_2` | `etime_28`, 4a9891e |
| Engine setup WNS after the tree, flow's view at sign-off's capacitance | (no limit of its own) | -0.700 ns on the extracted engine before the ECO (-0.725 ns in `full_6`, -0.500 ns in `full_5`) | `full_11`, ab09245 |
| Engine hold WNS, routed | >= 0 ns | +0.0993 ns (fast corner), with the ECO's hold margin of 80 ps | `signoff_engine_full_11`, ab09245 |
| Engine slew, capacitance and fanout | 0.9 ns, Liberty limits | every pin within its limit; nearest u_store/u_coord_xy/u_mem/A_ADDR[1] at 0.5827 ns against its own 0.5952 ns (aged slow corner) | `signoff_engine_full_11`, ab09245 |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | +0.117 ns at the aged slow corner and +0.302 ns at the slow corner (func), on scan_in[16] into u_engine1; shift +13.089 ns; +0.0704 ns in `full_10` | `signoff_top_full_11` (`full_11`), ab09245 |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0) on the top of 8e97f41; not measured at placement in this build | `trtl_26`, 8e97f41 |
| Top slew | 0.9 ns data, 0.5 ns clock | 7 pins over at the aged slow corner and 4 at the slow corner, worst ANTENNA_162/A and wire7048/A at 1.072 ns: the port nets scan_in[21], scan_in[10] and scan_in[26], detoured in global route (pending); no clock pin over 0.5 ns, clk carrying 0.128 pF | `signoff_top_full_11`, ab09245 |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `full_2`, 4a9891e |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top; 355 in a model study at six lanes with product latency 5 and one Newton step | model at 5aa0d01, `sched_21`, `sched_25` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench; 455 + 14 in the same study | model at 5aa0d01, `sched_21`, `sched_25` |
| Engine size (signoff size check) | at most 54,000 cells | 68,041 cells, buffers and ties aside, half of them in the scalar unit; register widths from interval bounds (`size_study`, not merged) give 66,750 in synthesis | `signoff_engine_full_11`, ab09245 |
| Top own size | 11,000 cells (plan) | 8,253 logic cells | `full_2`, 4a9891e |
| Precision | rms error below 0.1 of the spread | rms error 0.006 to 0.080 of the spread over 1,000 candidates with and without one outlier; the outlier dropped in 999 of 1,000 | `prec_1` (`python3 model/precision.py --tracks 40 --draws 25`), eeaa446 |
| Scan chains | at most 1,000 flops a chain | the engine's 8 chains of 854 and 855 flops; the top's own 4 of 527 and 528; all 36 chains of the top flush | `checks_full_10` (scan shift), b7411bf |
| Flat timing, both levels routed | >= 0 ns | setup -0.273 ns at the aged slow corner (TNS -0.90 ns) and -0.128 ns at the slow corner in func, all of it across the boundary: the scan inputs into the engines' scan data inputs (scan_in[16] into u_engine1); hold +0.077 ns at the fast corner; shift passes | `checks_full_11` (flat timing), ab09245 |
| Reset crossings | no path from one reset's synchronizer through a clear or set arc into the other domain | none at any corner on `full_6`, `full_9` and `full_10`; 32 control and 104 core register inputs on `full_6_old` (the RTL before 5124184), 24 and 11 of them with negative setup slack at the aged slow corner (worst -1.922 ns into axi_rdata[10]) | `rxcheck_5` (`full_6`, 3192007), `rxcheck_6` (`full_9`, 37bc8a6), `rxcheck_7` (`full_10`, b7411bf), `rxcheck_4` (`full_6_old`, f846d14) |
| Clock skew, flat | 0.6 ns | 0.501 ns at the aged slow corner over 29,442 registers (3.123 to 3.624 ns); 0.483 ns at the slow corner; 0.478 ns in `full_10` | `checks_full_11` (clock tree), ab09245 |
| Insertion delay, flat | 5.1 ns | 3.841 ns; 4.710 ns in `full_10`, where every register of both levels was about 0.85 ns later, so the difference lies ahead of the root's branches (the clk wire of `full_10` was not measured) | `checks_full_11` (clock tree), ab09245 |
| Clock trunk on Metal5 and TopMetal1 | every trunk net | 6 nets with shapes beyond pin access, as in `full_10` and `full_6`: the four engine pin nets, clk_root_net and clk | `checks_full_11` (clock trunk), ab09245 |
| Idle against full-load power | 15% | 3.4% (15.61 mW idle against 461.85 mW under full load, standard cells of both routed levels at the typical corner); 3.4% in `full_6`, 3.1% in `full_5c` | `checks_full_10` (idle power), b7411bf |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass; the strict antenna check passes (one gate at 200.0 on Metal3, which stands) | `signoff_engine_full_11`, `ant_engine_full_11`, ab09245 |
| Top DRC, LVS, antenna, equivalence | clean | pass, with routing, parasitics, clocks, crossings and faults; the strict antenna check fails at two inputs of u_engine0 (Known issues) | `signoff_top_full_11`, `ant_top_full_11`, ab09245 |
| Engine coverage | 90% of lines and branches | 99.24% and 98.66% | `signoff_engine_full_11`, ab09245 |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20; the same two survive as before: survivor 95 cannot be shown by any input, and survivor 17 by no input of the vector sets (`mut_17`, `runs/bench.rst`) | `signoff_engine_full_11`, ab09245 |
| Top gate-level simulation | every run on both netlists | every run but the latency run passes on both netlists, the reset run among them; that run fails as on RTL | `signoff_top_full_11`, ab09245 |
| IR drop | 1.8% engine, 1.2% top | engine 0.097% at 107.42 mW, top 0.440% at 456.55 mW with the engines counted | `signoff_engine_full_11`, `signoff_top_full_11`, ab09245 |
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
`full_11` started from an empty folder in the working copy after the machine was
replaced; its engine was built once and its top on that engine's views, and its
clock-trunk, clock-tree and flat-timing checks ran one after another beside the
top's sign-off run (scan shift, reset crossings and idle power were not run on it).
Its top was built a second time from the same views after `make routed-pictures`
had rebuilt it from the engine's unrouted database (`top_rebuild_11`).

## Known issues

These break the kit's rules or the project's own limits where the sign-off command
does not show it; each is named as its check names it:

- fit_engine:antenna (strict deck, `make check-antennas-strict LEVEL=fit_engine`):
  passes on `full_11` (`ant_engine_full_11`); one gate, of the cell `_2374_`
  (sg13g2_nor2_1, away from the memories), reads 200.0 on Metal3 against 200,
  which stands (a ratio up to 220 may).
- blackfish_tf:antenna (strict deck, `make check-antennas-strict
  LEVEL=blackfish_tf`): fails on `full_11` (`ant_top_full_11`) at two inputs of
  `u_engine0`: `u_engine0/wr_hit[23]` (the engine's hold cell `hold42613` at the
  pin) 483.3 on Metal2 and `u_engine0/wr_hit[0]` (`input5372`) 270.1 on Metal2,
  against 200. At Metal2 no diffusion is joined to either gate: the top's diode
  beside each of these engine inputs joins the net only through a higher metal,
  and inside the engine the pin reaches the gate with no diode of its own.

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
- The top's scan inputs scan_in[21], scan_in[10] and scan_in[26] are over the
  0.9 ns data slew limit (worst 1.072 ns, `signoff_top_full_11`): the lower
  channel has no rows, so the SDC's port driver drives the wire up the channel
  to the first cell in the spine, and global route took these three about
  710 um west over `u_rob0` and back (0.38 to 0.44 pF against 0.12 to 0.30 pF
  on the other scan inputs). Routes of the same placement with other diode sets
  detoured other scan inputs (`grt_v1`, `grt_v2`): the crowding is where the
  channel meets the spine.
- Engine setup -0.0918 ns at the aged slow corner (`full_11`, 1 endpoint), from
  the power iteration's `spread_q` into the scalar register file, as in `full_6`
  (-0.1026 ns). The ECO's repair rounds read -0.170, -0.054 and -0.092 ns once
  routed again; the last endpoints want an ECO on the routed engine that is
  routed again only where it changed.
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
| `make ci` | the test command: lock, technology setup, vector and micro-program regeneration, bench on both levels, engine against the model, top datapath test, four-state reset simulation, the strict antenna check on its three test cases, engine through global placement with its checks, early sign-off checks of both levels |
| `make signoff` | every level to GDS and views, `signoff run` on each, then the own checks (scan shift, clock tree, clock trunk, flat timing, reset crossings, idle power, floorplan and utilization, reset simulation, strict antennas); hours |
| `make tech` | the long-life technology setup (aged slow corner) from the installed kit |
| `make engine-place` | engine synthesis, floorplan, grid, scan and placement |
| `make engine-views` | the engine through clock tree, routing, the post-route ECO (`make engine-eco`), GDS and its views for the top (LEF, Liberty per corner, GDS, netlist, SPEF) |
| `make top-final`, `make top-eco` | the top through placement, clock tree, routing and GDS on the engine's views, then its post-route ECO with the routed engine's views |
| `make check-antennas-strict LEVEL=fit_engine` (or `blackfish_tf`) | the kit's antenna deck, copied at run time so that a driver or diode counts only from the metal that joins it to the gate, on the level's final GDS; a metal ratio up to 220 stands, anything else over the rule fails; over half an hour a level |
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
