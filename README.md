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
(`engine_eco_5`, converted from the flow's report picture as
`make routed-pictures` does): the two coordinate SRAMs along the port edge at
the top (north), the weight SRAM on the far edge, the logic between them and
the TopMetal1 straps over all. The routed top (`top_route_14`) is in
`doc/blackfish_tf_routed.png`, the placed top in `doc/blackfish_tf_placed.png`.

**The design is not signed off.** The engine was built again on the RTL of
506c805 with its port edge on the north, leaf names for the buffers the flow
inserts and a clock-tree repeater every 200 um (`engine_route_16`, ECO
`engine_eco_5`, judged in `engine_signoff_8` and, whole and alone on the machine, in `engine_signoff_9`: SIGNOFF OPEN, 24 passed). It misses
setup by 0.342 ns at the aged slow corner on 155 endpoints in the scalar unit
(-0.560 ns in `engine_signoff_7`); the slow corner now passes (+0.148 ns) and
hold is +0.092 ns. It has 11 slew pins, one clock buffer over the fanout
limit, one net that sign-off reads with partial parasitics, and 67,941 cells
against 54,000. LVS, equivalence, antenna, IR drop, power, the bench,
coverage, gate-level runs and mutants pass. Its first sign-off run was killed by
the kernel for memory in its DRC step, with every other step judged; the
whole run was repeated alone (`engine_signoff_9`), with the same figures and
DRC passing. The top was built again on the new
engine's views (`top_route_14`) with its ECO's hold round in a session with
the fast corner alone: it added 11 cells, where the mixed view of `top_eco_6`
added about 300. The top's floorplan check now passes (N and FS). The top's
sign-off run on it (`signoff_top_12`) misses setup by 0.179 ns on one
endpoint and has 3 slew pins; its hold (+0.061 ns), DRC and antenna pass,
and its LVS, which failed there only inside the engines while no complete
engine run stood, passes once `engine_signoff_9` stands (`signoff_top_13`).
The RTL is not frozen: the engine misses its cycle budget by about 30% and its
clock by 0.342 ns routed.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.342 ns after the two-round post-route ECO (155 of 13,805 endpoints, TNS -18.1 ns), u_scalar/fields[0] to zero_flag; -0.828 ns on the extracted engine before the ECO; the slow corner passes (+0.148 ns) | `engine_signoff_8` on `engine_route_16` and `engine_eco_5`, 88fa527 (RTL of 506c805) |
| Engine setup WNS after placement, current RTL | >= -0.36 ns at placement | -0.534 ns (TNS -28.6 ns); not measured at placement in this pass's build | `etime_27` (45e8b69) |
| Engine setup WNS after the tree, flow's view at sign-off's capacitance | (no limit of its own) | -0.21 ns (TNS -5.9 ns) after the tree's repair; -0.525 ns at global route | `engine_route_15`, 4c9e71e |
| Engine hold WNS, routed | >= 0 ns | +0.092 ns (fast corner) | `engine_signoff_8`, 88fa527 |
| Engine slew, capacitance and fanout | 0.9 ns, Liberty limits | 11 pins over 0.9 ns at the aged slow corner (worst 1.36 ns in the power iteration); clkbuf_0_clk_ingress_regs/X drives 32 against a fanout of 8; capacitance passes | `engine_signoff_8`, 88fa527 |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | -0.179 ns (1 of 4,722 endpoints), reorder buffer write_tag[1] to read_enable[3]; the slow corner and hold (+0.061 ns) pass; -0.095 ns in `signoff_top_11` | `signoff_top_12` on `top_route_14`, 106e39c |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0) on the top of 8e97f41; not measured at placement in this pass's build | `trtl_26`, 8e97f41 |
| Top slew | 0.9 ns | 3 pins over at the aged slow corner, worst 0.980 ns at a scan input of the reorder buffer | `signoff_top_12`, 106e39c |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `engine_signoff_7`, `signoff_top_11`, 53213c3 |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top | model at 5aa0d01, `sched_21` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench | model at 5aa0d01, `sched_21` |
| Engine size (signoff size check) | at most 54,000 cells | 67,941 cells, buffers and ties aside, half of them in the scalar unit | `engine_signoff_7`, 53213c3 |
| Top own size | 11,000 cells (plan) | 8,253 logic cells | `signoff_top_12`, 106e39c |
| Precision | rms error below 0.1 of the spread | rms error 0.006 to 0.080 of the spread over 1,000 candidates with and without one outlier; the outlier dropped in 999 of 1,000 | `prec_1` (`python3 model/precision.py --tracks 40 --draws 25`), eeaa446 |
| Scan chains | four per level, at most 1,000 flops | the engine's four chains of up to 1,708 flops (6,831 in all); the top's four of 505 and 506; all 20 chains of the top flush | `scan_shift_6` on the ECO results, 53213c3 |
| Flat timing, both levels routed | >= 0 ns | setup -0.342 ns at the aged slow corner inside the engines (TNS -72.62 ns over the four), +0.005 ns at the slow corner; across the boundary the worst is +0.009 ns (scan_in[18] into u_engine3); hold passes at every corner (+0.048 ns) | `checks_45`, 88fa527 |
| Clock skew, flat | 0.6 ns | 0.378 ns at the aged slow corner over 29,345 registers of both levels | `checks_44`, 88fa527 |
| Insertion delay, flat | 5.1 ns | 3.581 ns | `checks_44`, 88fa527 |
| Idle against full-load power | 15% | 3.0% (13.80 mW idle against 465.18 mW under full load, standard cells of both routed levels at the typical corner) | `checks_39`, 53213c3 |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass | `engine_signoff_7`, 53213c3 |
| Top DRC, LVS, antenna, equivalence | clean | DRC, antenna and equivalence pass (`signoff_top_12`); LVS passes with the engine taken as passed from `engine_signoff_9` (`signoff_top_13`, LVS and levels only); in `signoff_top_12` it failed inside the engines while no complete engine run stood | `signoff_top_12`, 106e39c; `signoff_top_13`, d7a5414 |
| Engine coverage | 90% of lines and branches | 99.33% and 99.01% | `engine_signoff_7`, 53213c3 |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20; survivors 17 and 95 are equivalent by the reasoning in `runs/bench.rst` | `mutants_2` (4c9e71e), `engine_signoff_7` (53213c3) |
| Top gate-level simulation | every run on both netlists | 22 of 24 items; the latency run fails on both netlists as on RTL | `signoff_top_12`, 106e39c |
| IR drop | 1.8% engine, 1.2% top | engine 0.11% at 107.45 mW (`engine_signoff_9`), top 0.21% with no engine power counted, since the engine had no complete run when the top ran (0.45% with 461.72 mW in `signoff_top_11`) | `engine_signoff_9`, d7a5414; `signoff_top_12`, 106e39c |
| Outlines at 54% and 52% (derived, not yet built for the engine) | | engine die 2,350.40 x 1,043.28 um (2,452,125 um2, derived on `engine_eco_3`), top die 4,735.68 x 2,370.06 um (11,223,846 um2, built) | plan, Outline (`engine_eco_3`, 2f71f68); `top_route_13`, 53213c3 |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/`. The machine was replaced before this pass, so every result
above comes from one build that started from an empty folder.

## What is open

Every miss stands in `signoff/pending` with its figure. The main ones:

- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`), and
  with it the top's latency run, coverage, mutants and gate-level latency run.
- Engine setup -0.342 ns at the aged slow corner after the two-round ECO,
  on paths through the scalar unit's register read and write
  (`engine_signoff_8`); -0.560 ns in `engine_signoff_7`. The ECO's sizing
  round reached -0.215 ns in its own view, and routing its nets again lost
  the rest, as in `engine_eco_4` (`wires_1`, `runs/engine_route.rst`).
- Engine slew on 11 pins, worst 1.36 ns in the power iteration
  (`engine_signoff_8`).
- Inserted buffers carry leaf names since 02462ba, and no ECO session of
  `engine_eco_5` printed STA-1650 (1,001 times in `engine_eco_4`). Sign-off
  of `engine_signoff_8` reads one net, `u_scalar/net37855`, with partial
  parasitics at every corner while LVS passes; its cause is not diagnosed.
- The engine tree's ingress root buffer drives 32 pins against a fanout of 8
  (`engine_signoff_8`), since the tree was built with a repeater every
  200 um; the flow does not split clock nets after the engine's tree.
- The engine's 6,843 flops do not fit four chains of 1,000; it needs at least
  seven, which changes the scan ports of both levels.
- The engine is 67,941 cells against 54,000.
- The top misses setup by 0.179 ns on 1 endpoint at the memory read
  enable and has 3 slew pins (`signoff_top_12`).
- The clock trunks leave Metal5 and TopMetal1 between each engine's clock
  buffer and its pin and on one shape each of clk_root_net and clk
  (`checks_43`, 6 misses).
- The top's ECO repairs hold in a round of its own with the fast corner
  alone (88fa527); in `top_route_14` that round read -0.019 ns on 12
  endpoints and added 11 cells. The engine's ECO still repairs hold with its
  three corners loaded; it has one clock and no generated clock.
- The top's floorplan check passes with the engines N below the spine and
  FS above it (`checks_42`), now that the engine's port edge is its north
  edge.
- `make signoff` ran as one command on a clean checkout of 0b0c228
  (`full_1`) and ended with 9 steps passed and 3 failed on the known misses;
  it has not been run on this pass's commits. The engine of this pass was
  built by make, stage by stage, in a build folder that held only the
  technology setup, and the top on its views.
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
