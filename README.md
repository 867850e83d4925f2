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

The picture shows the routed engine (run `engine_signoff_1`, the routing of which `engine_route_4` repeats with the rows under the memories cut): the two
coordinate SRAMs along the port edge at the bottom, the weight SRAM on the far
edge, and the logic between them. The placed top is in
`doc/blackfish_tf_placed.png`.

**The design is not signed off.** Both levels have been taken through clock
tree, routing and GDS, the engine through a whole `signoff` run on the RTL of
ddd91a8 (23 of its checks pass on `engine_route_4`) and the top through one on
views of the engine's clock tree database (`signoff_top_3`, 14 checks pass,
DRC, LVS, power and IR drop not judged for want of the engine's GDS), so that
the misses are known by class. The engine on the current RTL has been built
through global routing (`engine_route_9`); its detailed route had not ended
when these figures were taken. The RTL is not frozen: the engine misses its
clock by 3 to 5.6 ns and its cycle budget by about 30%, and both need RTL work
before the outlines can be fixed.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -6.807 ns (3,482 endpoints, TNS -9,695 ns) | `engine_route_4`, RTL ddd91a8, flow 1b7c099 |
| Engine setup WNS after its clock tree and at global routing, RTL of 616ee2b | >= 0 ns | -4.13 ns (TNS -23,531 ns) after the tree, -3.07 ns at global routing, no overflow | `engine_route_9`, 616ee2b |
| Engine setup WNS after placement, current RTL | >= -0.36 ns at placement | -0.534 ns (TNS -28.6 ns), timing-driven global placement; -0.482 ns at 65d684f (`etime_26`) | `etime_27`, RTL 45e8b69 |
| Engine hold WNS, routed | >= 0 ns | +0.089 ns | `engine_route_4` |
| Top setup WNS, routed (engines by views of their clock tree database, estimate) | >= 0 ns | -0.694 ns (13 of 4,720 endpoints, at the core clock gate's enable); hold +0.021 ns; 0 route violations, 0 antenna violations | `signoff_top_3`, 9b090d6 |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0); before repair only engine `rst_n` pins fail | `trtl_26`, 8e97f41 |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `sched_21`, 5aa0d01 |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top | model at 5aa0d01, `sched_21` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench | model at 5aa0d01, `sched_21` |
| Engine size (signoff size check) | at most 54,000 cells | 64,975 cells, buffers and ties aside; 68,271 in the flow's synthesis of 45e8b69, half of them in the scalar unit | `engine_route_4`, RTL ddd91a8; `etime_27` |
| Top own size | 11,000 cells (plan) | 8,266 cells without buffers; 2,019 flops in four chains of at most 505 | `trtl_26`, 8e97f41 |
| Precision | rms error below 0.1 of the spread | 0.007 to 0.080 of the spread | `python3 model/precision.py --tracks 40 --draws 25` |
| Scan chains | four per level, at most 1,000 flops | engine chains of up to 1,662 (6,646 flops); the top's four of 504 and 505; all 24 flushed | `engine_route_9`; `checks_17`, 73d870c |
| Clock skew, flat | 0.6 ns | 0.280 ns (estimate: engine at its clock tree, placement parasitics) | `checks_14` (top routed), bc812ca |
| Insertion delay, flat | 5.1 ns | 3.655 ns (estimate, as above) | `checks_14` |
| Idle against full-load power | 15% | 4.3% (clock-tree databases, placement parasitics) | `checks_6` |
| Engine DRC, LVS, antenna, equivalence | clean | pass (the first run, `engine_signoff_1`, had Metal1 rails across the SRAMs) | `engine_route_4` |
| Engine coverage | 90% of lines and branches | 99.59% and 99.54% | `bench_6`, 014602e |
| Engine mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `bench_6`, 014602e |
| Top gate-level simulation | every run on both netlists | 11 of 12 runs from all four starts; latency fails as on RTL | `bench_10`, netlists of `trtl_29` (RTL 8e97f41) |
| IR drop | 1.8% engine, 1.2% top | 0.09% in the engine at 87.3 mW; top not measured | `engine_route_4` |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/`. The engine's routed database and its whole sign-off run
are of the RTL at ddd91a8; the later RTL has been timed through its clock tree
and global route only (`engine_route_9`), and the RTL of the last engine
timing work through placement (`etime_21`).

## What is open

Every miss stands in `signoff/pending` with its figure. The main ones:

- Engine timing. After placement the worst paths are the NORM spread into
  the register write and the shift counts behind the register read
  (-0.534 ns, `etime_27`, `runs/engine_timing.rst`).
- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`).
- The engine's 6,775 flops (`etime_21`) do not fit four chains of 1,000; it
  needs at least seven.
- The clock trunks, which still leave Metal5 and TopMetal1 (`checks_15`).
  Skew and insertion delay pass on the engine's clock tree database and must
  be checked again on the routed engine (`runs/own_checks.rst`).
- The top routes clean on views of the engine's clock tree database
  (`top_route_8`), and its sign-off run (`signoff_top_3`) fails on setup at
  the core clock gate's enable (-0.694 ns) and on 339 slew misses. DRC, LVS,
  power and IR drop were not run, because no routed engine and so no engine
  GDS exists in that build (`runs/top_route.rst`).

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
| `make engine-views` | the engine through clock tree, routing, GDS and its views for the top (LEF, Liberty per corner, GDS, netlist, SPEF) |
| `make top-final` | the top through placement, clock tree, routing and GDS on the engine's views |
| `tests/engine/run.sh` | the engine against the reference model on every vector set |
| `tests/top/run.sh` | the top's datapath with stand-in engines, against a cycle model of the dispatcher |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/` from the model |
| `python3 tb/gen_config_change.py`, `python3 tb/gen_bench_cases.py` | regenerate the bench's own sets in `tests/cases/` (configuration change, stereo pairs, phi0 wrap, wide hits) from the model |

## Documents

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the engine arithmetic (`doc/engine.rst`) and the design
review table (`doc/design_review.rst`).
