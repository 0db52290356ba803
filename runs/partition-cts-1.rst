Partition clock trees
=====================

This run builds the clock trees of the correlator slice and the feed
partition from their placed databases (``slice-place-1``,
``feed-place-1``). Both trees are built with clock wires estimated on M5 and
a buffer list of ``BUFx12``, ``BUFx8`` and ``BUFx4`` in LVT. Timing repair
waits for the hook after the tree (``flow/lib/cts_post.tcl``), which reads
the constraints again with ``::clock_tree_built`` set, so that the port
budgets count from the built tree. Repair then runs at the slow and fast
corners with a hold margin of 15 ps.

Shared insertion delay
----------------------

The feed and the slice clock their registers at one target delay after
their ``clk`` pins, so that the top can clock all five partition pins alike.
The target is the feed's natural tree (mean register arrival at the slow
corner), rounded to 225 ps, and the slice's shorter tree is padded with
``BUFx4`` stages between the ``clk`` port and its first stage.

::

    [INFO FLW-0841] Clock tree: clk mean register arrival 171.9 ps before padding, target 225 ps.
    [INFO FLW-0842] Clock tree: 2 pad buffers, clk mean register arrival 220.2 ps.
    [INFO FLW-0841] Clock tree: clk mean register arrival 226.2 ps before padding, target 225 ps.
    [INFO FLW-0842] Clock tree: 0 pad buffers, clk mean register arrival 226.2 ps.

The SRAM clock buffers added afterwards load the upper tree, so the final
mean arrival is some 10 to 15 ps above these figures. The sign-off runs give
the routed figure (``clock_latency_ns``).

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built
and hung on the register tree afterwards, 40 ps ahead of the mean register
arrival, so that the SRAM view's 50 ps hold is met without buffers on the
SRAM inputs.

The first attempt tied each SRAM pin straight onto the tree net whose
driver's arrival was nearest the goal. The 25 fF SRAM clock pin then slowed
that leaf so much that every SRAM was clocked after the registers instead
of before them:

::

    u_refstore/g_macro\[1\].u_sram/u_ram/clk on clknet_5_10_0_clk at 278.9 ps, goal 205.0 ps.
    u_banks/g_bank\[3\].u_sram/u_ram/clk on clknet_5_30__leaf_clk at 292.8 ps, goal 187.2 ps.

That run was stopped. Each SRAM now has a ``BUFx12`` of its own next to
its pin, and its input is moved between candidate tree nets (at most four
tries) until the measured arrival is nearest the goal.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM clock arrival (ps)
     - Goal (ps)
     - Hold buffers on SRAM inputs
   * - Slice, shared leaf (stopped)
     - 249 to 285
     - 204 to 206
     - not run
   * - Slice, own buffer
     - 162 to 212
     - 180 to 195
     - 0 of 296 pins
   * - Feed, own buffer
     - 193 to 205
     - 186 to 201
     - 0 of 592 pins

Two slice SRAMs end 18 ps early and one 18 ps late of the goal, since the
tree's stages are about 25 ps apart near the west and east edges.

Repair
------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS before / after (ps)
     - Hold worst before / after (ps)
     - Hold endpoints
     - Hold buffers
   * - Slice
     - 0 / 0
     - -33.96 / 14.63
     - 1,370
     - 1,789
   * - Feed
     - -0.08 / 0
     - -35.40 / 12.91
     - 3,944
     - 4,410

Nearly all hold endpoints are scan inputs (``SI``) of the chains, where a
flop's output goes straight to the next flop's scan input. Setup and hold
are taken here on estimated wires and both corners loaded.
