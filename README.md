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
(`engine_eco_6`, converted from the flow's report picture as
`make routed-pictures` does): the two coordinate SRAMs along the port edge at
the top (north), the weight SRAM on the far edge, the logic between them and
the TopMetal1 straps over all. The routed top (`top_route_15`) is in
`doc/blackfish_tf_routed.png`, the placed top in `doc/blackfish_tf_placed.png`.

**The design is not signed off.** This pass built the engine again from its
clock tree on the placement of `engine_route_16` (RTL of 506c805), with every
clock net over the fanout limit split after the tree, useful skew at the end
of the post-route ECO's sizing and a third ECO round for the drivers
(`engine_route_17`, ECO `engine_eco_6`, judged in `engine_signoff_10`: SIGNOFF
FAIL with 24 passed, failed only on three pending rows that nothing failed
under any more, which are removed; `engine_pending_1` passes those steps).
Its fanout, slew and parasitics misses are gone, and hold is +0.067 ns. It misses
setup by 0.592 ns at the aged slow corner on 104 endpoints and by 0.124 ns
at the slow corner, on the scalar unit's register read into
`function_asin_index`: the ECO's view reached -0.197 ns and routing the
resized cells' nets again lost the rest (-0.342 ns on another path in
`engine_signoff_9`). It has 67,941 cells against 54,000. LVS, DRC,
equivalence, antenna, IR drop, power, the bench, coverage, gate-level runs
and mutants pass. The top was built again on the new engine's views
(`top_route_15`, ECO in four rounds with useful skew and a last drivers
round). Its sign-off run (`signoff_top_14`, SIGNOFF OPEN, 23 passed) misses setup by 0.033 ns on 2
endpoints and has 3 slew pins (0.991 ns); its hold (+0.075 ns), DRC, LVS, antenna and
equivalence pass, and its power (458.08 mW) and IR drop (0.44%) count the
engines again. The RTL is not frozen: the
engine misses its cycle budget by about 30% and its clock by 0.592 ns routed.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.592 ns after the three-round post-route ECO (104 of 13,805 endpoints, TNS -14.29 ns), u_scalar/address_low[96] to function_asin_index[0]; -0.124 ns at the slow corner (3 endpoints); -0.837 ns on the extracted engine before the ECO; -0.342 ns in `engine_signoff_9` | `engine_signoff_10` on `engine_route_17` and `engine_eco_6`, 37e5067 (RTL of 506c805) |
| Engine setup WNS after placement, current RTL | >= -0.36 ns at placement | -0.534 ns (TNS -28.6 ns); not measured at placement in this pass's build | `etime_27` (45e8b69) |
| Engine setup WNS after the tree, flow's view at sign-off's capacitance | (no limit of its own) | -0.25 ns (TNS -2.92 ns) after the tree's repair; -0.55 ns at global route | `engine_route_17`, 37e5067 |
| Engine hold WNS, routed | >= 0 ns | +0.067 ns (fast corner) | `engine_signoff_10`, 37e5067 |
| Engine slew, capacitance and fanout | 0.9 ns, Liberty limits | pass | `engine_signoff_10`, 37e5067 |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | -0.033 ns (2 of 4,723 endpoints), reorder buffer lower_held[2] to side_fit[0][76]; the slow corner (+0.365 ns) and hold (+0.075 ns) pass; -0.179 ns in `signoff_top_12` | `signoff_top_14` on `top_route_15`, 37e5067 |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0) on the top of 8e97f41; not measured at placement in this pass's build | `trtl_26`, 8e97f41 |
| Top slew | 0.9 ns | 3 pins over at the aged slow corner, worst 0.991 ns at u_reorder_buffer/_5258_/B and an antenna diode beside it | `signoff_top_14`, 37e5067 |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `engine_signoff_10`, `signoff_top_14`, 37e5067 |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top | model at 5aa0d01, `sched_21` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench | model at 5aa0d01, `sched_21` |
| Engine size (signoff size check) | at most 54,000 cells | 67,941 cells, buffers and ties aside, half of them in the scalar unit | `engine_signoff_10`, 37e5067 |
| Top own size | 11,000 cells (plan) | 8,253 logic cells | `signoff_top_14`, 37e5067 |
| Precision | rms error below 0.1 of the spread | rms error 0.006 to 0.080 of the spread over 1,000 candidates with and without one outlier; the outlier dropped in 999 of 1,000 | `prec_1` (`python3 model/precision.py --tracks 40 --draws 25`), eeaa446 |
| Scan chains | four per level, at most 1,000 flops | the engine's four chains of up to 1,708 flops (6,831 in all); the top's four of 505 and 506; all 20 chains of the top flush | `checks_51` on the ECO results, 37e5067 |
| Flat timing, both levels routed | >= 0 ns | setup -0.592 ns at the aged slow corner inside the engines (TNS -57.20 ns over the four), -0.245 ns at the slow corner; across the boundary the worst is +0.111 ns (scan_in[9] into u_engine1); hold passes at every corner (+0.036 ns) | `checks_49`, 37e5067 |
| Clock skew, flat | 0.6 ns | 0.519 ns at the aged slow corner over 29,345 registers of both levels (0.378 ns in `checks_44`; useful skew may add 0.15 ns) | `checks_48`, 37e5067 |
| Insertion delay, flat | 5.1 ns | 3.779 ns | `checks_48`, 37e5067 |
| Idle against full-load power | 15% | 2.7% (12.56 mW idle against 461.66 mW under full load, standard cells of both routed levels at the typical corner) | `checks_52`, 37e5067 |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass | `engine_signoff_10`, 37e5067 |
| Top DRC, LVS, antenna, equivalence | clean | pass, with the engine's GDS judged in `engine_signoff_10` | `signoff_top_14`, 37e5067 |
| Engine coverage | 90% of lines and branches | 99.33% and 99.01% | `engine_signoff_10`, 37e5067 |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20; survivors 17 and 95 are equivalent by the reasoning in `runs/bench.rst` | `mutants_2` (4c9e71e), `engine_signoff_10` (37e5067) |
| Top gate-level simulation | every run on both netlists | 22 of 24 items; the latency run fails on both netlists as on RTL | `signoff_top_14`, 37e5067 |
| IR drop | 1.8% engine, 1.2% top | engine 0.107% at 107.94 mW (`engine_signoff_10`), top 0.44% at 458.08 mW with the engines counted | `engine_signoff_10`, `signoff_top_14`, 37e5067 |
| Outlines at 54% and 52% (derived, not yet built for the engine) | | engine die 2,350.40 x 1,043.28 um (2,452,125 um2, derived on `engine_eco_3`), top die 4,735.68 x 2,370.06 um (11,223,846 um2, built) | plan, Outline (`engine_eco_3`, 2f71f68); `top_route_13`, 53213c3 |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/`. The machine was replaced before this pass, so every result
above comes from one build that started from an empty folder.

## What is open

Every miss stands in `signoff/pending` with its figure. The main ones:

- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`), and
  with it the top's latency run, coverage, mutants and gate-level latency run.
- Engine setup -0.592 ns at the aged slow corner and -0.124 ns at the slow
  corner after the three-round ECO (`engine_signoff_10`), on the scalar
  unit's register read into `function_asin_index`. The ECO's second round
  reached -0.197 ns in its own view and lost the rest once the resized
  cells' nets were routed again, as in every ECO so far; useful skew cannot
  take that register, whose own paths keep 0.05 ns at most
  (`runs/engine_route.rst`, `skew_2` to `skew_4`). The path needs an RTL
  change or a sizing whose view holds after routing.
- The engine's 6,843 flops do not fit four chains of 1,000; it needs at least
  seven, which changes the scan ports of both levels.
- The engine is 67,941 cells against 54,000.
- The top misses setup by 0.033 ns on 2 endpoints in the reorder buffer and
  has 3 slew pins (0.991 ns) at a reorder-buffer gate and an antenna diode
  beside it (`signoff_top_14`).
- The top's levels check is open with the engine's verdict.
- The clock trunks leave Metal5 and TopMetal1 between each engine's clock
  buffer and its pin, on one shape of clk_root_net and on three of clk
  (`checks_47`, 6 misses).
- `make signoff` ran as one command on a clean checkout of 0b0c228
  (`full_1`) and ended with 9 steps passed and 3 failed on the known misses;
  it has not been run on this pass's commits. The engine of this pass was
  built by make, stage by stage, from its tree on the placement of the
  previous build (the synthesis, floorplan and placement stamps were
  unchanged), and the top on its views.
- The engine's outline is derived but not built; the RTL is not frozen.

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
| `make signoff` | every level to GDS and views, `signoff run` on each, then the own checks (scan shift, clock tree, clock trunk, flat timing, idle power, floorplan and utilization, reset simulation); hours |
| `make tech` | the long-life technology setup (aged slow corner) from the installed kit |
| `make engine-place` | engine synthesis, floorplan, grid, scan and placement |
| `make engine-views` | the engine through clock tree, routing, the post-route ECO (`make engine-eco`), GDS and its views for the top (LEF, Liberty per corner, GDS, netlist, SPEF) |
| `make top-final`, `make top-eco` | the top through placement, clock tree, routing and GDS on the engine's views, then its post-route ECO with the routed engine's views |
| `make routed-pictures` | the pictures of both routed levels in `doc/`, from the flow's final view after each ECO |
| `tests/engine/run.sh` | the engine against the reference model on every vector set |
| `tests/top/run.sh` | the top's datapath with stand-in engines, against a cycle model of the dispatcher |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/` from the model |
| `python3 tb/gen_config_change.py`, `python3 tb/gen_bench_cases.py` | regenerate the bench's own sets in `tests/cases/` (configuration change, stereo pairs, phi0 wrap, wide hits) from the model |

## Documents

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the engine arithmetic (`doc/engine.rst`) and the design
review table (`doc/design_review.rst`).
