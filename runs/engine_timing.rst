Engine setup timing on the placed database
==========================================

The engine missed setup by 9.9 ns at the aged slow corner after detailed
placement (run engine_place_3, TNS -14,317 ns). These runs take it to
-6.07 ns and -7,893 ns (etime_8p) and to -8.36 ns and -8,174 ns at the last
change (etime_9p, where paths that start outside ``line_fit`` reach
-4.96 ns) by logic changes in the engine units that
keep every latency, so the cycle counts of the model and
``EXTRA=+serial tests/engine/run.sh`` are unchanged (one refit 728 cycles).
The target of -0.36 ns is not met.

Method
------

Each loop run is ``make engine-global-place NUM_CORES=3`` followed by the
flow's own ``repair_design`` on ``3_3_place_gp.odb`` (buffering and sizing
for slew, capacitance and fanout, no legalization), as the 3_4 stage does,
and ``scripts/report_placed_timing.tcl`` on the result: aged slow corner,
functional mode with scan flops and clock gates, 5% derates, 0.2 ns setup
uncertainty, ideal clocks, placement parasitics. Without ``repair_design``
the global placement has unbuffered nets of several thousand loads and
reports -301 ns, which says nothing about the logic. The runs whose
names end in ``p`` are ``make engine-place`` and the same script on
``3_place.odb``. Every run
places again from scratch, and the same path moves by 1 to 2 ns between
runs with unrelated changes, so single paths are compared on the units they
belong to and the total on TNS.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS
     - TNS
     - Worst path
   * - etime_0
     - ddd91a8
     - -8.574 ns
     - -13,274 ns
     - ``u_moments/phase`` to the pool's first stage
   * - etime_1
     - 6237259
     - -8.149 ns
     - -12,934 ns
     - accumulation select in ``u_scalar``
   * - etime_2
     - 6237259 and part of 2d0d4fa
     - -11.137 ns
     - -10,497 ns
     - stall to the program ROM, see below
   * - etime_3
     - 2d0d4fa less its last scalar items
     - -7.035 ns
     - -9,719 ns
     - ALU write enable
   * - etime_4
     - 2d0d4fa
     - -6.752 ns
     - -9,709 ns
     - sign fill of the ALU's right shift
   * - etime_5
     - 9beb8f0
     - -7.958 ns
     - -9,956 ns
     - ``u_line/phase`` through the stall to ``issue_word``
   * - etime_5p
     - 9beb8f0, detailed placement
     - -7.706 ns
     - -9,708 ns
     - the same
   * - etime_6
     - 493389f
     - -8.192 ns
     - -9,446 ns
     - ``u_line/phase`` through the stall to ``fetch_pc``
   * - etime_7p
     - 0e0b8d3, detailed placement
     - -5.889 ns
     - -9,059 ns
     - ALU right shift with rounding into the registers
   * - etime_8p
     - 9c8d090, detailed placement
     - -6.073 ns
     - -7,893 ns
     - ``u_line/phase`` through the stall to ``fetch_pc``
   * - etime_9p
     - 15c04e7, detailed placement
     - -8.356 ns
     - -8,174 ns
     - the same; -4.960 ns on paths that start outside ``u_line``

Causes and fixes
----------------

The pool's operands passed the stream unit's phase decode, the stream's claim
and a priority mux before 16 rows of partial products. The select is now
registered a cycle ahead from the scalar unit's read stage and the streams'
busy flags, copied per lane, and the stream units keep a one-hot phase copy
per lane. The pool forms nine radix-4 Booth rows with the sign extension
folded into one constant row, four levels of 3:2 counters instead of six,
and 5,757 cells instead of 8,734.

The residual's plane sum (three products, the offset, rounding and a shift
to 2^(24-e)) took four adders in one cycle. Its products and the rounding
bit now go through carry-save counters into one adder, and the shift and
saturation take the next cycle. The weighted residuals move from phases 0
and 1 to phase 2, which frees that cycle without moving the first or last
pool cycle of the pass. The worst-hit update runs its three comparisons side
by side.

Wide adders after abc map as ripple chains here, and ``repair_design``
buffers a net of 36 loads as a chain of six ``buf_1`` (about 3 ns), so every
select and enable with a wide fanout is a registered copy: the moment sums'
enables, subtract flags and clears, the chi-square enables, the shift
count, the ALU's one-hot result select and write flag, the bank copies of
the result buses, the accumulation entry of a group, the slices of the
program word. Synthesis merges copies with equal inputs, so each copy is an
``always_ff`` with a ``keep`` attribute, and so is the register copied,
since an unkept register is merged into its kept copy: up to 9c8d090 the
shift operand copy took every load of ``alu_a`` in this way (fixed at
15c04e7). The seven per-unit reset copies added at 5ecd386 had been merged
into one flop.

Reading the program ROM again from the held address during a stall
(etime_2) put the ROM behind the stall and made the stall path 3 ns worse,
so it was taken back.

Size
----

Synthesis at ddd91a8 gave 65,015 cells without buffers and 5,953 flops, at
15c04e7 62,417 cells and 6,299 flops. The flops added are the copies above
(about 210), the residual's plane sum and second weight stage (70), the
ALU's shift operand (36) and the registered NORM spread (37). The four scan
chains stay above their limit of 1,000 flops either way.

Remaining misses
----------------

Lines from the etime_9p report, 3,213 violating endpoints, of which 633
(-2,131 ns) start in ``u_line``::

  placed timing fit_engine func: setup WNS -8.356 ns, TNS -8173.81 ns, hold WNS -0.639 ns
  -8.360     8 u_line/phase -> u_scalar/fetch_pc
  -5.610    84 u_line/phase -> u_scalar/issue_word
  -4.960   177 u_scalar/execute_shift -> u_scalar/register_q
  -4.710    33 u_sequencer/start -> u_scalar/issue_word
  -4.400    10 u_sequencer/count -> u_store/u_coord_xy/u_mem
  -4.130   328 u_scalar/combine_control -> u_scalar/register_q
  -3.510   559 u_scalar/alu_a -> u_scalar/register_q

The stall path starts at ``line_fit``'s phase register, which also drives
the sweep's operand selects. Its ``pool_busy_ahead`` arrives at the scalar
unit after 4 to 6 ns of buffer chain, and the stall then reaches every
issue enable. A registered busy flag in ``line_fit``, computed a cycle
earlier, and a one-hot phase copy for its operand selects would remove most
of this path and of ``u_line/phase`` into the pool. The scalar unit's own
part of the stall (the scoreboard of the held word) would then need to be
evaluated a cycle ahead for both the held and the next word.

The ALU's shift with rounding (a 36-bit right shift, an increment, the
result select and the write into 36 registers) does not fit one cycle. A
second execute cycle for shifts needs the program to wait one more cycle for
their results. With ``ALU_LATENCY`` 3 in a scratch copy of the model, the
model stops on "OZ written after the result is captured", so it is a change
to the program and schedule.

Experiments
-----------

Synthesis without the premapping abc pass (``SYNTH_ARGS=-noabc``, RTL at
ddd91a8) placed at -8.543 ns, TNS -13,623 ns: no gain. Setup repair
(``repair_timing -setup``, two passes) on the etime_2 database took it from
-11.137 ns and -10,497 ns to -4.778 ns and -6,735 ns, so a good part of the
remaining miss is buffering that the placement stage leaves unrepaired.

Not run: clock tree, routing, hold repair, shift mode, the signoff command.

Merged RTL, etime_18 onwards
----------------------------

After the schedule work was merged (one refit 467 cycles), each run is
``make engine-place NUM_CORES=4`` and ``scripts/report_placed_timing.tcl`` on
``3_place.odb``, with the same corner, modes and parasitics as above. From
etime_20 the script also ranks the violating endpoints by start and end
register and writes the worst path of each of the first 30 groups in full to
``placed_timing_func_groups.txt``. For etime_18 and etime_19 the same grouping
was made from the short report by hand. Cells are counted from the flow's
synthesis report without buffers and ties, flops as ``sg13g2_dfrbpq_1``
before scan insertion.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS
     - TNS
     - Violating endpoints
     - Cells
     - Flops
   * - etime_18
     - 2c00f2c
     - -4.524 ns
     - -6,205 ns
     - 3,009
     - 66,106
     - 6,658
   * - etime_19
     - 6668c68
     - -4.755 ns
     - -5,228 ns
     - 3,061
     - 66,107
     - 6,723
   * - etime_20
     - e87f675
     - -7.024 ns
     - -4,928 ns
     - 2,976
     - 65,472
     - 6,778
   * - etime_21
     - 710eb62
     - -5.564 ns
     - -3,779 ns
     - 2,760
     - 65,492
     - 6,775

Worst register groups before and after the first round (worst slack in ns,
endpoints)::

  group                                          etime_18      etime_19
  u_scalar/run_residual -> hit store address     -4.52   10    (gone; u_sequencer -> u_store -2.15)
  u_scalar/right_count -> u_scalar/register_q    -4.32  510    -3.82  304
  u_scalar/fetch_pc -> u_scalar/address_low      -4.01  104    -3.91   97
  u_scalar/fetch_pc -> u_scalar/issue_word       -3.04   44    -4.75   63
  u_power_iteration/spread_q -> register_q       -3.74   50    -3.20  104
  u_scalar/register_q (KC) -> u_pool/sum_q       -3.74   32    -3.04   30
  u_scalar/adder_b -> u_scalar/register_q        -3.69   63    -3.52  244
  u_residual/worst -> u_residual/worst           -3.51   32    -2.89   32
  lane_select -> u_pool/sum_q                    -3.41   30    -3.20   54
  u_scalar/alu_a -> u_scalar/register_q          -3.35  262    -2.78  168
  u_ingress/cand_slot -> u_sequencer/kept        -3.32   24    (u_ingress -> u_sequencer -2.30)

Causes found in etime_18
~~~~~~~~~~~~~~~~~~~~~~~~

Almost every path spends half its time in buffers that ``repair_design``
strings in chains of ``buf_1`` at a fanout of 8, about 0.5 ns a stage, on any
net whose loads are spread out. The worst path started at the residual pass's
start flag, which loads most of ``residual_unit``. It reached the hit store's
read address after 6.9 ns of such chains, then the slot-times-24 address add
and 1.6 ns of wire to the memory::

  u_scalar/run_residual$_DFF_PN0_/Q            0.488
  fanout12297 .. u_residual/fanout11699 (12)   6.465
  u_sequencer/_2502_/Y (a22oi_1)               8.126
  u_store/_69_/X (xor2_1)                      9.569
  u_store/u_coord_xy/wire5838/X                12.038
  slack (VIOLATED)                             -4.524

The ALU write had the same cause at its end. Synthesis folded each bank's
result gate into the register inputs, so every result bit loaded all 43
registers again through three levels of chain. The right shift count bit on
the worst path loaded about 30 gates. The netlist of etime_20 showed why: it
also held bit 0 of the left shift count, which synthesis had merged into it
(see below).

The program ROM decoded its binary address in about 15 levels, of which
half are fanout chains of the address and of shared minterms: 9.4 ns from
``fetch_pc`` to the ROM's output at etime_19.

Fixes and their effect
~~~~~~~~~~~~~~~~~~~~~~

At 6668c68 (etime_19) the hit reads of the residual and line passes were
given start flags of their own, copies of the pass start, and the slot's
first address is formed when the candidate is taken. The read address path
went from -4.52 to -2.15 ns. The netlist of etime_20 shows that synthesis
had merged the pass starts into the new copies, so the gain came from the
two-input address add and from the placement, and the copies only took
effect once the pass starts were kept as well (etime_21). The ALU and group
result bank copies are kept, and the right shift has eight count copies instead of four:
the right shift group went from -4.32 ns on 510 endpoints to -3.82 ns on
304. The function tables read a kept copy of the a operand
(``function_a``), which took their loads off ``alu_a``: paths from ``alu_a``
into the registers went from -3.35 to -2.78 ns, and those from
``function_a`` stand at -2.71 ns, so the copy was kept. TNS improved by 16%.

At e87f675 (etime_20) the program ROM is addressed one-hot in two parts, the
row (address bits 7:4) and the column (bits 3:0), held in fetch registers
that step by rotation. The generator writes the ROM as one select gate a word
and an OR a bit. No violating path starts at the fetch registers any more,
and the ROM shrank from 2,066 to 1,728 cells. The limited cubic term is
registered (RUNS waits for KC's write, and the sweep reads the term no sooner
than a cycle after RUNS), the NORM spread is registered above the group's
target bit so that its bit length is the exponent, and the pool's operand
select has a copy per lane and operand. Paths from ``lane_select``, from KC
and from the NORM spread no longer violate, and the power iteration unit
shrank from 5,329 to 4,560 cells. The ALU groups moved with the placement:
the right shift to -1.46 ns, the adder to -2.23 ns, but the function tables
from -2.71 to -4.23 ns on 312 endpoints.

The worst path is now the stall into the fetch registers::

  u_scalar/pending[64]$_DFFE_PN0P_/Q           0.607
  u_scalar/wire7498 .. wire7494 (5)            4.951
  u_scalar/_36824_/Y (nor2_1), the stall       7.528
  fanout5897 .. u_scalar/fanout5690 (9)        13.251
  u_scalar/_45666_/Y (o21ai_1)                 13.600
  slack (VIOLATED)                             -7.024

The scoreboard took 1.5 ns longer than at etime_19. etime_20 was the first
run with per-port copies of the issue flag, which need four busy vectors in
place of one, so those copies were taken back at 710eb62. After the stall the priority of start,
DONE, branch and step was built behind it, 5.6 ns deep into the 32 fetch
registers. At 710eb62 (etime_21) the next address is formed for a word that
issues and for one that stays from registers alone, and the stall only
selects between the two.

The netlist of etime_20 also showed registers that synthesis had merged with
a kept copy of the same input, which loads the copy with both: the pass
starts had taken over their read copies, bit 0 of the left shift count sat on
a right shift count copy, ``execute_valid`` on an issue flag copy, the
execute write flag and destination on the scoreboard's issued word, and the
residual drain flag on its lane copy. They were found by comparing each
flop's name with its output net, and at 5d96907 the registers themselves are
kept.

Layout
~~~~~~

The global placement of etime_20 spreads the scalar unit over the full
2,270 um width of the engine (cell positions, 10th to 90th percentile)::

  u_scalar/u_microcode     x  139 ..  305 um
  u_scalar/pending         x    5 ..  157 um
  u_scalar/register_q      x  487 .. 1245 um
  u_scalar/alu_a, adder_a  x 1245 .. 1592 um
  u_scalar/u_combine       x 1818 .. 2006 um
  u_scalar (all 34,875)    x  260 .. 1852 um

The unit holds about half of the engine's cells, and at a placement density
of 0.62 the cells fill most of the core, so the unit covers about half of it
whatever the placer does. The ROM and the scoreboard at the west end feed
issue registers up to 1,400 um away, and the ALU's result crosses the
register file. This is the 1 to 2 ns of repeated wire on the worst paths of
every group, and a likely reason why the same path moves by 1 to 3 ns
between runs.

At 710eb62 (etime_21), with the merged registers kept and the next fetch
address formed ahead of the stall, TNS is -3,779 ns, 39% better than at
etime_18. The stall into the fetch registers went from -7.02 to -5.56 ns and
the function tables from -4.23 to -2.19 ns. The worst path is still the
stall. It is known after 6.7 ns, and the issue flag then takes 5.4 ns of
chained buffers to the fetch registers::

  u_scalar/address_high[8]$_DFFE_PN0P_/Q       0.443
  u_scalar/_37590_/Y (nor2_1), the stall       6.680
  fanout6117 .. u_scalar/fanout5780 (9)        11.393
  u_scalar/_46162_/Y (o21ai_1)                 12.118
  slack (VIOLATED)                             -5.564

Worst register groups from etime_18 to etime_21 (worst slack in ns, "met"
where no endpoint of the group violates)::

  group                                     etime_18  etime_19  etime_20  etime_21
  stall into the fetch registers               -3.06     -3.59     -7.02     -5.56
  stall into the issue word                    -3.52     -3.11     -4.42     -3.09
  ROM (fetch address) into the issue word      -3.04     -4.75      met       met
  hit store read address                       -4.52     -2.15     -2.38     -1.92
  right shift into the registers               -4.32     -3.82     -1.46      met
  adder into the registers                     -3.69     -3.52     -2.23     -1.03
  function tables into the registers           -3.15     -2.71     -4.23     -2.19
  octant flags into the registers              -3.29     -3.31     -2.73     -2.08
  NORM spread into the registers               -3.74     -3.20      met       met
  KC into the pool                             -3.74     -3.04      met       met
  lane_select into the pool                    -3.41     -3.20      met       met
  residual worst hit                           -3.51     -2.89     -3.41     -3.42

The function tables read ``alu_a`` at etime_18 and their own copy
``function_a`` from etime_19. The ALU's shift and adder now meet or nearly
meet, and the stall and the residual pass's worst-hit comparison are left.

Dead logic
~~~~~~~~~~

The drop pass has been started by the sequencer from the registered drop
decision since the schedule change, so the program has no ``RUND`` word, and
the scalar unit's ``run_drop`` flag and its entry in the moment unit's busy
term were never set. Both were removed at 6668c68. The assembler keeps code 27
free, so the later opcodes and the ROM contents stay as they were. A
stand-alone synthesis of ``scalar_unit`` with its submodules (``synth
-flatten``, ``dfflibmap`` and ``abc`` on the aged Liberty, not the flow's
script) gave 27,859 cells and 3,173 flops before the removal and 26,322 cells
and 3,156 flops after it. The removed logic is one flop and a few gates, so
most of that difference is the mapper's different result on the scoreboard
that the flag entered, not logic that the flag held.

Size by unit
~~~~~~~~~~~~

The flow's synthesis at etime_18 (2c00f2c), by module, without buffers and
ties:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
   * - ``scalar_unit`` (own logic)
     - 23,984
     - 3,019
   * - ``power_iteration``
     - 5,392
     - 167
   * - ``covariance`` (group sums)
     - 2,703
     - 70
   * - ``engine_microcode``
     - 2,067
     - 0
   * - ``circle_params``
     - 641
     - 0
   * - ``moment_accumulator``
     - 7,243
     - 627
   * - ``hit_operands``
     - 5,505
     - 842
   * - ``mult_pool``
     - 5,369
     - 364
   * - ``residual_unit``
     - 5,115
     - 515
   * - ``line_fit``
     - 3,691
     - 481
   * - the rest (sequencer, ingress, formatter, top, memory wrappers)
     - 4,396
     - 573
   * - engine
     - 66,106
     - 6,658

The scalar unit with its submodules holds 34,787 cells (53%) and 3,256 flops.
Its largest registers are the scalar register file (``register_q``, 1,347
flops after synthesis removed constant bits of the 43 x 36), the last two
product results kept for accumulation (144), the pending counts (129), the
operand parts (124) and the predecoded read addresses (144 in two copies).
Elsewhere the largest are the operand unit's r file (360), the moment sums
(300) and the line sums (165). About 300 flops are copies made for fanout
(read address halves, slice and select flags, operand, shift count, sign and
write-enable copies).

What could shrink without losing cycles, none of it done here:

- The register file is 36 bits wide throughout. A width per register from the
  model's ranges would cut its flops and the four read ports (89
  port-register pairs of 36-bit AND-OR), which are the bulk of the scalar
  unit's own logic.
- The five single-cycle adders are 37-bit Kogge-Stone trees kept level by
  level. A sparser prefix tree has about half the cells and one or two more
  levels.
- The fanout copies trade flops for timing and would go if the flow built
  buffer trees instead of chains.

No change of that kind brings 6,658 flops to four chains of at most 1,000:
the register file, the r file and the moment and line sums alone hold about
2,200. The engine needs at least seven chains, which is a change to the plan's
scan structure and its review, not to the RTL.

What is left
~~~~~~~~~~~~

The target of -0.36 ns is not met. What is left, by cause:

- The stall. The issue stage finds the stall from the pending counts and the
  read selects of the word in issue, and the stall then loads about 150
  enables: the word slices, the read address parts, the fetch registers and
  every issue flag. Removing it from the cycle needs the scoreboard of the
  held word and of the next word evaluated a cycle ahead, from the pending
  counts as they will stand, which the pending counts taken a cycle late
  already allow for the held word.
- The ALU write. An operation reads at issue and writes in the next cycle,
  and the function tables, the right shift with rounding and the adder each
  take 4 to 6 ns before the result select and the write into registers spread
  over about 760 um (etime_20). At etime_21 the largest share of TNS is the
  octant flags through the function tables' sign selection into the
  registers (606 endpoints, -864 ns, worst -2.08 ns). A second execute cycle
  is a change to the program and the schedule.
- The operand parts of the scalar unit's products into the pool's operand
  registers (-3.15 ns at etime_21): the rounded window's increment and
  saturation and each lane's part select in one cycle.
- Pool products used in the cycle they leave the pool, in the residual
  pair comparisons and the moment sums.
- The layout. The scalar unit covers about half of the core, and the engine's
  global placement is not timing-driven (``GPL_TIMING_DRIVEN = 0``). A region
  for the scalar unit or timing-driven placement are flow changes that were
  not tried here.
- ``repair_design`` buffers spread nets as chains of ``buf_1``, which is most
  of the delay on every group. Copies in the RTL work around it where a
  register drives the net, not where a gate does.

The RTL of 710eb62 passes the engine's bench, coverage and mutants items
(``etime_v1``), and the top's bench 14 of 15 with the latency run open as
before. Mutant 111 survives: with the idle load of the sequencer's candidate
registers inverted, the cut is loaded while a candidate runs. The
configuration-change run wrote ``FIT_CONTROL`` in flight but never
``RESIDUAL_CUT``. The control run now also writes the cut 40 cycles before
and 60 cycles after a candidate's last beat (sets ``cut_old`` and ``cut_new``
from ``tb/gen_config_change.py``), which kills mutant 111 (``etime_v2``).
Survivors 17 (the destination check of the vector writes), 95 (the moment
sum enable without reset) and 108 (a pending count bit stuck at 0) remain
and need tests of their own.

Not run: the clock tree, routing, hold repair, shift mode and the rest of the
signoff command. Hold at placement (-0.64 ns) is before any hold repair.

Timing-driven global placement
------------------------------

The worst groups of ``etime_21`` each carried 1 to 2 ns of wire, because the
scalar unit spreads over the whole 2,270 um of the core with its program ROM
and pending counts at the west edge, and the global placer weighed no net by
its slack. ``etime_22`` placed the same netlist (710eb62, synthesis of
``etime_21``) with ``GPL_TIMING_DRIVEN = 1`` and nothing else changed::

  placed timing fit_engine func: setup WNS -1.354 ns, TNS -371.91 ns, hold WNS -0.631 ns

.. list-table::
   :header-rows: 1

   * - Figure, aged slow corner, detailed placement
     - ``etime_21``
     - ``etime_22``
   * - setup WNS
     - -5.564 ns
     - -1.354 ns
   * - setup TNS
     - -3,779 ns
     - -372 ns
   * - placed utilization
     - 
     - 62.1%
   * - multiplier pool centre
     - 
     - 1,233, 868 um

The worst path is now ``u_pool/product`` into the moment sum ``sum_xy``, a
product used in the cycle it leaves the pool. Global and detailed placement
took 19 minutes on four threads. The pool's centre stays above the band
between the memory pin rows, by 3 um, and the utilization miss is unchanged,
since the outline is the same. The setting is now the flow's. The clock tree
and routing were not run on it.

Pool products, scoreboard and operand parts
-------------------------------------------

From ``etime_23`` each run is ``make engine-place NUM_CORES=3`` and
``scripts/report_placed_timing.tcl`` on ``3_place.odb`` (``openroad -threads
3``), with the corner, modes and parasitics above. ``etime_23`` placed the RTL
of main, which is that of 710eb62, again and gave the figures of ``etime_22``
to the picosecond (-1.354 ns, TNS -371.91 ns), so the timing-driven placement
repeats from run to run on an unchanged netlist. Its worst register groups::

  -1.35    12      -9.5  u_pool/product -> u_moments/sum_xy
  -1.06    13      -6.9  u_pool/product -> u_line/sum_ss
  -0.95    11      -6.0  u_moments/sum_subtract -> u_moments/sum_rr
  -0.95    16     -13.2  u_pool/product -> u_moments/b_r
  -0.90   104     -79.8  u_scalar/pending -> u_scalar/address_low
  -0.83    44     -16.6  u_scalar/pending -> u_scalar/issue_control
  -0.66   242     -43.3  u_scalar/octant_flags -> u_scalar/register_q
  -0.55     6      -0.8  u_scalar/function_a -> u_scalar/fields
  -0.51     8      -1.4  u_scalar/port_part -> u_scalar/pool_b

Every sum that takes a pool product in the cycle it leaves the pool was one
ripple chain through 36 bits, 6.5 ns of the 7.9 ns path to ``sum_xy``. The
sums of the moment unit (the four level-2 sums, the carry-save pairs of
``sum_yr`` and ``sum_rr``, and the r and q_r roundings) and the four product
sums of the line fit now add in two halves of 18 bits, the upper half once
with and once without a carry, selected by the lower half's carry out. The
halves are kept, because the mapper otherwise builds one chain again. The
subtraction of a drop pass enters as the inverted product with the carry in
as a low bit of both operands.

The scoreboard tested each register's three-bit pending count for zero
before its read selects. A flop per register, ``pending_busy``, now holds
that the count is not zero, loaded with the count, so the stall starts one
gate later at every source register.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS
     - TNS
     - Cells
     - Flops
   * - ``etime_23``
     - 710eb62 (main)
     - -1.354 ns
     - -371.9 ns
     - 65,492
     - 6,775
   * - ``etime_24``
     - d946c1c
     - -0.552 ns
     - -34.6 ns
     - 67,349
     - 6,818

At ``etime_24`` no path into the moment sums and none through the stall
violates. The adders cost 1,857 cells (2.8%) and the busy flags 43 flops. What
is left starts in the scalar unit's issue and execute stages::

  placed timing fit_engine func: setup WNS -0.552 ns, TNS -34.59 ns, hold WNS -0.627 ns
  -0.55    38      -8.8  u_scalar/read_round -> u_scalar/pool_b
  -0.46    21      -4.0  u_scalar/read_round -> u_scalar/pool_a
  -0.46    31      -2.3  u_scalar/function_a -> u_scalar/register_q
  -0.36    32      -7.2  u_scalar/address_high -> u_scalar/right_count
  -0.33    16      -3.4  u_pool/product -> u_residual/weighted
  -0.21    17      -1.7  u_pool/product -> u_line/sum_s

The first two are the rounding increment of an operand's 16-bit window, a
ripple chain of 3.1 ns from the round bit, before the saturation and the
lane's part select. The third is the range check of the function tables'
index on the operand, 3.3 ns inside ``circle_params`` before the result
select and the write.

At 66305d9 (``etime_25``) the increment of each operand window takes its
carries from prefixes of ones over the low 16 bits, kept level by level, and
so does the rounding of the weighted residual. The table indices of
``circle_params`` are found at issue from the read operand and registered,
so that the tables start from flops, and ``function_a`` keeps only the 16
bits that the tables still read. The octant fix takes the negated operand
from the ALU's negate tree, which leaves a two-bit add. None of these groups
violates any more, but the placement moved, and other groups came up::

  placed timing fit_engine func: setup WNS -0.788 ns, TNS -75.42 ns, hold WNS -0.626 ns
  -0.79   117     -10.7  u_scalar/alu_a -> u_scalar/register_q
  -0.64    39     -11.5  u_scalar/address_high -> u_scalar/right_count
  -0.61     3      -1.1  u_scalar/address_high -> u_scalar/left_count
  -0.55    19      -7.1  u_pool/product -> u_scalar/u_combine/sum_q
  -0.38    15      -3.5  u_pool/product -> u_moments/a_qy
  -0.36    13      -1.7  u_scalar/issued -> u_scalar/issue_control
  -0.34    29      -5.3  u_pool/product -> u_residual/pair_chi

The first is the RSQE bit length, which the mapper had built as a priority
chain of 36 NAND gates sharing the negate tree's inverted operand (3.8 ns).
It stood at -0.10 ns in ``etime_24``. The shift counts are an eight-bit add
behind the register read, the group sums of ``covariance`` a 40-bit ripple
add after their counters, and q_x and q_y a ripple increment, each of them
paths that had some slack at ``etime_24``. Cells without buffers and ties
went to 67,432 and flops to 6,810.

At 65d684f (``etime_26``) RSQE finds the leading one of its operand by a
tree of six kept levels, the right shift count is the immediate plus the b
operand through a kept eight-bit prefix adder, and the left count is the
complement of the right count less one, formed through its own prefix adder
after one level of counters so that it does not wait for the right count.
The two group sums of ``covariance`` end in carry-select halves of 20 bits,
and q_x and q_y round with prefix carries as the weighted residual does::

  placed timing fit_engine func: setup WNS -0.482 ns, TNS -13.76 ns, hold WNS -0.637 ns
  -0.48    24      -6.3  u_operands/ym -> u_operands/gy
  -0.29    10      -1.4  u_moments/lane_phase -> u_pool/carry_q
  -0.26    11      -1.7  u_moments/lane_phase -> u_pool/sum_q
  -0.20    10      -1.4  u_residual/lane_phase -> u_pool/sum_q
  -0.19     2      -0.2  u_scalar/alu_a -> u_scalar/register_q

Only the origin of the scaled frame (``GX``, ``GY``) is worse than the
target. It is formed every cycle from the middle hit and the exponent by a
17-bit negation and a shift. 95 endpoints violate. Cells without buffers and
ties are 67,946 and flops 6,810. Synthesis put 11,683 buffers into this
netlist against 8,534 at ``etime_25``, mostly on the kept prefix levels.

At 45e8b69 (``etime_27``) the middle hit is negated as it is captured, since
-((m + 1) >>> 1) equals (-m) >>> 1, so the origin's register sees only the
shift, and the residual pair comparisons are kept trees of five levels. The
origin group no longer violates, but the placement moved once more::

  placed timing fit_engine func: setup WNS -0.534 ns, TNS -28.62 ns, hold WNS -0.613 ns
  -0.53     7      -0.9  u_scalar/u_power_iteration/spread_q -> u_scalar/fields
  -0.53    32      -8.4  u_scalar/address_high -> u_scalar/right_count
  -0.52     5      -1.4  u_scalar/address_high -> u_scalar/left_count
  -0.44    48      -6.9  u_scalar/u_power_iteration/spread_q -> u_scalar/register_q
  -0.32     6      -1.3  u_pool/product -> u_residual/chi_sum

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS
     - TNS
     - Violating endpoints
     - Cells
     - Flops
   * - ``etime_23``
     - 710eb62 (main)
     - -1.354 ns
     - -371.9 ns
     - 
     - 65,492
     - 6,775
   * - ``etime_24``
     - d946c1c
     - -0.552 ns
     - -34.6 ns
     - 259
     - 67,349
     - 6,818
   * - ``etime_25``
     - 66305d9
     - -0.788 ns
     - -75.4 ns
     - 598
     - 67,432
     - 6,810
   * - ``etime_26``
     - 65d684f
     - -0.482 ns
     - -13.8 ns
     - 95
     - 67,946
     - 6,810
   * - ``etime_27``
     - 45e8b69
     - -0.534 ns
     - -28.6 ns
     - 212
     - 68,271
     - 6,843

The target of -0.36 ns is not met. Every group named in one run was gone in
the next, and in each run other groups came up by 0.3 to 0.7 ns, so what is
left is the placement's spread on paths that have about 0.5 ns of margin
or less. The remaining classes are the shift counts behind the register
read (address_high through the read port and the count adder, worst of
them the 0.5 ns of fanout into the eight count copies), the NORM spread of
``power_iteration`` into the register write, the pool operand selects of the
streaming units into the pool's first stage, and the residual's chi-square
sum (a 38-bit add after its counters). The work added 2,779 cells (4.2%) and
68 flops since ``etime_23``, most of them in the carry-select halves and the
kept prefix levels. The cycle schedule is unchanged, so the model, the
program and the cycle counts (467 and 598) are as before.

``make check-engine STAGE=3_3_place_gp NUM_CORES=3`` on the global placement
of ``etime_27``: both constraint checks and the supply check pass, and
``check_floorplan_scan`` passes with its three open items, utilization
57.2% of the outline against 54% (placed 62.2%), the pool centre at 1,517,
835 um, which the check still reads as off the middle of the band of 141 to
865 um, and chains of 1,708, 1,708, 1,708 and 1,707 for 6,831 scan flops. No
pending item passes.

Tests on each committed RTL: ``tests/engine/run.sh`` 16 of 16,
``EXTRA=+serial tests/engine/run.sh`` 16 of 16, ``tests/top/run.sh`` six
runs, ``scripts/reset_xcheck.sh``, and the microcode and ``bf_pkg.sv``
comparison of the CI. The vector and bench vector regenerations were run
once, at d946c1c, since the model is unchanged. Not run: the ``signoff``
bench, coverage and mutants items, clock tree, routing and hold repair.
