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
(`full_5`, converted from the flow's report picture as `make routed-pictures`
does): the two coordinate SRAMs along the port edge at the top (north), the
weight SRAM on the far edge, the logic between them and the TopMetal1 straps
over all. The routed top of the same build is in `doc/blackfish_tf_routed.png`,
the placed top in `doc/blackfish_tf_placed.png`.

**The design is not signed off.** The latest build, `full_5`, started from an empty
folder on a clean clone of 474e77e and ran the steps of `make signoff` by hand: the
engine to its views, both sign-off runs and the project's own checks. Its top was built
again after two later changes of the ECO's driver pass (`full_5c`, on 0be3df6; see
below). The line fit now registers its projection before the saturation (8b11793), which
took the engine's worst path of `full_4` (-0.217 ns) out; the engine ends SIGNOFF FAIL
with 25 passed: setup misses by 0.0565 ns at the aged slow corner (the pool into the
residual unit's accumulation), one memory address pin is 0.04 ns over its own slew
limit, and it is 68,041 cells against 54,000. The flat skew (0.537 ns) and flat hold
(+0.051 ns) now pass. The top ends SIGNOFF FAIL with 24 passed (`signoff_top_19`,
`full_5c`): one net that an engine's scan output drives along the spine is over the slew
limit; setup (+0.0335 ns), hold, routing and LVS pass; it is open on the engine's
verdict, the cycle budget (its latency run, coverage, mutants and gate-level latency run
wait on it) and its goals. The RTL is not frozen: the engine misses its cycle budget by
about 30%, and a model study (`sched_25`) finds that only a pool of six lanes with a
shorter product latency and one Newton step reaches it.

The code of main differs from the build of the engine in `full_5` in the ECO's driver
pass alone: it now also takes a pin over its own Liberty slew limit (fb04d44), tried on
`full_5`'s engine in a scratch folder (`eco_scratch_12`) and run at the top in `full_5c`,
not yet in an engine build. fed97a5 then gave that pass one target per net, the lowest
of 90% of its pins' limits and the pass's 0.72 ns slew target (`full_5c` drove nets over
a 0.9 ns limit only to 0.81 ns); on `full_5`'s engine it makes the same single change
(`eco_scratch_13`), and no build has run it. A pass that also buffered nets driven by a
block's pins (`full_5b`) was reverted.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine setup WNS, aged slow corner, routed | >= 0 ns | -0.0565 ns after the five-round post-route ECO (8 of 13,809 endpoints, TNS -0.186 ns), u_pool/product[39] through the residual unit's accumulation to u_residual/chi_sum[35]; +0.231 ns at the slow corner; -0.2168 ns in `full_4` on the line fit's `t_b`, which `full_5` saturates after its register; -0.023 ns after one more repair round in a scratch folder (`eco_scratch_12`) | `full_5`, 474e77e |
| Engine setup WNS after placement | >= -0.36 ns at placement | -0.184 ns (TNS -2.55 ns), `scripts/report_placed_timing.tcl` on the placement of `full_2` | `etime_28`, 4a9891e |
| Engine setup WNS after the tree, flow's view at sign-off's capacitance | (no limit of its own) | -0.12 ns after the tree's repair; -0.49 ns at global route; -0.500 ns on the extracted engine before the ECO (-0.67, -0.59 and -1.087 ns in `full_3` and `full_4`) | `full_5`, 474e77e |
| Engine hold WNS, routed | >= 0 ns | +0.085 ns (fast corner), with the ECO's hold margin of 80 ps; +0.020 ns in `full_4` with 50 ps | `full_5`, 474e77e |
| Engine slew, capacitance and fanout | 0.9 ns, Liberty limits | one pin over its own limit: u_store/u_coord_xy/u_mem/B_ADDR[2] at 0.636 ns against 0.595 ns, below the ECO driver pass's 0.72 ns target; the pass now takes pins over their own limit too (fb04d44), which mended it on `full_5`'s result in `eco_scratch_12`, not yet in a full build | `full_5`, 474e77e |
| Top setup WNS, routed, with the routed engine's views | >= 0 ns | +0.0335 ns at the aged slow corner, +0.288 ns at the slow corner; hold +0.078 ns; +0.077 ns in `full_4` | `signoff_top_19` (`full_5c`), 0be3df6 |
| Top setup WNS after placement (engine by its routed views) | >= -0.36 ns at placement | +0.122 ns (TNS 0) on the top of 8e97f41; not measured at placement in this build | `trtl_26`, 8e97f41 |
| Top slew | 0.9 ns | 7 pins over on one net, net2792, which `u_engine1/scan_out[2]` drives along the spine past 4 antenna diodes: 1.297 ns; no cell of the top drives it, so the ECO's driver pass leaves it; buffered at the engine's pin it passed but left spacing misses at the held trunk (`full_5b`, reverted); `full_4` passed | `signoff_top_19` (`full_5c`), 0be3df6 |
| Sustained rate | 90 cycles a candidate | 116.8 cycles a candidate (bench `test=workload`) | `full_2`, 4a9891e |
| Engine time, 24 hits, one refit | 360 cycles | 467 cycles (`python3 model/schedule.py`), 478 on the bench with the top; 355 in a model study at six lanes with product latency 5 and one Newton step | model at 5aa0d01, `sched_21`, `sched_25` |
| Latency, two refits, uncontended | 560 cycles | 598 + 14 = 612 cycles (model), 609 on the bench; 455 + 14 in the same study | model at 5aa0d01, `sched_21`, `sched_25` |
| Engine size (signoff size check) | at most 54,000 cells | 68,041 cells, buffers and ties aside, half of them in the scalar unit; register widths from interval bounds (`size_study`, not merged) give 66,750 in synthesis | `full_5`, 474e77e |
| Top own size | 11,000 cells (plan) | 8,253 logic cells | `full_2`, 4a9891e |
| Precision | rms error below 0.1 of the spread | rms error 0.006 to 0.080 of the spread over 1,000 candidates with and without one outlier; the outlier dropped in 999 of 1,000 | `prec_1` (`python3 model/precision.py --tracks 40 --draws 25`), eeaa446 |
| Scan chains | at most 1,000 flops a chain | the engine's 8 chains of 854 and 855 flops; the top's own 4 of 505 and 506 (`checks_63`); all 36 chains of the top flush | `checks_83` (`full_5c`), 0be3df6 |
| Flat timing, both levels routed | >= 0 ns | setup -0.170 ns at the aged slow corner (TNS -1.07 ns) and -0.023 ns at the slow corner, both across the boundary on scan_in[16] and scan_in[21] into engines' scan data inputs in func; -0.057 ns inside the engines, as the engine's own run; hold +0.051 ns at the fast corner (-0.004 ns in `full_4`) | `checks_86` (`full_5c`), 0be3df6 |
| Clock skew, flat | 0.6 ns | 0.537 ns at the aged slow corner over 29,353 registers (top 3.384 to 3.698 ns, engines 3.553 to 3.921 ns); 0.518 ns at the slow corner; 0.616 ns in `full_4`, where a register that the engine's useful skew delayed was the latest | `checks_82` (`full_5c`), 0be3df6 |
| Insertion delay, flat | 5.1 ns | 4.158 ns | `checks_82` (`full_5c`), 0be3df6 |
| Clock trunk on Metal5 and TopMetal1 | every trunk net | 6 nets with shapes beyond pin access, all from the top's routing before its ECO: the climb from each engine's Metal2 clock pin (3.78 um of Metal2, or 7.56 um of Metal4 at the flipped engines' pin buffers), clk_root_net (6.24 um of Metal3) and clk (112.9 um of Metal4 near the root), whose trunk rule global route took off; the ECO leaves the trunk as routed | `checks_81` (`full_5c`), 0be3df6 |
| Idle against full-load power | 15% | 3.1% (14.08 mW idle against 459.36 mW under full load, standard cells of both routed levels at the typical corner); 2.7% in `full_4` | `checks_87` (`full_5c`), 0be3df6 |
| Engine DRC, LVS, antenna, equivalence, registers against the RTL | clean | pass | `full_5`, 474e77e |
| Top DRC, LVS, antenna, equivalence | clean | pass, with routing and parasitics | `signoff_top_19` (`full_5c`), 0be3df6 |
| Engine coverage | 90% of lines and branches | 99.24% and 98.66% | `full_5`, 474e77e |
| Engine mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20; the same two survive as in `full_4`: survivor 95 cannot be shown by any input, and survivor 17 by no input of the vector sets (`mut_17`, `runs/bench.rst`) | `full_5`, 474e77e |
| Top gate-level simulation | every run on both netlists | every run but the latency run passes on both netlists; that run fails as on RTL | `signoff_top_19` (`full_5c`), 0be3df6 |
| IR drop | 1.8% engine, 1.2% top | engine 0.105% at 107.41 mW, top 0.438% at 455.70 mW with the engines counted | `full_5`, `signoff_top_19`, 0be3df6 |
| Outlines at 54% and 52% (derived, not yet built for the engine) | | engine die 2,350.40 x 1,043.28 um (2,452,125 um2, derived on `engine_eco_3`; built 2,274.56 x 1,005.48 um, 2,287,025 um2), top die 4,733.28 x 2,370.06 um (11,218,158 um2, built) | plan, Outline (`engine_eco_3`, 2f71f68); `full_5`, 474e77e; `full_5c`, 0be3df6 |

Runs are listed in `runs/runs.csv`, and the runs that decided something have a
record in `runs/`. `full_2`, `full_3`, `full_3b` and `full_5` each started from an
empty folder on a clean checkout. `full_2` ran `make signoff` as one command; the
others ran its steps by hand, side by side. `full_4` started from a copy of `full_3`'s
build. `full_5`'s top was built three times on the same engine views: at 474e77e
(`signoff_top_17`), with block-driven nets buffered (`full_5b`, reverted), and at
0be3df6 (`full_5c`), whose figures the table gives for the top.

## What is open

Every miss stands in `signoff/pending` with its figure. The main ones:

- Engine schedule, 467 cycles against 360 (`runs/engine_schedule.rst`), and
  with it the top's latency run, coverage, mutants and gate-level latency run.
  The model study `sched_25` finds no configuration of four or five lanes that
  reaches 360; six lanes with a product latency of 5 and one Newton step give
  355 and 455 cycles, which needs a new engine datapath. The finer seed for one
  Newton step is in the model as an option (`newton_1`): 256 entries of 13 bits,
  precision unchanged, 452 cycles at four lanes.
- Engine setup -0.0565 ns at the aged slow corner (`full_5`, 8 endpoints): the
  pool's product into the residual unit's accumulation (`chi_sum`), two bits of
  the line fit's `s_c` and one scalar register. Saturating the line fit's `t_b`
  after its register (8b11793) took the old worst path, -0.217 ns in `full_4`,
  out of the list (`sta_check_2`, `sta_check_3`). One more repair round on
  `full_5`'s result reached -0.023 ns (`eco_scratch_12`); it is not in the flow.
- Engine slew: one memory address pin at 0.636 ns against its own limit of
  0.595 ns (`full_5`), which the ECO's driver pass did not look at below its
  0.72 ns target. The pass now takes such pins (fb04d44, mended in
  `eco_scratch_12`); no full build has run it.
- The engine is 68,041 cells against 54,000 (`full_5`). Register widths from interval
  bounds save 1,309 cells in synthesis and cost placed timing
  (`size_study`, branch `size`, not merged).
- The top's levels check is open with the engine's verdict, and its goals with
  the cycle budget.
- Top slew: net2792, driven by `u_engine1/scan_out[2]` from the engine's edge
  along the spine past 4 antenna diodes, reaches 1.297 ns against 0.9 ns
  (`signoff_top_17`, `signoff_top_19`). No cell of the top drives it, so the
  ECO's driver pass leaves it. A buffer at the engine's pin mended it, but the
  new nets by the clock root broke spacing to the held trunk and a reorder-buffer
  path missed setup by 0.288 ns (`full_5b`), so that pass was reverted.
- Flat timing: the scan inputs into the engines' scan data inputs in func
  (-0.170 ns on scan_in[16] at the aged slow corner, -0.023 ns at the slow
  corner, `checks_86`; -0.053 ns on `full_5`'s first top, `checks_80`) and the
  engines' own miss (-0.057 ns).
  Flat hold now passes (+0.051 ns) and so does the flat skew (0.537 ns,
  `checks_76`), after the ECO's hold margin went to 80 ps and the useful-skew
  allowance to 0.05 ns.
- The clock trunks leave Metal5 and TopMetal1 at each engine's clock pin, on
  clk_root_net and on clk near the root (`checks_75`, 6 misses; clk took
  112.9 um of Metal4 in `full_5` against 15.1 um in `full_4`), all in the
  top's routing before its ECO, where global route took the trunk rule off clk
  and clk_root_net. The root's output pin lies under the spine's pair of
  TopMetal1 supply straps; moving the root east of them put it 90 um north
  beside the branch run and made the misses larger (`trunk_1`). At the engine
  pins, the router's Metal5 run lies 5.9 um from the engine's pin, beyond the
  check's 5 um of pin access, which a gcell-wide guide cannot prevent. With the
  engine's clock pin on Metal5 (branch `pin`) the engine's trunk passes, but
  the top's global route takes the trunk rule off the engine pin nets for want
  of capacity in the pin's gcells inside the engine (`full_3b`, 5 misses).
- The scan inputs run up the lower channel, where no cell can stand; in
  `full_3` 7 pins on them went over the slew limit, and the routed top of
  `full_3d` took scan_in[9] 2.6 mm for 1.2 mm. A buffer at the port was
  legalized 1.2 mm away at the spine; its new nets kept the slew limit but
  left 4 shorts with the held trunk (`eco_scratch_6`). Routing the old nets
  again kept their detour (`eco_scratch_10`). Both were dropped. `full_4` and
  `full_5` pass the slew limit on these nets with their own routes, and nothing
  in the flow holds this from coming back.
- Six hits within 3 LSB of each other at x = 30000 overflow a 36-bit register
  (the model stops, the engine wraps); no test holds such a candidate
  (engine arithmetic document, Known limits of the method).
- The engine's outline is derived but not built; the RTL is not frozen.
- The own trunk check judges shapes and not connection, so it passed the open
  `clk` of `full_3`.
- The top's ECO holds the trunk only around detailed route, so its global
  route does not count the trunk's shapes; it laid a new scan input across the
  held trunk in `eco_scratch_6`, and the router left 4 shorts there; in
  `full_5b` new nets by the root left three spacing misses with it.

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
