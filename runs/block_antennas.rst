Antenna diodes at the hardened blocks, and the top's clk wire (full_11)
=======================================================================

Question
--------

The GDS of an engine built from 9773137, read with a stricter copy of the
kit's antenna deck (a driver or diode protects a gate only from the metal that
joins it to the gate), broke the rule on two memory inputs:
``u_store/u_coord_z/u_mem/B_ADDR[4]`` (256 on Metal4) and
``u_store/u_weight/u_mem/A_CLK`` (220 on Metal3), against 200. The top built
from the same commit had ``clk`` (0.5119 ns) and ``clk_root/A`` (0.5561 ns)
over the clock transition limit of 0.5 ns at the aged slow corner.

Changes
-------

- ``flow/block_antennas.tcl`` (ba95ce7), before global routing at both
  levels: an ``sg13g2_antennanp`` beside each input of a hardened block and
  beside each gate that a block drives. In the engine that is its three
  memories; at the top the engines (their clock pins aside, each driven by
  a trunk buffer beside it) and the reorder buffer's four memories. Tied
  memory inputs get one too.
- ``flow/blackfish_tf/clock_trunk.tcl`` (ab09245): a diode is created against
  ``clk_root`` with the trunk. A buffer beside the ``clk`` pin (ba95ce7) could
  not stand there: the lower channel has no rows (trials below).
- ``scripts/check_antennas_strict.sh`` and ``scripts/antenna_report.py``
  (57658d9): the strict deck, written at run time from the kit's, on a
  level's GDS; ``make check-antennas-strict LEVEL=...``. It fails the
  bare-gate and the Metal3-joined cases of ``tests/cases/antenna_cases.py``
  and passes the Metal1-joined one (CI step ``antenna_cases``).

Trials of the clk wire
----------------------

Each on a top built on the new engine's ``4_cts`` database (views from the
unrouted engine, so their timing is not the top's):

- ``trial_clk_1``: ``clk_pin`` (buf_16) landed 1168 um up the die, in the
  spine: the nearest row covering the pin's x. Routed and extracted with the
  kit's rules at the slow corners' scale: ``clk`` 0.230 ns, ``clk_pin/A``
  0.281 ns at the aged slow corner, 0.1452 pF of wire.
- ``trial_clk_2``: ``clk_pin`` (buf_8) at the channel's north mouth. The
  global route's antenna repair put the diode of ``clk`` 155 um beyond it,
  and the wire went on to it.
- ``trial_clk_3``: with a diode against ``clk_pin``: the short net from it to
  the root took TopMetal1 in the spine's middle, which overflowed by 9.
- ``trial_clk_4`` (ab09245): no ``clk_pin``; the diode against the root was
  legalized 34 um from it, no other diode on ``clk``, no overflow.

Result (full_11)
----------------

Engine (``signoff_engine_full_11``): SIGNOFF OPEN with 26 passed; open size
(68,041 cells) and slack (-0.0918 ns, one endpoint of the scalar register
file); electrical and the flow's antenna check pass. 1,009 diodes (924 at the
memories' inputs, 85 at gates they drive). The strict check passes on the
GDS before and after the ECO (``ant_engine_base``, ``ant_engine_full_11``):
no gate at a memory over the rule; one gate of ``_2374_`` (nor2) reads 200.0
on Metal3, which stands (up to 220).

Top (``signoff_top_full_11``): SIGNOFF FAIL with 24 passed. No clock pin is
over the 0.5 ns limit: ``clk`` carries 0.128 pF in sign-off's extraction, and
the flat insertion delay fell from 4.710 ns (``checks_full_10``) to
3.841 ns (``checks_full_11``), 0.85 ns earlier at every register of both
levels. Setup +0.117 ns, hold +0.109 ns, IR passes at 456.55 mW. The
electrical check fails on three port nets, ``scan_in[21]``, ``scan_in[10]``
and ``scan_in[26]``, 0.92 to 1.07 ns against 0.9 ns: their global route went
up the lower channel, then 709 to 716 um west over ``u_rob0`` on Metal5 and
back on Metal3 (0.378 to 0.438 pF, against 0.12 to 0.30 pF on the other scan
inputs). Global routes of the same placement with diodes at the engines only
(``grt_v2``, as before ba95ce7) detoured seven nets, two of them scan inputs,
and with tied memory inputs left out (``grt_v1``) one scan input: the
detours follow the crowding where the channel meets the spine, not the
memories' diodes alone.

The strict check on the top's GDS with the engines merged fails
(``ant_top_full_11``, 35 min at 4 threads): two engine inputs of
``u_engine0``, ``wr_hit[23]`` (the engine's hold cell ``hold42613`` at the
pin, 483.3 on Metal2) and ``wr_hit[0]`` (``input5372``, 270.1 on Metal2). At
Metal2 no diffusion is joined to either gate: the top's diode beside the pin
joins the net only through a higher metal, and the engine has no diode of its
own at its inputs. A diode inside the engine beside each input pin, joined on
Metal1 and Metal2, would hold whatever route the top takes; it needs the engine
built again and was not tried.

Tool lines
----------

Flow logs (``5_1_grt.log`` of the engine and of the top, ``full_11``)::

  block_antennas: 1009 diodes at 3 hardened blocks, 924 at their inputs and 85 at gates that they drive
  block_antennas: 2378 diodes at 8 hardened blocks, 1740 at their inputs and 638 at gates that they drive

Sign-off (``signoff_engine_full_11``, ``signoff_top_full_11``)::

  SIGNOFF OPEN fit_engine (not signed off): 26 passed; open: size, slack; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL blackfish_tf (not signed off): 24 passed; failed: electrical; open: bench, coverage, mutants, gatesim, levels, goals; not applicable: frozen, rebuilt, record
          fail slew/func/slow_1p08V_125C_aged: 7 pins over; worst ANTENNA_162/A 1.072 ns (at most 0.9), wire7048/A 1.072 ns (at most 0.9)

Strict antenna check (``ant_engine_full_11``, then ``ant_top_full_11``)::

  stands: Ant.b 200.0 on Metal3, gate at 1139.825, 942.180 um in fit_engine
  stands: Ant.b 200.0 on Metal3, gate at 1139.825, 943.840 um in fit_engine
  antenna_report: 2 gates over the rule, 2 standing (metal ratio up to 220), 0 failing, 0 items unread
  antenna_report: PASS

  FAIL: Ant.b 483.3 on Metal2, gate at 810.445, 998.720 um in blackfish_tf
  FAIL: Ant.b 483.3 on Metal2, gate at 810.445, 1000.685 um in blackfish_tf
  FAIL: Ant.b 270.1 on Metal2, gate at 795.005, 938.475 um in blackfish_tf
  FAIL: Ant.b 270.1 on Metal2, gate at 795.005, 940.200 um in blackfish_tf
  antenna_report: 6 gates over the rule, 2 standing (metal ratio up to 220), 4 failing, 0 items unread
  antenna_report: FAIL

Each cell input is two gate polygons, so the top's six are three inputs; the
instances were found at those places on the databases.

Clock tree check (``checks_full_11``; corner, registers, engine registers,
min, mean, max, skew, insertion in ns)::

  slow_1p08V_125C_aged       29442     27332     3.123     3.395     3.624     0.501     3.841

Global-route detours (guides over 300 um beyond the pins' box, on
``5_1_grt.odb`` of ``full_11``)::

  detour: 3 nets with guides over 300 um beyond their pins' box
    {scan_in[10]} 716
    {scan_in[21]} 714
    {scan_in[26]} 709

The detour lines come from a script of this session outside the repository;
it is not committed.

Not done
--------

- The top's scan-input detours and the two engine inputs above are open.
- The own checks of scan shift, reset crossings and idle power were not run
  on full_11; clock trunk (6 misses as before), clock tree and flat timing
  were.
- ``make routed-pictures`` run without ``ENGINE_VIEW_DIR`` rebuilt the top
  from the engine's unrouted database and wiped full_11's top ECO results
  (``top_rebuild_11``); the target now only reads what the builds left, and
  the top was built again from the same views for its picture.
