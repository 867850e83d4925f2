Antenna diodes under the engine's pins, and the inputs at the channel mouths (full_12)
=====================================================================================

Question
--------

On ``full_11`` the strict antenna check failed on the top's GDS at two inputs
of ``u_engine0``: ``wr_hit[23]`` (the engine's hold cell ``hold42613``, 483.3
on Metal2) and ``wr_hit[0]`` (``input5372``, 270.1 on Metal2). The top's
electrical check failed on the port nets ``scan_in[10]``, ``[21]`` and
``[26]`` (worst 1.072 ns against 0.9 ns), whose global route went about
710 um round ``u_rob0``. The strict check's report judged each gate only on
its lowest failing layer.

Report
------

``scripts/antenna_report.py`` now judges every entry of a gate (c0b7c2e).
Two new cases fail with it and passed without it: ``antenna_layers`` (206.2
on Metal2, which stands, and 307.0 on Metal3) and ``antenna_via`` (211.0 on
Metal2 and 22.0 on Via1). Judged again, ``full_11``'s engine report passes
(``_2374_`` at 200.0 on every layer) and its top report fails as before.

Engine inputs
-------------

The top's diode beside an engine pin is joined by whatever route the router
takes, and inside the engine nothing protected the pin's first gate. To see
what the engine alone does, each of its 127 input pins (clk aside) was given
a Metal2 plate 1000 um long in a copy of its GDS, standing for the top's
Metal2 at the pin, and the strict check was run on the copy (a script of this
session outside the repository):

==========================================  ==========================================
engine GDS with the plates                  strict check
==========================================  ==========================================
``full_11`` (``plate_eco_11``)              FAIL, 63 gate polygons, up to 1,906 on Metal3
``engine_diodes_1``: a diode legalized      FAIL, 28 gate polygons (14 inputs), up to
beside each pin                             1,907; 4 of them on Metal3
``engine_diodes_2``: a diode fixed under    PASS (the nor2 ``_2374_`` stands at 200.0)
each pin, its input on the pin's track
==========================================  ==========================================

In ``engine_diodes_1`` the diode of ``wr_hit[67]`` stood 3 um beside the pin,
in the same row as the hold cell that the pin feeds; the router took the pin
down on Metal2 to the hold cell and reached the diode through a Metal3 jog::

  path from 1250.40,1000.02 Metal2
    wire Metal2 1250.30,999.92 1250.50,1005.06
  path from 1247.52,1000.86 Metal3
    wire Metal3 1247.42,1000.76 1250.50,1000.96

``flow/pin_diodes.tcl`` therefore puts each port's diode fixed in the
nearest row whose place under the pin's Metal2 track is free, or else in the
nearest row whose cells there may move aside (clock and fixed cells may
not). In ``engine_diodes_2`` that moved 76 cells, and the farthest diode
stood 26 um from its pin::

  pin_diodes: 127 ports, 924 block inputs and 85 gates that blocks drive; 196 diodes added, 0 trunk pins left out
  pin_diodes: farthest diode 26.145 um from its pin
  pin_diodes: 76 cells moved aside for the ports' diodes

The same script, at both levels, gives a diode to every block input and
every gate driven by a block that has none on its net within 150 um (the
farthest that legalization left ``block_antennas.tcl``'s diodes in
``full_11``), which catches a pin that a later buffer took from its diode.
The engine's sign-off on ``engine_diodes_2`` read one memory address pin
2 ps over its own slew limit
(``u_store/u_coord_xy/u_mem/A_ADDR[1]``, 0.5972 ns against 0.5952 ns), so
the round is now followed by the ECO's driver step, as every other ECO round
is.

Channel inputs
--------------

The channels have no rows, so the ports at their mouths (39 at the south
mouth, 59 at the north) were left to the SDC's driving cell up to the first
cell in the spine, and the gap between ``u_rob0`` and ``u_rob1``, which
continues the lower channel, is crowded. Each such input now gets a
``sg13g2_buf_8`` and a diode on the rows nearest to its pin
(``flow/blackfish_tf/channel_ports.tcl``, ``channel_hold.tcl``). Each
trial below was built from placement, on the views of ``engine_diodes_1``
(top_12a to top_12d) or ``engine_diodes_2`` (the others), and judged at
global route; "detours" counts nets whose guides reach over 300 um beyond
their pins' box, and y is the height above the die's south edge.

=========  =============================================  ===========================================
trial      channel cells                                   result
=========  =============================================  ===========================================
top_12a    buffer fixed, buffer and net dont-touch         hold repair after the tree stops:
                                                           RSZ-3009 on ``scan_in[2]``
top_12b    buffer fixed and dont-touch                     the same
top_12c    buffer fixed, nothing held                      a setup repair resized it over its
                                                           neighbour: DPL-0033
top_12d    buffer placed, nothing held                     global route's repair cut the port nets
                                                           with buffers at y 1169 to 1200 um, above
                                                           the gap (wire7102 and others);
                                                           11 detours, the worst 730 um
top_12e    as top_12d, nets held through electrical and    port nets end at their buffers, which
           setup repair                                    legalization had moved to y 1158 um at
                                                           most; the antenna repair's diodes for
                                                           them stood at y 1145 um; 10 detours, the
                                                           worst ``test_mode`` (725 um) and
                                                           ``scan_in[20]`` (713 um)
top_12f    buffer and diode, fixed only while placement    the diodes were pushed to y 1188 to
           is legalized                                    1225 um, above the gap; 49 detours, the
                                                           worst ``scan_out[13]`` (807 um)
top_12g    buffer and diode fixed, cells and nets held     no detour; 38 of the 39 south port nets
           from placement to global route's hold repair    end in the gap's bottom rows (y 1017 to
                                                           1072 um); ``scan_en`` took five of the
                                                           antenna repair's diodes, up to y 1203 um
=========  =============================================  ===========================================

An exclusive region for the channel cells was tried in a session on a copy
of the placement: detailed placement ran, and ``check_placement`` then
stopped with ``vector::_M_range_check``, so regions were not used.

Result (full_12)
----------------

The engine is ``full_11``'s ECO database (its stages as at ba95ce7) taken
through the diode round and a driver round (``engine_diodes_3``), then its
views; the top was built from those views with ``make top-eco`` at 1bd411c.
The engine's round and its views were run with the Makefile recipes'
commands by hand: a ``make engine-diodes`` call had begun to rebuild the
engine from global route, because ``flow/block_antennas.tcl``'s comments
had been rewritten, and was stopped after it had cleaned the engine's
``5_*`` results (the ECO's results were untouched). The diode round also
still set the flow's cell padding, which is 0 for the engine; those lines
were removed before the top was built (``top_12g`` stopped on them). After
the build, the comments of ``flow/pin_diodes.tcl``,
``flow/blackfish_tf/channel_ports.tcl`` and ``channel_hold.tcl`` were
rewritten, with no change to their commands, so make counts the engine's
diode round and the top from placement as out of date against them.

Driver round after the engine's diodes::

  eco: u_store/u_coord_xy/u_mem/A_ADDR[1] at 0.597 ns over its own limit of 0.595 ns
  eco: driver u_store/u_coord_xy/place40863/X sg13g2_buf_2 -> sg13g2_buf_4, 0.597 -> 0.325 ns
  eco: driver u_scalar/_24400_/Y (sg13g2_a22oi_1) at 0.733 ns gets sg13g2_buf_4

The top's diode round::

  pin_diodes: 0 ports, 1744 block inputs and 567 gates that blocks drive; 9 diodes added, 4 trunk pins left out

==================================  ==========================  ==========================
check                               ``full_11``                 ``full_12``
==================================  ==========================  ==========================
engine sign-off                     OPEN, 26 passed             OPEN, 26 passed
engine setup, aged slow             -0.0918 ns                  -0.0913 ns
engine hold, fast                   +0.0993 ns                  +0.0758 ns
strict antennas, engine GDS         PASS                        PASS
strict antennas, top GDS            FAIL (2 inputs of           PASS
                                    ``u_engine0``)
top electrical                      FAIL, 7 pins, 1.072 ns      PASS, worst 0.717 ns
top setup, aged slow                +0.117 ns                   +0.215 ns
top hold, fast                      +0.109 ns                   +0.100 ns
top IR                              0.440%                      0.440%
flat setup, aged slow               -0.273 ns (scan inputs)     -0.091 ns (inside the
                                                                engines)
clock skew, insertion               0.501 ns, 3.841 ns          0.396 ns, 3.875 ns
clock trunk misses                  6                           7
scan shift                          not run                     PASS
reset crossings                     not run                     PASS
idle power                          not run                     3.4%, PASS
==================================  ==========================  ==========================

Sign-off lines of the top (``signoff_top_full_12``, then
``signoff_top_full_12b`` with the pending rows removed and the fault test
mended)::

  FAIL  electrical   25 of 29 items passed, 951 s
        fail pending/slew/func/slow_1p08V_125C_aged: nothing fails under the pending row blackfish_tf:electrical:slew/func/slow_1p08V_125C_aged: remove the row
  FAIL  faults       1 of 2 items passed, 729 s
        fail scan_gate_test_off: the command exited with 0 and did not print 'does not shift'
  PASS  slack        52 of 52 items passed, 953 s
  PASS  electrical   25 of 25 items passed, 92 s

The strict check on the top's GDS::

  stands: Ant.b 200.0 on Metal3; gate at 1139.825, 942.180 um in fit_engine
  stands: Ant.b 200.0 on Metal3; gate at 1139.825, 943.840 um in fit_engine
  antenna_report: 2 gates over the rule, 2 standing (metal ratio up to 220), 0 failing, 0 items unread
  antenna_report: PASS

Global route of ``full_12``'s top: no port net reaches over 300 um beyond
its pins' box; four other nets do, among them the control-clock gate's
enable ``u_clock_reset/ctrl_enable`` (712 um), whose setup passes at
sign-off.

Not done
--------

- The plate test is a script of this session outside the repository; it is
  not committed, and the strict check on the top's GDS stands as the test.
- The diode round's routing part repeats ``flow/eco.tcl``'s, because moving
  it into a shared procedure would change the inputs of the engine's ECO.
- The top puts no diode under its own input pins; a wire from the chip
  beyond them is not checked.
