Engine synthesis and placement on the full RTL
==============================================

Size
----

The first full synthesis (RTL at c5fee11) gave 141,528 cells, of which
52,000 were synthesis buffers. Without them the engine had 89,477 cells and
5,359 flops, against the plan's 18,000 cells and the limits file's 36,000.
``u_scalar`` alone held 94,006 cells (about 45,600 without buffers), most of
them AOI and NAND read multiplexers of its register file ``register_q``.
The microcode and function tables are read-only arrays that Yosys infers as
memories, so ``SYNTH_MEMORY_MAX_BITS`` was raised to let them map to gates.

The scalar unit has shrunk since, and the later runs below use later RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells without buffers
     - Flops
     - Scan-inserted cell area
   * - c5fee11
     - 89,477
     - 5,359
     - 1.10 mm2
   * - 05221eb
     - 77,708
     - 5,084
     - 0.98 mm2
   * - 5050d3e
     - 66,575
     - 5,117
     - 0.90 mm2

Outline
-------

``flow/engine_outline.tcl`` derives the core from the synthesis reports of
both levels: cells without buffers, every flop at its scan twin's area,
memories, a 2:1 top core at 52% and an engine (W - 40 um) / 2 wide at 54%.
On 05221eb it gave a core of 2,296.80 x 1,016.82 um, and the floorplan then
measured 54.3% of scan-inserted cells and memories. On 5050d3e the same core
holds 50.8%, and the derivation gives 2,213.28 x 971.46 um, which the
configuration now carries. The outline follows the RTL until RTL freeze.

Scan chains
-----------

There are more than 4,000 flops, so four chains cannot stay within 1,000
flops. The stitch still builds four balanced chains (1,280, 1,279, 1,279,
1,279 on 5050d3e) and ``check_floorplan_scan.tcl`` fails them.

The first stitch ran after the placement without ports, with strips taken
from that placement. Its chain nets held the pool at the north-west corner
(centre 276, 825 um on a 2,401 um wide core), and removing the chain nets
from the same netlist moved it to 1,249, 956 um. The stitch now runs after
global placement, where it is meant to.

Placed timing
-------------

``scripts/report_placed_timing.tcl`` on ``3_place.odb``: aged slow corner,
functional mode with scan flops and clock gates, 5% derates, 0.2 ns setup
uncertainty, ideal clocks, placement parasitics. The flow repairs slew,
capacitance and fanout at placement but not setup.

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup WNS
     - TNS
     - Hold WNS
   * - 05221eb
     - -14.822 ns
     - -32,845.72 ns
     - -0.613 ns
   * - 5050d3e
     - -17.342 ns
     - -31,701.67 ns
     - -0.570 ns

The target is -0.36 ns. The misses are logic depth in the RTL, not placement.
Violating endpoints on 5050d3e, by the units where they start and end::

  u_scalar -> u_scalar       1989   -17.34
  u_pool -> u_operands        384    -5.62
  u_ingress -> u_moments      248    -4.91
  u_scalar -> u_line          193    -7.47
  u_residual -> u_pool        192   -10.42
  u_ingress -> u_operands     160    -3.16
  u_operands -> u_operands    120    -5.58
  u_scalar -> u_formatter     105    -7.65
  u_scalar -> u_residual      105    -7.28
  (top) -> u_ingress           86    -2.03

The worst paths, with what they point at in the RTL:

- ``u_scalar/fields`` through ``u_scalar/u_power_iteration`` into
  ``u_scalar/port_stage_iterate``: an arrival of 24 ns, the iteration's
  products, sum and renormalization in one cycle.
- On 05221eb, ``u_scalar/pool_stage_word`` through ``u_scalar/u_combine`` into
  ``u_scalar/register_q``: 21.4 ns, the product combine and rounding in one
  cycle.
- ``u_scalar/issue_word`` (the microcode word) and the ``phase`` registers of
  ``u_line``, ``u_residual`` and ``u_moments`` decode into enables and
  selects of other units, -5 to -10 ns after the fanout buffering.
- ``u_pool/product`` into ``u_operands/r_file`` and into ``u_moments``,
  ``u_residual`` and ``u_line`` accumulators: a product is used in the cycle
  after the pool without a stage.
- ``wr_valid`` into ``u_ingress/port_tag`` and the other port registers: the
  port flops are enabled by ``wr_valid``, so the strobe fans out to about 95
  enables after 4.64 ns outside the engine (-2.03 ns).
- ``u_store/u_weight/u_mem`` into ``u_store/u_weight/b_data``: -0.01 ns on
  05221eb, the memory's 5.6 ns read and the wire to its capture flop.

Checks
------

On the 5050d3e placement ``check_constraints`` passed in both modes (12,813
endpoints), ``check_macros_supplies`` passed with the full grid trace, and
``check_floorplan_scan`` failed on the outline (50.8%), the pool centre
(1510, 867 um, 358 um east of the middle) and the four chain lengths.

Run times on 8 threads for 5050d3e: synthesis 3 min, floorplan and grid
0.5 min, global placement 3.5 min, repair 11 min, detailed placement 1 min.

CI target
---------

``make ci-engine`` after the outline of 5050d3e (synthesis cached) took
6 min 49 s. The floorplan measured 55.2% of scan-inserted cells and
memories. ``check_constraints`` and ``check_macros_supplies`` passed.
``check_floorplan_scan`` failed on two items::

  MISS pool: multiplier pool centre is not in the middle of the band between the memory pin rows
  MISS chains: chain 0 has 1280 flops, more than 1000

The pool's centre was at 1,493, 804 um on a core whose middle is at 1,110 um.
Its partners sat at ``u_moments`` 748, 765, ``u_line`` 1,083, 762,
``u_residual`` 1,245, 669 and ``u_scalar/u_combine`` 1,793, 400, so the
placer put it between them. Three attempts to hold it in the middle did not
work. Placement regions made the placer diverge (GPL-0304), because it took
the memories' area from every region. Moving the pool to the middle and
placing again from there returned it to 392, 830 um on 05221eb, and
timing-driven placement gave 261, 854 um. The global placer also estimated
12.25% of its routing tiles as overflowed, which routing will have to show.

On the RTL of 7a0aff7 (eight scan chains) the pool's centre moved to 1,639, 162 um
(ci_16), beside the weight memory and just inside the band, and the check failed on it
again after passing in checks_50 (1,083, 151 um). An exclusive region of 640 x 300 um in
the middle of the band, with the pool's 5,713 cells as its group, stopped global placement
with GPL-0305 (run pool_1). The placer counted 313,969 um2 of fixed area in a region of
192,000 um2, the memories and their halos, and set a negative target density. The item
stands in the pending list.
