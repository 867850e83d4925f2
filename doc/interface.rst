Interface
=========

Blackfish-TF takes track candidates as a stream of hit beats on its west edge
and returns one fit result for each candidate, in arrival order, on its east
edge. Cuts, iteration count and engine enables are set over an AXI4-Lite port
on the control clock. Everything at the ports is synchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.142 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - control reset, active low
   * - ``axi_aclken``
     - in
     - 1
     - ``clk``
     - control clock phase, high on alternate ``clk`` cycles
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat
   * - ``hit_data``
     - in
     - 112
     - ``clk``
     - hit beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result
   * - ``res_data``
     - out
     - 112
     - ``clk``
     - fit result
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
     - in, out, in
     -
     - ``clk_ctrl``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_ctrl``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_ctrl``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
     - in, out, in
     -
     - ``clk_ctrl``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_ctrl``
     - read data
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - opens every clock gate, bypasses the reset synchronizers
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     - ``clk``
     - scan chains: bits 3:0 the top's own, bits 8e+11:8e+4 engine e

A transfer on a valid/ready pair takes place at a rising ``clk`` edge at which
both are high. A valid, once high, stays high with its data unchanged until
the transfer. ``test_mode`` and ``scan_en`` are 0 in functional operation.

Hit beat
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - x
     - signed, 1 LSB = 25 um
   * - 31:16
     - y
     - signed, 1 LSB = 25 um
   * - 47:32
     - z
     - signed, 1 LSB = 25 um
   * - 63:48
     - r-phi weight
     - unsigned
   * - 79:64
     - z weight
     - unsigned
   * - 95:80
     - candidate number
     - unsigned
   * - 100:96
     - layer
     - unsigned, 0 to 23
   * - 101
     - end flag
     - set on the last beat of a candidate
   * - 111:102
     - reserved
     - ignored

A candidate is the run of beats up to and including the beat with the end
flag. A beat whose candidate number differs from that of the previous beat
closes the open candidate as if the previous beat had carried the end flag,
and starts a new candidate. A beat without the end flag is held in the ingress
until the next beat arrives, because only that beat shows whether the
candidate has ended. A candidate keeps its first 24 beats. Beats past the 24th
are taken from the port and discarded, and the result is flagged.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - curvature
     - signed, see the plan
   * - 23:12
     - phi0
     - signed
   * - 35:24
     - d0
     - signed
   * - 47:36
     - tan(lambda)
     - signed
   * - 59:48
     - z0
     - signed
   * - 71:60
     - chi-square
     - unsigned, saturates at 4094
   * - 95:72
     - hit mask
     - bit n set when a hit of layer n is kept in the final fit
   * - 111:96
     - candidate number
     - the candidate number of its first beat

The value 12'h800 of a signed parameter is the reserved code. Results of
candidates that cannot be fitted:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - fewer than three hits
     - all five parameters 12'h800, chi-square 0, hit mask 0
   * - degenerate plane (the normal cannot be normalized)
     - all five parameters 12'h800, chi-square 0, hit mask 0
   * - fewer than two kept hits with a non-zero z weight
     - circle parameters as fitted, tan(lambda) and z0 12'h800
   * - more than 24 beats
     - fit of the first 24 hits, chi-square 12'hfff
   * - the reference model stops on an overflow
     - the candidate number as usual, chi-square 12'hfff when it has more
       than 24 beats, other fields free

Every candidate returns exactly one result, and results leave in the order in
which the candidates' first beats arrived. The bit-exact values of every other
result are those of the reference model.

Registers
---------

Registers are 32 bits wide on an 8-bit byte address. Bits not listed read 0
and ignore writes. ``axi_wstrb`` is honoured per byte.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ENGINE_ENABLE``
     - RW
     - 3:0
     - 0xf
     - bit e enables engine e for new candidates
   * - 0x04
     - ``RESIDUAL_CUT``
     - RW
     - 15:0
     - 900
     - cut on the squared, scaled residual (see the plan)
   * - 0x08
     - ``FIT_CONTROL``
     - RW
     - 2:0 iterations, 5:4 refit limit
     - 2, 2
     - power iterations (0 to 7), refits (0 to 2; 3 acts as 2)
   * - 0x0c
     - ``STATUS``
     - RO
     - 15:0 outstanding, 24:16 tags in use
     -
     - candidates held by engine e in bits 4e+3:4e, tags allocated and not yet released
   * - 0x10
     - ``CANDIDATES_IN``
     - RO
     - 31:0
     - 0
     - candidates dispatched since the core reset, wrapping
   * - 0x14
     - ``RESULTS_OUT``
     - RO
     - 31:0
     - 0
     - results released since the core reset, wrapping
   * - 0x18
     - ``ID``
     - RO
     - 31:0
     - 0xbf7f0001
     - block identifier

An access to any other address completes with SLVERR, reads 0 and changes
nothing. All eight address bits are decoded, so an unaligned address such as
0x01 is another address. A write to a read-only register completes with OKAY
and changes nothing.

The write and read channels work independently. Each takes one access at a
time, and a read is accepted and answered while a write is in progress, and
the reverse. Every AXI output comes from a flop on ``clk_ctrl``. In the timing below, edges are ``clk_ctrl`` edges.

.. list-table::
   :header-rows: 1

   * - Channel
     - Behaviour
   * - write address, write data
     - ``axi_awready`` and ``axi_wready`` are 1 while no write is in
       progress. Each
       falls after the edge that accepts its channel, so address and data may
       arrive in either order or together.
   * - write response
     - The write takes effect at the edge after the one that accepts the
       later of address and data, and ``axi_bvalid`` rises at that same edge.
       ``axi_awready`` and ``axi_wready`` rise again at the edge that takes
       the response, so the next write is accepted one edge later at the
       earliest.
   * - read address, read data
     - ``axi_arready`` is 1 while no read is in progress. ``axi_rdata`` and
       ``axi_rresp`` hold the register value as it was before the edge that
       accepts the address, and ``axi_rvalid`` rises at that edge.
       ``axi_arready`` rises again at the edge that takes the read data.

``STATUS``, ``CANDIDATES_IN`` and ``RESULTS_OUT`` are read through copies
that follow the core's counts one ``clk`` edge behind, without
synchronization. A read returns the copies' values from before the ``clk``
edge that accepts the address. ``CANDIDATES_IN`` counts a candidate two
``clk`` edges after the dispatch of its first beat. ``RESULTS_OUT`` and the
tags in use in ``STATUS`` count a result two ``clk`` edges after its transfer
on ``res_data``. The tag is free for a new candidate one ``clk`` edge after
that transfer.

Engine choice
-------------

On the first beat of a candidate the dispatcher picks, among the enabled
engines that hold fewer than ten candidates, the one with the fewest
outstanding candidates. Ties go to the first engine in round-robin order after
the engine chosen last. After the core reset, the first tie goes to engine 0.
A candidate counts as outstanding from the dispatch of
its first beat until its engine's fit pulse. A tag is allocated at the
dispatch of the first beat and released when its result leaves on
``res_data``.

A first beat is dispatched at the ``clk`` edge after the transfer that shows
whether its candidate has ended (its own transfer when it carries the end
flag, otherwise the next beat's). It is dispatched later only while beats
ahead of it are still in the ingress, or while no engine or tag can take it.

``hit_ready`` comes from a flop. The ingress holds at most three beats and is
ready in a cycle exactly when it held at most two after the previous edge, so
beats stream at one per cycle. Outside the core reset, ``hit_ready`` falls
only while a first beat waits for an engine or a tag. A first beat is
not dispatched while no engine can take it (every engine disabled or holding
ten candidates) or while all 256 tags are allocated. It then waits in the
ingress, at most two further beats are taken behind it, and ``hit_ready``
stays 0 until it is dispatched. Continuation beats are never held back by the
dispatcher.

Clocks and resets
-----------------

``clk_ctrl`` is ``clk`` gated by ``axi_aclken``. ``clk_ctrl`` rises at the
``clk`` edge that ends a cycle in which ``axi_aclken`` is high, unless the
gate was also enabled in the cycle before. The gate is therefore never
enabled in two consecutive cycles, and ``clk_ctrl`` never has rising edges on
consecutive ``clk`` edges, even with ``axi_aclken`` held high. The AXI master
must hold ``axi_aclken`` high on alternate cycles, drive the AXI inputs for
the ``clk_ctrl`` edges and sample the AXI outputs at them.

Both reset pins are sampled on ``clk`` by two-stage synchronizers. Counting
the first rising ``clk`` edge at which a pin is sampled at its new level as
edge 1, the internal reset changes after edge 2. Assertion acts at once on
every register of its domain, so outputs of that domain fall after edge 2
without waiting for a ``clk_ctrl`` edge. The copies that one domain keeps of
the other's registers take their reset values at edge 3, the first edge at
which the internal reset is asserted. A pin sampled low at a single ``clk`` edge resets its
domain in full. ``clk`` must run while a pin is low. The two pins may be
released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect while asserted
     - After release
   * - core (``rst_n``)
     - every candidate, tag, held beat, holding register and queued result is
       dropped, and the engines are reset; ``hit_ready`` and ``res_valid`` are
       0, also where a result was offered and not yet taken; counters
       ``CANDIDATES_IN`` and ``RESULTS_OUT`` clear, and read 0 from after
       edge 3; the control registers
       keep their values and the AXI port keeps working
     - ``hit_ready`` rises after edge 3, so a beat offered at edge 4 is taken;
       the beat is the first of a candidate
   * - control (``axi_aresetn``)
     - the control registers return to their reset values after edge 2, and
       the configuration seen by the dispatcher and the engines after edge 3;
       AXI ready
       and valid outputs are 0 and a transfer in progress is dropped;
       candidates in flight go on with the configuration their engines
       already sampled, and hits and results keep flowing
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise at the first
       ``clk_ctrl`` edge after edge 2, and a request is accepted at the
       ``clk_ctrl`` edge after that

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - candidate-number write and a fit write on the reorder buffer in one cycle
     - both take place: the number is stored in ``u_rob3`` and the fit in
       ``u_rob0`` to ``u_rob2``, each on its own write port
   * - fit pulses from two, three or four engines in one cycle
     - each is caught in its engine's holding register; the holding registers
       are drained to the reorder buffer one a cycle, so the order of these
       writes is free and never visible at the ports
   * - a second fit pulse from one engine
     - an engine never raises ``fit_valid`` in two cycles less than five
       apart, so its holding register is drained before it is written again
   * - AXI write and read of one register
     - a read accepted at or before the edge at which the write takes effect
       returns the value from before the write; a read accepted later returns
       the new value
   * - configuration write in the cycle an engine starts a candidate
     - the engine samples cut, iteration count and refit limit once, at the
       start of the fit; the candidate uses either the old or the new values
       of all three, and which is free. A candidate that finds its engine
       idle uses a write that takes effect up to two ``clk`` edges after the
       transfer that closes the candidate, and no write that takes effect
       later
   * - engine enable cleared while the engine holds candidates
     - the engine finishes them and returns their results; it gets no new
       candidate
   * - ``res_ready`` low
     - results wait in the reorder buffer; once all 256 tags are allocated, a
       first beat waits in the ingress as described under engine choice
