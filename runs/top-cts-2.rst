Top clock trunk and the partitions' views
=========================================

``top-cts-1`` hung the slice ``clk`` pins straight on the ``clk`` port over
150 to 250 um of wire: the slice clock buffers saw 344 ps of slew against
320 ps, and the slices were clocked 100 to 150 ps late. These runs replace
that with a buffered trunk, and found on the way that the partitions' timing
views left out the partitions' own clock insertion.

Runs
----

All from the placed top of ``top-place-1`` unless named, ``make top-cts``.

``top-cts-2``: trunk of five BUFx12 stages (port, centre, channel mouth,
channel, pin buffer), buffers every 50 to 75 um. Rejected:

::

    [INFO FLW-0845] Clock trunk: u_slice0/clk at 244.9 ps, latest partition pin 247.0 ps.
    [INFO FLW-0842] Clock tree: 10 pad buffers, clk mean register arrival 482.0 ps.

A BUFx12 stage costs about 40 ps at SS however light its load, so five of
them put the partition pins at 245 ps and the top's registers, padded to
that plus 225 ps, at 482 ps.

``top-cts-3``: the committed trunk of two stages (``flow/top/clock_trunk.tcl``):
one buffer 50 um north of the port, one at the mouth of each channel between
the north and south slices, the slice pins driven straight from those, and
the feed's pin buffer behind two delay buffers.

::

    [INFO FLW-0843] Clock tree: u_feed/clk at 171.4 ps, goal 178.8 ps.
    [INFO FLW-0843] Clock tree: u_slice0/clk at 171.9 ps, goal 178.8 ps.
    [INFO FLW-0843] Clock tree: u_slice2/clk at 175.1 ps, goal 178.8 ps.
    [INFO FLW-0842] Clock tree: 6 pad buffers, clk mean register arrival 403.8 ps.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 2843 hold buffers.

The pins now agree within 4 ps, but setup stayed at -126.7 ps after repair,
all on the top's scan inputs into the slices:

::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
      436.70 ^ u_score_collect/scores[0][2]$_DFFE_PP_/CLK   (reference register)
     1153.05 ^ u_slice1/clk (ncs_slice)
    -150.10  972.96   library setup time
    -130.34   slack (VIOLATED)

``top-cts-4`` tried a functional-mode false path on those scan inputs; the
feed's then failed the same way (-36.0 ps, ``u_feed/scan_in[4]``). That
exception was dropped once the cause below was found.

Cause: the views had no insertion
---------------------------------

The slice's view gave 150 ps of setup on ``scan_in`` and 50 ps from ``clk``
to ``score_data`` at FF. Both are the slice's paths with an ideal clock: its
225 ps of insertion sat only in the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which the top's propagated timing does not
add. ``flow/lib/abstract.tcl`` read the constraints without
``::clock_tree_built``, so the partition's clock stayed ideal when the view
was written. The top therefore took the partitions' registers to switch at
their pins, 225 ps early: setup misses on paths into the partitions, and
hold repair on every path out of them (1,343 hold buffers in chains, 448 on
the score collector's inputs in ``top-cts-3``).

With the clock propagated (commit "Write the partitions' timing views with
the built clock tree propagated"), the same slice database gives 181 ps from
``clk`` to ``score_data[1]`` at FF.

``top-cts-5``
-------------

Top placed again (``top-place-2``) on views rewritten from the same routed
partitions, then the tree:

::

    [INFO FLW-0846] Clock trunk: 3 trunk buffers, 1 pin buffers, 2 delay buffers.
    [INFO FLW-0841] Clock tree: clk mean register arrival 213.3 ps before padding, target 404.1 ps.
    [INFO FLW-0842] Clock tree: 7 pad buffers, clk mean register arrival 401.6 ps.
    [INFO FLW-0843] Clock tree: u_feed/clk at 171.4 ps, goal 176.6 ps.
    [INFO FLW-0843] Clock tree: u_slice0/clk at 171.9 ps, goal 176.6 ps.
    [INFO FLW-0843] Clock tree: u_slice2/clk at 175.1 ps, goal 176.6 ps.
    [INFO FLW-0843] Clock tree: u_pairing/u_store/u_ram/clk from clknet_1_0_0_clk at 354.0 ps, goal 361.6 ps.
    [INFO RSZ-0046] Found 1186 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1382 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold worst (ps)
     - Hold buffers
     - Overflow
   * - Placement (``top-place-2``, ideal clocks)
     - 0 (worst +33.1)
     - not run
     - 0
     - not run
   * - Clock tree, before and after repair
     - 0, then 0
     - -33.4, then +11.7
     - 1,382
     - not run
   * - Global route, after repair
     - 0
     - met with 15 ps margin
     - 95 more
     - 0 (M2 13.8%, M7 0.36%)

Against ``top-cts-1``: no setup miss at any stage (was -54.2 ps at
placement and -4.9 ps at global route), and 1,477 hold buffers in all
against 2,112.
