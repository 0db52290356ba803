Uddevalla-NCS integration notes
===============================

Uddevalla-NCS is delivered as one hardened block, ``ncs_top``, with its feed
partition and four correlator slices already placed inside it. It sits between
the modem's front end, which delivers antenna samples on the west edge, and
the modem's DSP, which sends commands, takes results and reaches the registers
over the ring on the south edge. This note lists what the chip needs to
connect, time and power the block, and what the late ECO changed.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Edge
     - Relation
   * - ``clk``
     - 1.0 GHz
     - south
     - asynchronous to the others
   * - ``fe_clk``
     - 245.76 MHz
     - west
     - asynchronous to the others, same domain as the sample stream
   * - ``cfg_clk``
     - 100 MHz
     - south
     - asynchronous to the others, same domain as the ring

The three resets ``rst_n``, ``fe_rst_n`` and ``cfg_rst_n`` are active low and
may be asserted and released at any time, in any order, with no timing
relation to the clocks. Each must be held low for at least 40 ns. Every
flip-flop in the block has a synchronous reset, so a reset acts only while
the clocks it reaches are running:

* ``rst_n`` needs ``clk``, ``fe_clk`` and ``cfg_clk``,
* ``fe_rst_n`` needs ``fe_clk`` and ``clk``,
* ``cfg_rst_n`` needs ``cfg_clk`` and ``clk``.

Keep these clocks running for the whole 40 ns. What each reset does alone and
together, and when each port goes quiet and recovers, is given in the
`specification <specification.rst>`_ and the
`interface specification <interface.rst>`_.

In ``shift`` mode all three clocks run at 10 ns (100 MHz) with ``scan_en`` and
``test_mode`` at 1. In functional mode hold both at 0. Both are static in
either mode, so the block bounds their paths to 1 ns from the pin instead of
timing them against ``clk``. Change them only while the core is idle or in
reset.

Inside the block the core clock of every SRAM and of the larger datapaths is
gated while they are idle, by integrated clock gates that the RTL
instantiates. ``test_mode`` at 1 opens every gate, and every gate is open
while ``rst_n`` is asserted. The gates are part of the block's own trees,
so they add nothing to what you time at the pins.

The block's clock trees are built and balanced inside it, so you time it
with propagated clocks. Each partition clocks its registers a fixed mean
delay after its own ``clk`` pin, which its views record, and the top hangs
each partition pin on a two-stage trunk from the ``clk`` port early by that
delay. The top then pads its own registers to the partitions' mean register
arrival.

The table gives the clock latency at SS of the release build ``make-signoff-9`` in
two forms. The estimate is the one that the clock tree step balances on,
with the wires estimated from placement. The extracted figure times the
routed top with the parasitics of its sign-off extraction and the
partitions' slow views, and it does not change with the ECO'd slice's views.
Each figure is the mean of the early and the late arrival under the
constraints' 5% derates, which is also how the partitions' views count.
It starts at the clock edge on the port and includes the
``BUFx4_ASAP7_75t_L`` driver that the constraints assume at every input,
13 ps at the ``clk`` port. ``make clock-latency LATENCY_BUILD=<build>``
prints both columns for a build.

.. list-table:: Clock latency at SS
   :header-rows: 1

   * - Point
     - Estimate at the clock tree step
     - Extracted (sign-off SPEF)
   * - ``u_slice0`` to ``u_slice3`` registers, after the slice's ``clk`` pin
     - read from the views
     - 248.1 ps (3,178 registers, ``ncs_slice_clock.txt`` of the slice's
       views), 248.3 ps (3,182 registers) in the ECO'd slice
   * - ``u_feed`` registers, after the feed's ``clk`` pin
     - read from the views
     - 230.9 ps (4,847 registers, ``ncs_feed_clock.txt`` of the feed's views)
   * - ``u_slice0`` and ``u_slice1`` ``clk`` pins, after the ``clk`` port
     - 142.3 ps
     - 126.0 and 125.9 ps
   * - ``u_slice2`` and ``u_slice3`` ``clk`` pins, after the ``clk`` port
     - 145.1 ps
     - 122.3 and 122.2 ps
   * - ``u_feed`` ``clk`` pin, after the ``clk`` port
     - 152.3 ps
     - 143.9 ps
   * - ``u_feed`` ``fe_clk`` pin, after the ``fe_clk`` port
     - 40.5 ps
     - 26.4 ps
   * - the top's own 2,466 registers on ``clk``, after the ``clk`` port
     - 388.2 ps mean (377.3 to 401.0 ps)
     - 372.0 ps mean (358.3 to 385.0 ps)
   * - the top's own 137 registers on ``cfg_clk``, after the ``cfg_clk`` port
     - 76.0 ps mean (75.1 to 76.9 ps)
     - 72.8 ps mean (71.5 to 74.4 ps)

Added to the partitions' own latency, the extracted figures put the mean
register arrival at 374.1 ps in ``u_slice0``, 370.4 ps in ``u_slice2`` and
374.8 ps in ``u_feed``, against 372.0 ps at the top's own registers. The
clock tree step's log prints the late arrival at each partition pin
(FLW-0843), which carries the 5% derate and reads 150.3 ps at
``u_slice0/clk``.

The estimate reads 8 to 23 ps late at the partition pins and 16.2 ps late
at the top's own registers. In release 1.1 (``make-signoff-4``) the error
was 12 to 24 ps at the pins and 17.4 ps at the registers, and the analysis
below was made on that build. At ``u_slice0/clk`` it was 14.7 ps late, and
nearly all of that comes from the two trunk nets ahead of the west and east
nodes. These wires have few neighbours, so extraction gives them about
0.10 fF/um against the kit's 0.147 fF/um for M7 and 0.176 fF/um for M6,
which is worth about 21 ps. The router laid part of them on M5, so they have
more resistance than estimated, which takes back about 6 ps. A net that ends
at a partition's ``clk`` pin is estimated with the kit's signal wire values,
not the trunk's, which adds 6.8 ps at ``u_slice2`` and ``u_slice3``, whose
branch was routed on M6. The run record ``clock-latency-1`` gives the
figures net by net, on ``make-signoff-2``, whose top differs from
release 1.1's only in the order of its nets.

The estimate at the top's own registers is late by about as much as at the
partition pins weighted by their registers (16.5 ps in ``make-signoff-9``,
against 16.2 ps at the top's registers), so the balance holds.
Flat timing with extracted parasitics at every level is the check that
counts (see `Views handed over`_). Still open are whether the extracted
capacitance of such lone wires is right, why the router left parts of the
trunk on M2 and M5, and the error at the top's own registers stage by stage.
Note also that the clock tree step pads the top's registers to the late
arrival at each partition pin plus the partition's mean after-pin latency,
so its target sits about 8 ps above the partitions' mean register arrival.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tready``, ``fe_clk``, ``fe_rst_n``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
   * - south
     - ``cmd_valid``, ``cmd_data``, ``cmd_ready``, ``res_valid``,
       ``res_data``, ``res_ready``, ``ring_in``, ``ring_out``, ``clk``,
       ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[25:8]``, ``scan_out[25:8]``

The exact pin positions and layers are those of the block's LEF
(``build/handoff/ncs_top/ncs_top.lef``, written by ``make handoff``).


Port timing budgets
-------------------

The budgets give the delay outside the block, as seen from the block's pins.
Each budget counts from the mean arrival of its clock at the block's
registers, which lies the latency of the clock latency table after the clock
port, so the chip times its side of the ports against that arrival. The block
meets its side of each budget at SS and FF with 30 ps setup and 10 ps hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 30

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Left inside the block (``func``)
   * - ``s_axis_*``
     - ``fe_clk``
     - 1.8 ns
     - 1.8 ns
     - 2.269 ns less uncertainty
   * - ``cmd_*``, ``res_*``
     - ``clk``
     - 400 ps
     - 450 ps
     - 600 ps in, 550 ps out, less uncertainty
   * - ``ring_in``, ``ring_out``
     - ``cfg_clk``
     - 4.5 ns
     - 4.5 ns
     - 5.5 ns less uncertainty
   * - every other port but ``scan_en`` and ``test_mode``, and every port
       in ``shift``
     - its clock
     - 40% of the period
     - 40% of the period
     - 60% of the period

Minimum input and output delays are 0. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_L`` and every output to carry 10 fF. ``s_axis_tready``,
``cmd_ready`` and ``res_ready`` are the reverse handshakes of their
interfaces and take the budget of their own direction. The budgets of the
partitions inside the block are derived in `budgets.rst <budgets.rst>`_ and
do not concern the chip.


Routing and the reserved M7 bands
---------------------------------

The block routes signals on M1 to M7 and power on M1, M2, M5 to M9. One third
of the M7 tracks are left for the chip's own routing across the block, as
vertical bands 8 um wide on a 24 um pitch over the whole height of the die,
with a 16 um gap between bands. The first band starts at the block's west
edge, so band n covers x = 24n to 24n + 8 um. No shape of the block, power
vias included, lies in a band, and you may route through the bands on M7
without checking the block's own shapes. The block's M7 straps and signals
use the gaps only. M8 and M9 carry the block's power mesh and are not
available for chip routing over the block.


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domains and no switched supply. The block's supply pins are its M9 straps,
1.6 um wide on a 24 um pitch per rail. The grid assumes that the chip feeds
each rail from 16 um bump pads on a 50 um grid, 32 per rail over the
410.64 x 206.4 um outline. ``VDD`` bumps stand at x = 25 + 50i and
y = 25 + 50j um, and ``VSS`` bumps 25 um further in both directions. The IR
drop is computed with the sources at the M9 strap points under each pad. The block's own
static IR drop stays within 3% per rail (2.25% in the top's grid and 0.75%
inside a partition), with every SRAM taken at 3 mW. Any drop above M9 belongs
to the chip. At the testbench's workload the block draws 104.9 mW at TT
with the ECO'd slices, of which 101.6 mW are the partitions and the top's
SRAM (``make-signoff-9``). Each slice draws 16.2 mW and the feed 33.7 mW,
and most of that is SRAM clock-pin power, which the clock gates cut when an
SRAM is idle. The static drop is 0.76% in the top's grid, 0.21% inside a
slice and 0.33% inside the feed, 1.08% summed over the top and the feed. The SRAM figures rest on the kit's typical-only
SRAM model and the 3 mW taken for each SRAM, so these power and IR figures
are estimates.


Scan
----

The block has 26 scan chains. Each chain stays in one clock domain, and
``test_mode`` is the test enable of every clock gate. The chains are stitched
after synthesis, so the RTL ties ``scan_out`` low. Every chain shifts in the
scan shift simulation of the routed netlists. Each flop chains through its
inverted output, so a chain inverts the data once per flip-flop.

.. list-table:: Scan chain order
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Chains
     - Clock domain
     - Flip-flops per chain
   * - 3:0
     - ``u_slice0``
     - 0 to 3
     - ``clk``
     - 793 to 794
   * - 7:4
     - ``u_slice1``
     - 0 to 3
     - ``clk``
     - 793 to 794
   * - 11:8
     - ``u_slice2``
     - 0 to 3
     - ``clk``
     - 793 to 794
   * - 15:12
     - ``u_slice3``
     - 0 to 3
     - ``clk``
     - 793 to 794
   * - 20:16
     - ``u_feed``
     - 0 to 4
     - ``clk``
     - 968 to 969
   * - 21
     - ``u_feed``
     - 5
     - ``fe_clk``
     - 460
   * - 24:22
     - top
     - 0 to 2
     - ``clk``
     - 819 to 820
   * - 25
     - top
     - 3
     - ``cfg_clk``
     - 133

Placement stitches the chains by location, and the clock tree step orders
them again once the tree is built (``scan_reorder`` in ``flow/lib/scan.tcl``).
The flip-flops of one clock leaf follow each other, and the leaves follow the
tree, the later-clocked first within each small subtree, so that a link
between leaves mostly runs from a later clock to an earlier one and needs no
hold buffer. Each domain's flip-flops are shared out in equal parts over its
chains, and each chain starts and ends on the leaves nearest its port
buffers. The log gives every chain's flip-flops, leaves, links between
leaves and the worst arrival step of such a link.

A scan load leaves the reference stores and the score store with arbitrary
contents. The block clears its references-valid flag while ``test_mode`` is 1,
so the first command after test regenerates its references. Apply a core reset
after test before you send commands.


Views handed over
-----------------

``make handoff`` gathers the views of the design as signed off into
``build/handoff/``, one folder a level: ``ncs_slice`` (the ECO'd slice),
``ncs_feed`` and ``ncs_top`` (the top reassembled with four ECO'd slices).
Each level's Liberty views are written from its routed database, one
OpenROAD session a corner (a session with several corners loaded gives the
fast view the slow clock to output), with the level's ``func`` constraints
read without port drivers and with the built clock tree propagated, so every
arc counts the level's own insertion delay.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ncs_<level>.gds``
     - the level's layout; the top's holds both partitions merged
   * - ``ncs_<level>.lef``
     - the level's abstract with its pins, obstructions and supply pins
   * - ``ncs_<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models in ``func`` at SS, TT and FF
   * - ``ncs_<level>.v``
     - the routed netlist, with scan stitched
   * - ``ncs_<level>.spef``
     - extracted parasitics of the routed database
   * - ``ncs_<level>_func.sdc``, ``ncs_<level>_shift.sdc``
     - the level's constraints in each mode, written from the routed
       database with the port budgets that its built tree gives, so that
       they need no helper script

A partition's LEF gives its supply pins as the M5 straps in pieces of
5.4 um, so that a static drop analysis of the top spreads the partition's
current along its straps. Its obstructions cover M1 to M5 over the whole
partition but for a window at each signal pin, on the pin's layer only,
0.2 um deep from the edge and 0.08 um wider than the pin on each side. The
top reaches a pin only along the pin's own track from outside. The window
must stay at least 72 nm wider than the pin, because a piece of
obstruction over 25 nm wide counts as wide metal on M4 and M5, and a
narrower window leaves the pin no legal access point (DRT-0073).

The SRAM timing inside every view rests on the kit's single typical SRAM view,
so the block's own timing figures for SRAM paths are estimates.

Late ECO
--------

After the first full sign-off the slice's 24-bit score was changed from a
wrap to saturation at 2\ :sup:`24` - 1 (see the interface specification).
The change went in as an ECO on the closed slice database. The slice's
outline, pins, pin order and macros are unchanged, and no placed cell moved,
so the slice's LEF keeps its pins and outline and its Liberty views differ only in their
timing. The ECO added 37 cells to each slice (1% of the slice's 21,110 cells
is 211), among them the four flags ``ring_over[3:0]`` of ``u_score``, which
are not on a scan chain. Only the nets that the change touches were routed
again, 70 of the slice's 21,354 signal nets, and every other wire of the
closed slice is kept. The changed nets carry the non-default rule
``eco_spacing`` (twice the spacing on M4) in the slice's database and DEF,
so that they keep a track off the kept wires there; the rule stays inside
the slice and asks nothing of the top. Outside the new cells' fan-in and
fan-out no endpoint lost more than 2 ps; the largest loss is 1.6 ps of
setup at the output ``score_data[7]``, which keeps 86 ps.
The top's database is unchanged, and only its GDS was streamed again with
the ECO'd slice. ``eco/`` holds the RTL and test patches and the ECO script,
and ``signoff/ncs_slice_eco.toml`` and ``signoff/ncs_top_eco.toml`` hold the
ECO'd slice and the reassembled top to the locked limits.
