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

The picture shows the routed engine after its ECO (`engine_eco_2`): the two
coordinate SRAMs along the port edge at the bottom, the weight SRAM on the far
edge, and the logic between them. The placed top is in
`doc/blackfish_tf_placed.png`.

**The design is not signed off.** Both levels have been taken through clock
tree, routing, a post-route ECO and GDS and through a whole `signoff` run
each, so that the misses are known by class. The engine of the current RTL
(carry-select sums, rebuilt from a clean folder in `engine_route_13`, ECO in
`engine_eco_2`) was judged in `engine_signoff_4`: setup misses by 0.737 ns at
the aged slow corner and slew, capacitance, clock slew and size are open,
while hold, DRC, LVS, antenna, equivalence, the register comparison with the
RTL, IR drop, power and the function checks pass. The top was routed on an
abstract of that engine with pin corridors (`top_route_10`), given its ECO
with the routed engine's views, and judged in `signoff_top_5`. The RTL is not
frozen: the engine misses its cycle budget by about 30% and its clock by
0.74 ns routed.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.737 ns after the post-route ECO (602 of 13,805 endpoints, TNS -98.2 ns), scalar unit register-read control into left_count; -1.241 ns before it; -0.212 ns at the slow corner | `engine_signoff_4` on `engine_route_13` and `engine_eco_2`, RTL of b210e1b |
| Engine setup WNS after placement, current RTL | >= -0.36 ns at placement | -0.534 ns (TNS -28.6 ns); after the tree -0.26 ns in the flow's own view | `etime_27` (45e8b69), `engine_route_13` |
| Engine hold WNS, routed | >= 0 ns | +0.045 ns (fast corner), +0.122 ns at the aged slow corner, after the ECO gave the memories' clock branch a strong driver; -0.493 ns before it | `engine_signoff_4`, `engine_signoff_3` |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | -0.790 ns (15 of 4,724 endpoints, tag_release to read_enable[3]); recovery -0.793 ns at the AXI read data; hold passes | `signoff_top_5` on `top_route_10` and its ECO |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0); before repair only engine `rst_n` pins fail | `trtl_26`, 8e97f41 |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `sched_21`, 5aa0d01 |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top | model at 5aa0d01, `sched_21` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench | model at 5aa0d01, `sched_21` |
| Engine size (signoff size check) | at most 54,000 cells | 68,261 cells, buffers and ties aside, half of them in the scalar unit | `engine_signoff_4` |
| Top own size | 11,000 cells (plan) | 8,266 cells without buffers; 2,019 flops in four chains of at most 505 | `trtl_26`, 8e97f41 |
| Precision | rms error below 0.1 of the spread | 0.007 to 0.080 of the spread | `python3 model/precision.py --tracks 40 --draws 25` |
| Scan chains | four per level, at most 1,000 flops | the engine's four chains of up to 1,708 flops (6,843 in all); the top's four of 505 and 506; all 20 chains of the top flush | `scan_shift_3` on the ECO results |
| Flat timing, both levels routed | >= 0 ns | setup -0.793 ns at the aged slow corner; hold passes at every corner (+0.021 ns) | `checks_26` |
| Clock skew, flat | 0.6 ns | 0.542 ns at the aged slow corner over 29,345 registers of both levels (both routed, after both ECOs) | `checks_25` |
| Insertion delay, flat | 5.1 ns | 3.781 ns | `checks_25` |
| Idle against full-load power | 15% | 3.2% (routed top of `top_route_8`, engine clock-tree database) | `checks_19` |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass (the register miss of `engine_signoff_2` is mended in the RTL, `so_rtl_2`) | `engine_signoff_4` |
| Engine coverage | 90% of lines and branches | 99.33% and 99.01% | `engine_signoff_4` |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 (survivors 17, 95 and 109) | `engine_signoff_4` |
| Top gate-level simulation | every run on both netlists | 22 of 24 items; the latency run fails on both netlists as on RTL | `signoff_top_5` |
| IR drop | 1.8% engine, 1.2% top | both pass; engine 107.47 mW, top 455.16 mW with the four engines | `engine_signoff_4`, `signoff_top_6` |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/`. The routed engine of `engine_route_13` and its ECO are of
the RTL of b210e1b. The residual unit's RTL was mended since (506c805) without
a change of logic, and the register comparison of `engine_signoff_4` checks
that netlist against the mended RTL. The top of `top_route_10` was placed,
given its tree and routed on views of the engine's clock-tree database, and
only its ECO and sign-off use the routed engine's views.

## What is open

Every miss stands in `signoff/pending` with its figure. The main ones:

- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`), and
  with it the top's latency run, coverage, mutants and gate-level latency run.
- Engine setup -0.737 ns at the aged slow corner after the ECO, in the scalar
  unit's register-read control and shift counts (`engine_signoff_4`). The
  flow repairs against its own extraction, which reads 12% less capacitance
  than sign-off's slow corners, so the next build must repair with that
  margin before the tree.
- Engine slew on 553 pins and two capacitance pins at the weight memory's read
  data. The ECO repairs no slew, because new nets carry no wire in its view
  (`engine_eco_1`).
- The engine's 6,843 flops do not fit four chains of 1,000; it needs at least
  seven, which changes the scan ports of both levels.
- The engine is 68,261 cells against 54,000.
- The top (`signoff_top_5`): setup -0.790 ns from the reorder buffer's
  tag_release to read_enable[3] and recovery -0.793 ns from the control reset
  synchronizer to the AXI read data registers, 59 slew pins at the engine
  inputs. The shorts and spacing faults at the engines' port edges are gone
  with the pin corridors of the engine abstract.
- The clock trunks leave Metal5 and TopMetal1 for 7 to 9 um between each
  engine's clock buffer and its pin (`checks_24`).
- The idle power check has not been run with the routed engine.
- The outlines are derived but not yet built: at 54% the engine would be
  2,321.60 x 1,035.72 um, and the top's spine would then be 2 um short of the
  two reorder memory bands (see the plan's Floorplan section). The RTL is not
  frozen.

## Building

The tools are those of this machine: the `signoff` command (the project's
sign-off, which the project needs and does not wrap), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Tcl and Python 3 with NumPy, and the IHP SG13G2 kit in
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
| `tests/engine/run.sh` | the engine against the reference model on every vector set |
| `tests/top/run.sh` | the top's datapath with stand-in engines, against a cycle model of the dispatcher |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/` from the model |
| `python3 tb/gen_config_change.py`, `python3 tb/gen_bench_cases.py` | regenerate the bench's own sets in `tests/cases/` (configuration change, stereo pairs, phi0 wrap, wide hits) from the model |

## Documents

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the engine arithmetic (`doc/engine.rst`) and the design
review table (`doc/design_review.rst`).
