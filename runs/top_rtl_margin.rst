Top RTL margin on the routed engine views
=========================================

The whole sign-off run of the routed top, ``signoff_top_2``, missed setup by
2.924 ns on ``u_reorder_buffer/last_grant`` to ``write_fit``. That run was made
at 6fa5ebb, whose top RTL is older than the drain rework of the run record Top
RTL timing after placement (the fit was still taken through a 4:1 multiplexer
of the four holding registers into ``write_fit``). The current RTL has no such
path, and its write path into ``u_rob0`` to ``u_rob2`` has 3.6 to 3.9 ns of
setup slack at placement (``trtl_19``). This record gives the rest of the
top's paths more margin on the RTL as it stands, with the routed engine's own
views.

Every run here is ``make top-place top-timing`` with
``ENGINE_VIEW_DIR`` set to a copy of the routed engine's views (the views of
``signoff_top_2``), at two threads. Timing is at the aged slow corner in
functional mode, with ideal clocks and placement parasitics. The outline is
4,604.16 x 2,302.02 um in every run. The margin figures come from an OpenSTA
session on ``3_place.odb`` after the flow's setup repair, which counts the
endpoints below 0.5 ns and 1.0 ns of slack and groups the paths by start and
end register. Because the repair stops at zero slack, the endpoints that fail
before it are also given.

Cause
-----

The baseline ``trtl_19`` (RTL at 08e5d0f) met setup after repair, but 60
endpoints failed before it and 80 ended below 0.5 ns::

   0.009     1  u_reorder_buffer/head_after -> u_reorder_buffer/head_present
   0.022     1  u_clock_reset/u_core_reset/stage2 -> u_engine1/rst_n
   0.125   112  u_result_egress/read_position -> res_data
   0.223     4  u_reorder_buffer/grant -> u_reorder_buffer/grant
   0.403     2  u_reorder_buffer/grant -> u_reorder_buffer/drain_index
   0.611     1  res_ready -> u_result_egress/res_valid

Each of these is a select with a wide fanout. ``fit_present[head_after]`` went
through seven buffer levels on ``head_after`` and its decoder before the 256:1
multiplexer (4.1 ns of the 6.6 ns path). One read position flop selected all
112 bits of ``res_data`` through three buffer levels. The grant flops fed the
arbiter and 192 drain multiplexer selects. Later runs showed two more of the
same kind: the ingress head multiplexer into the write bus registers (decoded
from the binary read position, 0.198 ns in ``trtl_20``) and the memories'
read enables, which took ``read`` as logic and need 3.6 ns of setup on
``B_MEN`` (0.118 ns in ``trtl_20``, -1.603 ns before repair).

Fix
---

No change alters a port's behaviour cycle for cycle. The datapath testbench
(``tests/top/run.sh``) gave the same logs and end times as at 08e5d0f, and
every run log of ``signoff run --only lock,design,bench`` is the same as at
08e5d0f (run ``trtl_27``), apart from the simulator's own times.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``reorder_buffer``
     - The tag after the head is also kept one-hot as a row and a column of
       16, so its present bit is an AND-OR of the flops.
   * - ``reorder_buffer``
     - Each memory's read enable is a flop copy of ``head_present``. A memory
       reads the head tag while its fit is present, whether or not the egress
       has room, and only a read that issues is followed by ``result_load``.
   * - ``reorder_buffer``
     - ``credits`` leaves out the transfer of the cycle before, and ``read``
       adds ``tag_release`` back, so ``res_ready`` reaches only the
       ``tag_release`` flop in the reorder buffer. A read tag's present bit is cleared one cycle after the read.
   * - ``reorder_buffer``
     - The side drain registers load on every edge, each 32-bit slice selected
       from copies of the flags that the grant was decided from (lower and
       upper request, and which of the two comes first after the last grant).
       The drain tag is selected by the encoded grant.
   * - ``result_egress``
     - Four copies of the read position, one for each memory's 32 bits of
       ``res_data``.
   * - ``hit_ingress``
     - The head is selected by a one-hot copy of the read position.

Two things were found on the way. Equal flop copies must be declared as packed
vectors, because an unpacked array became a memory and lost ``keep``, and
``head_present`` merged into a kept copy until it was kept too. Selecting the
side registers directly from ``hold_valid`` and ``last_grant`` (``trtl_24``)
put one logic cone ahead of a 96-bit fanout across the spine, and 56
endpoints failed before repair (-2.024 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Failing before repair
     - WNS after repair
     - Worst own path after repair
     - Below 0.5 ns
     - Below 1.0 ns
   * - ``trtl_19``
     - 08e5d0f
     - 60 (-0.882 ns)
     - +0.009 ns
     - ``head_present`` 0.009 ns
     - 80
     - 247
   * - ``trtl_20``
     - working tree
     - 154 (-1.603 ns)
     - +0.058 ns
     - ``u_rob3`` ``B_MEN`` 0.118 ns
     - 12
     - 235
   * - ``trtl_23``
     - working tree
     - 5 (-0.662 ns)
     - +0.025 ns
     - fit pulse to side select 0.025 ns
     - 23
     - 204
   * - ``trtl_25``
     - working tree
     - 1 (-0.987 ns)
     - +0.089 ns
     - ``res_data[84]`` 0.124 ns
     - 33
     - 228
   * - ``trtl_26``
     - 8e97f41
     - 3 (-1.294 ns)
     - +0.122 ns
     - ``res_data`` 0.198 ns
     - 27
     - 242

At the memories, the write data has 3.2 to 4.6 ns of setup slack in
``trtl_26``, and the read enables have 5.3 to 6.0 ns against 1.1 to 4.3 ns in
``trtl_19``. The least is now 1.5 ns on ``B_ADDR`` of ``u_rob3`` at the west
end of the spine, driven by ``head``.

The endpoints that still fail before repair are engines' ``rst_n`` pins (on
``3_4_place_resized.odb`` of ``trtl_26`` those of ``u_engine3``, ``u_engine1``
and ``u_engine0``, and nothing else). The engine's timing view asks for 3.13 ns
of setup on a rising ``rst_n``, which is the ``test_mode`` bypass into the
engine's asynchronous resets, because the view is written without the
functional case analysis. The top's own paths all have positive slack before
repair in ``trtl_25`` and ``trtl_26``.

The top's own cells, without buffers and counted by ``scripts/top_outline.tcl``,
went from 8,703 (``trtl_19``) to 8,266 against the plan's 11,000. The
stitched flops went from 1,953 to 2,019 in four chains of at most 505, against
chains of at most 1,000. Single runs still move by a few tenths of a
nanosecond with small netlist changes, as in the earlier record, so the
counts of endpoints below 0.5 ns and 1.0 ns say more than the worst path.

Not run
-------

Clock tree, routing, hold repair, the other corners and shift mode were not
run on this RTL. Hold is -0.48 to -0.55 ns in every run with ideal clocks, at
the memories' ``A_DIN`` pins, whose hold time the flow's hold repair after the
clock tree must meet (``signoff_top_2`` had -0.210 ns there). The zero-wire timing of the top netlist alone
(fanout buffered, no placement) shows no own path below 2.2 ns before or
after, so these paths are set by distance and fanout, not by logic depth.

Engine black box and structure
------------------------------

The top netlist for the early check declared the engine black box from the
whole engine RTL, which left the engine's genvars ``lane`` and ``unit`` as
parameters on every instance. ``make top-netlist`` now cuts the engine's port
list from ``rtl/fit_engine.sv`` into a stub in the build folder and reads that
instead, so the parameter strip after synthesis is gone. The netlist is the
same as before, and ``make early-top`` passes (``trtl_17``). The stub rule
fails when the port list has no closing line.

``signoff run signoff/blackfish_tf.toml --only structure`` is the smallest run
that reaches the structure check on a netlist, in 8 s. On the routed database
of ``signoff_top_2`` it failed on two constant outputs and 28 unread inputs.
They are 16 bits of ``axi_wdata``, two of ``axi_wstrb`` and ten of
``hit_data``, not 28 bits of write data. Each is listed under ``[[allow]]``
with the interface specification's section that leaves it unused, and the
check passes (``trtl_18``).
