Port budgets
============

Uddevalla-NCS is built as a top level with two kinds of hardened partition,
the feed partition ``ncs_feed`` and four copies of the correlator slice
``ncs_slice``. Each level is placed and timed on its own with the constraints
in ``constraints/``. This page derives the input and output delays of the
partition constraints from the top's timing, so that the levels close
separately and still meet the cycle when they are timed flat.

Every partition port is registered on both sides. A path that crosses a
partition edge therefore starts at a register in one partition (or in the
top's own logic), leaves through a pin, runs on top-level wire and repeaters,
and ends at a register behind the pin of the next partition. No logic sits on
the top-level part of such a path.

Core clock
----------

The 1000 ps cycle of ``clk`` is shared out as follows. All delays count from
the mean clock arrival at the registers of each level, which is what
``at_mean_arrival`` gives the constraints once the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Holds
   * - Source partition
     - 250
     - clock to output, wire and buffer to the pin, the 30 ps setup
       uncertainty
   * - Top level
     - 400
     - wire and repeaters between the pins (up to about 300 um), clock skew
       between partitions
   * - Destination partition
     - 350
     - pin to register input, setup time

The source partition sees everything after its pin as external, so its
output delay is 400 + 350 = 750 ps. The destination partition sees everything
before its pin as external, so its input delay is 250 + 400 = 650 ps. A
partition output must therefore reach its pin within 220 ps of the clock edge
(1000 - 30 - 750), and a partition input has 320 ps to reach its register.

For hold, a partition output must not change until 15 ps after the edge
(``-min -15``), which the clock-to-output delay of a flop at the fast corner
covers, and the partition inputs take those 15 ps as their minimum input
delay (``-min 15``). The top-level wire only adds to it.

Clock insertion
---------------

Each partition builds its own clock tree, and both kinds are built to one
target insertion delay of 265 ps at the slow corner, counted from the
partition's ``clk`` pin to the mean clock arrival at its registers. The
target is the feed's tree, which runs through its clock gates and meets it
unpadded (see `Clock gates`_). The slice's tree is about 245 ps, so it is
padded with buffers between the pin and its first stage.

At the top, a clock trunk of two BUFx12 stages carries ``clk`` from the
south-edge port to the partitions (``flow/top/clock_trunk.tcl``): one buffer
50 um north of the port drives the feed's pin buffer and one buffer at the
mouth of each channel between the north and south slices, and each of those
drives the two slice ``clk`` pins in its channel. The feed's branch gets
delay buffers until it arrives with the slices. Each delay buffer adds about
14 ps, so by the flow's estimate the feed's pin is clocked up to 13 ps after
the slices' pins at the slow corner.
Extracted, the feed's pin is clocked about 22 ps after the slices' pins,
but its registers sit about 20 ps closer to its pin, so the registers of all
five partitions switch within 5 ps of each other (342.3 to 347.2 ps at the
slow corner, the mean of early and late arrival, in flat timing of
``make-signoff-1``).

The top's own registers are padded, between the port and the first stage of
their tree, to the mean arrival of the partitions' registers, so the
registers of all levels switch together and the segments above hold at every
level. Because port budgets are set at the mean register arrival, which the
top alone takes from its own registers, a top clocked later than its
partitions holds its outputs to a later reference than flat timing does.

The target is taken at every build from the partitions' own results. When
the views of a routed partition are written (``make slice-views``,
``make feed-views``), ``flow/lib/abstract.tcl`` also writes
``ncs_slice_clock.txt`` or ``ncs_feed_clock.txt`` into the hand-off folder:
the mean arrival of the partition's registers after its ``clk`` pin
(``mean_clock_arrival``, slow corner, extracted wires, no driver on the pin)
and the number of those registers. The top's clock step reads both files
(``NCS_PARTITION_CLOCKS``), adds its own estimated arrival at each partition
pin, and pads to the mean over all partition registers. It stops with
FLW-0847 when a file is missing, so you must write the partitions' views
before you build the top's tree. For the partitions of ``make-signoff-1``
the files hold:

.. list-table::
   :header-rows: 1

   * - Partition
     - Registers on ``clk``
     - Mean arrival after the pin (ps)
   * - ``ncs_slice``
     - 3,175
     - 217.8
   * - ``ncs_feed``
     - 4,849
     - 198.1

The trunk's long nets are routed on M6 and M7, so the top estimates clock
wires with those layers once the trunk is built
(``NCS_CLOCK_TRUNK_LAYERS``). The tree itself is built with M5 wire, as in
the partitions. With M5 wire for the trunk, the slice pins were estimated
44 to 48 ps later than they were extracted. On M6 and M7 the difference is
23 to 25 ps, and what remains is wire capacitance: the platform's layer
values are fitted to signal routing, while the extracted clock wires carry
0.09 to 0.14 fF/um against the 0.15 to 0.18 fF/um of those values. The
top's own registers are estimated 18 ps late for the same reason, so the
padding still lands within a few ps of the partitions' registers
(``top-clock-target-1``).

The partitions' timing views are written with the built tree propagated, so
each arc from ``clk`` counts the partition's insertion delay. The top times
with propagated clocks and reads the partitions only through these views:
a view written with an ideal clock leaves the 225 ps out, and the top then
takes the partitions' registers to switch at their pins.

Inside each partition the SRAM clock pins are clocked about 40 ps ahead of
the registers. The SRAM view asks 50 ps of hold at every corner, and a flop
gives only about 30 ps of clock to output at FF, so the early clock takes
the place of hold buffers on the SRAM inputs. The read path gains the
40 ps, and the SRAM input setup can spare them. Every SRAM sits behind its
own clock gate, so the early schedule is set at the gate, as the next
section describes.

Clock gates
-----------

Every SRAM and the larger datapaths that are idle most of the time have
their clock gated by an instance of ``ncs_clock_gate``
(``ICGx1_ASAP7_75t_L``). The levels hold these gates:

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Loads
   * - Slice
     - ``u_gate_lanes``
     - 2,620 registers of the lanes, the squarer and the score output
   * - Slice
     - ``u_refstore/g_macro[m].u_gate_sram``
     - one reference macro each
   * - Feed
     - ``u_refgen/u_gate_generator``
     - 3,215 registers of the reference generator
   * - Feed
     - ``u_gate_reader``
     - 817 registers of the bank reader and the sample bus pins
   * - Feed
     - ``u_banks/g_bank[b].u_gate_bank``
     - one sample bank each
   * - Top
     - ``u_gate_sweep``
     - 1,470 registers of the score collection, pairing and sorter
   * - Top
     - ``u_gate_store``
     - the score store

After global placement each gate is moved beside its loads
(``flow/lib/clock_gates.tcl``). A macro's gate goes next to the macro's
clock pin, on the pin edge, and a datapath gate to the centre of its
registers, so the gated net is short and the long wire falls on the enable.

The tree builder builds a tree below each datapath gate and puts the gates'
clock pins on a tree of their own, which it balances against the register
tree by its own estimate. The clock tree step then times the registers of every
group at SS (the free-running ones, and those behind each gate), takes out
the builder's delay buffers above the latest group and puts BUFx4 stages in
front of the earliest one, until the groups' mean arrivals lie within 8 ps
of each other. The step's log gives each group's mean (FLW-0856).

An SRAM's gate takes the place of the SRAM pin in the early schedule. The
clock tree step takes the gate's clock pin off the tree before the tree is
built and hangs it back afterwards through a tap buffer placed beside a
tree net. A BUFx12 between the gate and the macro drives the 25 fF clock
pin, to which ICGx1 alone would give about 190 ps of slew. The tree net is
chosen so that the SRAM pin arrives 40 ps ahead of the register mean (late
arrival against the mean), so the gate itself is clocked 100 to 135 ps
ahead of the mean at SS (FLW-0855).

A gate's latch closes on the edge at its own clock pin, so its enable has
the cycle less the gate's lead on the register mean, less the 30 ps of
setup uncertainty and the gate's setup time of 35 to 70 ps at SS, which
grows with the enable's slew. The leads below are those of the clock tree
step at SS.

.. list-table::
   :header-rows: 1

   * - Gate
     - Lead on the register mean (ps)
     - Left for an enable launched at the mean (ps)
   * - SRAM gates of the slice, the feed and the top
     - 100 to 135
     - about 800
   * - ``u_gate_lanes`` (slice)
     - 175
     - about 750
   * - ``u_gate_reader`` (feed)
     - 160
     - about 765
   * - ``u_refgen/u_gate_generator`` (feed)
     - 187
     - about 740
   * - ``u_gate_sweep`` (top)
     - 199
     - about 725

A term taken straight from a partition input starts 650 ps after the mean,
which leaves it 90 to 160 ps to cross the partition to the gate. The placed
slice needs about 180 ps from its ``rst_n`` pin to the far macros' gates, so
every enable term, the reset term too, must come from a register of the
gate's own level. The test enables come from ``test_mode``, which is static
in functional use and is bounded rather than timed (see `Static and
asynchronous inputs`_).

``make LEVEL-gating`` (``scripts/clock_gating.tcl``) times a level's gates
at SS and FF in both modes, and gives the insertion delay of each gate's
registers against the free-running ones and the SRAM clock pins against the
register mean. ``GATING_STAGE`` names the database (``4_1_cts`` by default)
and ``GATING_SPEF`` a folder with ``SS.spef`` and ``FF.spef``, such as a
sign-off run's parasitics. In shift mode the script reads a copy of the
sequential views without the condition on the gate's falling arc, because
OpenSTA passes no rising edge through a gate whose test enable is held at 1.

Partition constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - Slice: ``rst_n``, ``smp_*``, ``ref_*``
     - ``clk``
     - 650 / 15
     -
   * - Slice: ``score_*``
     - ``clk``
     -
     - 750 / -15
   * - Feed: ``rst_n``, ``cap_*``, ``gen_*``, ``rd_*`` inputs
     - ``clk``
     - 650 / 15
     -
   * - Feed: ``smp_w_*``, ``smp_e_*``, ``ref_w_*``, ``ref_e_*``, ``cap_*``,
       ``gen_*``, ``rd_*`` outputs
     - ``clk``
     -
     - 750 / -15
   * - Feed: ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tready``
     - ``fe_clk``
     - 2400 / 0
     - 2400 / 0
   * - Scan ports of either partition
     - their chain's clock
     - 700 / 0 (``clk``), 2400 / 0 (``fe_clk``)
     - 700 / 0 (``clk``), 2400 / 0 (``fe_clk``)

Every partition input is driven by ``BUFx4_ASAP7_75t_L`` and every output
carries 10 fF, as at the top's own ports.

The sample stream runs from the west die edge to the feed on top-level wire
only. The top's budget leaves the front end 1800 ps of the 4069 ps
``fe_clk`` cycle on both the inputs and ``s_axis_tready``. Another 600 ps are
given to the top-level wire along the centre channel, which makes 2400 ps at
the feed's pins and leaves the feed 1639 ps inside.

The scan ports connect the top's scan ports straight to the partitions'. In
functional mode they carry 40% of the clock outside the top (400 ps on
``clk``, 1628 ps on ``fe_clk``) and at most 300 ps of top-level wire, which
gives the 700 ps above. Each chain starts and ends next to its own ports.
To keep the top-level wire within those 300 ps, the top's scan ports stand
on the die edge next to their partition: the chains of the west slices
(bits 7 to 0) on the west edge, all others on the east edge, each row at the
mouth of the centre channel. With every port on the east edge, the west
slices' chains took about 350 ps of top-level wire at SS (``top-scan-ports-1``).

Scan shift
----------

In shift mode every clock runs at 10 ns. The top gives each timed port 40% of
that period outside, 4000 ps. The partitions add 1000 ps for the top-level
wire, so all their ports have 5000 ps of input and output delay. The scan
ports and the partition outputs take a minimum of 0. The partition inputs
that the top's and the feed's registers drive keep their functional minimum
of 15 ps, because those registers launch them with the same clock-to-output
delay in both modes. Scan enable and test mode are held at 1 by case analysis
and are not timed.

Hold margin
-----------

The flow repairs hold at the fast corner after the clock tree, on wires
estimated from placement, and again after global routing. Sign-off times the
routed layout with extracted wires. Each level therefore repairs to a margin
(``HOLD_SLACK_MARGIN`` in its ``config.mk``) that covers the difference
between the two.

The margins were taken from the ``make-signoff-1`` build and measured
again on release 1.3's build, ``make-signoff-9``. You can measure them with::

    make hold-margin HOLD_BUILD=<build>

This times each routed level at FF the way repair does and puts every hold
endpoint beside its sign-off slack (``scripts/hold_margin.tcl``). It then
times the levels flat on the merged parasitics and compares every endpoint
with the same endpoint in its level's own sign-off. Only the endpoints that
the estimate puts under 20 ps are counted, since those are the ones that a
repair margin has moved.

.. list-table:: Hold estimate against sign-off at FF, ``make-signoff-9``
   :header-rows: 1

   * - Level
     - Endpoints under 20 ps
     - Estimate less sign-off, 99% point (ps)
     - Estimate less sign-off, highest (ps)
     - Flat worse than the level alone (ps)
     - Margin in ``config.mk`` (ps)
   * - Slice
     - 2,589 (172 behind an input)
     - 6.5
     - 10.5 behind an input, 3.3 behind a register
     - 0.0
     - 5
   * - Feed
     - 5,325
     - 2.8
     - 7.0
     - 0.0
     - 11
   * - Top
     - 1,969
     - 5.5
     - 8.9
     - 5.4
     - 11

On ``make-signoff-1`` the highest differences were 4.8, 6.7 and 4.9 ps, and
each margin was the highest difference rounded up to the next picosecond,
with the flat difference added at the top (5.2 ps then). The clock gates
moved the feed's figure first: in a development build of the gated design,
three registers of the sample capture on a slow branch of the tree read
9.2 ps less hold at sign-off than at repair, so the feed's margin became 11.

On the gated design the slice's 5 ps no longer covers the endpoints behind
its inputs. Of the endpoints under 20 ps, the 172 that an input feeds read
2.2 to 10.5 ps less hold at sign-off than at repair (5.7 ps on average);
behind a register the difference stays within 3.3 ps. The slice's
worst sign-off hold is one of them: ``u_input/ref_data_q[62]`` from
``ref_data[62]`` reads +9.4 ps at repair and +0.4 ps at sign-off. A likely
cause, not traced: the input delays are taken from the slice's mean
register arrival, which repair takes from estimated wires and sign-off from
extracted ones, so an input's hold moves with the difference between the
two at its own register. At the top the estimate reads at most 8.9 ps above sign-off,
within its margin of 11, and flat timing reads at most 5.4 ps worse than
the top alone, at ``u_sequencer/rd_ready_q`` from ``u_feed/rd_ready``
(the top sees the partitions only through their timing views), which keeps
19.4 ps of hold in flat timing. Every level meets hold at sign-off and in
flat timing, so release 1.3 keeps the margins; raising the slice's to 11 ps
needs another layout. Inside a partition, flat timing and the
partition alone agree within 0.1 ps behind a register; at six feed inputs
flat timing reads up to 6.3 ps better than the feed alone.

Shift mode used to give the partition inputs a minimum delay of 0 ps,
against 15 ps in functional mode, and repair reads only the functional
constraints. At the slice inputs sign-off in shift mode therefore read 11.8
to 15.8 ps below the estimate, and the old 15 ps margin was all that held
them (1.8 ps of hold on the path from ``smp_data[121]`` in
``make-signoff-1``). The same registers launch these inputs in both modes,
so their minimum delay does not depend on the mode, and the shift
constraints now give them the functional 15 ps too (see `Scan shift`_). The
margin then has only the wires to cover. The scan inputs keep 0 ps in both
modes. The top's functional and shift constraints give the same minimum
delays.

If you change the clock tree, the wire estimates or the partition timing
views, measure the margins again on a signed-off build.

Static and asynchronous inputs
------------------------------

These inputs have no budget against a clock. Each is bounded instead by
``set_max_delay -ignore_clock_latency``, with its hold check removed.

.. list-table::
   :header-rows: 1

   * - Input
     - Bound (ps)
     - Reason
   * - ``scan_en`` at a partition
     - 600
     - held low in functional use. The bound keeps its buffer tree to all
       scan flops within one cycle together with 400 ps at the top.
   * - ``scan_en`` at the top
     - 1000
     - as above, from the top's port.
   * - ``test_mode`` at a partition
     - 600
     - held low in functional use. It reaches the clock gates' test
       enables, which are clocked up to 190 ps ahead of the register mean.
   * - ``test_mode`` at the top
     - 1000
     - as above, from the top's port, whose gates are clocked up to 200 ps
       ahead of the register mean. It also clears the references-valid flag.
   * - ``rst_n``, ``fe_rst_n``, ``cfg_rst_n`` at the top, ``fe_rst_n`` at
       the feed
     - 1000
     - asserted asynchronously. They reach only the first stages of
       ``ncs_reset_sync``.
   * - First stages of ``ncs_sync`` and ``ncs_reset_sync``, FIFO words, ring
       copy and status words
     - 1000
     - clock-domain crossings. The bound keeps the skew of a Gray pointer or
       a held word within one core cycle.

The partitions' own ``rst_n`` comes from a distribution register in the top
and is timed like any other input.

Checking the budgets
--------------------

The top is timed with the partitions as macros from the Liberty views of
their routed databases, so it checks its own 400 ps segment and the port
budgets of the top ports. You can check the whole cycle only by timing the
levels flat, which is done once every level is routed. A partition that
misses its 220 ps output or 320 ps input segment shows up in its own placed
timing report under ``build/flow/<level>/reports``.
