Uddevalla-NCS specification
===========================

Uddevalla-NCS confirms LTE neighbour cells for a handset modem. A PSS search
elsewhere in the modem hands over candidates, each with a carrier index, a PSS
identity and the position of that PSS on the modem's 10 ms sample grid. For
every candidate the design captures two windows of antenna samples around the
SSS occurrences of subframes 0 and 5. It correlates them with all 336 SSS
sequences of the candidate's PSS identity over a range of half-sample lags,
pairs the subframe-0 and subframe-5 scores of each cell-ID group to find the
frame timing, ranks the best eight groups, checks each of them on CRS and
reports the eight cells on its result port.

The design is built in ASAP7 with a 1.0 GHz core clock, timed for setup at SS,
0.63 V and 100 C and for hold also at FF. The ports, formats and registers are
given in `interface.rst <interface.rst>`_, the arithmetic in
`algorithm.rst <algorithm.rst>`_ and the partition port budgets in
`budgets.rst <budgets.rst>`_.


Levels and partitions
---------------------

The design has one top level and two kinds of hardened partition. The top
instantiates the partitions as macros, and one abstract and one constraint set
serve all four slice instances.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 12 14 40

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - SRAMs
     - Contains
   * - Top
     - ``ncs_top``
     - 1
     - 13,000
     - 1 (score store)
     - reset synchronisers, command intake, sequencer, score collection,
       pairing, sorter, result port, ring node and register crossing
   * - Feed partition
     - ``ncs_feed``
     - ``u_feed``
     - 28,500 (first estimate 20,000)
     - 8 (sample banks)
     - sample port and FIFO, capture control, bank reader, reference
       generator
   * - Correlator slice
     - ``ncs_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 each
     - 4 each (reference store)
     - hypothesis lanes, squarer, score output

The design was first estimated at about 113,000 placed cells and has 25 SRAMs
in total. The feed's first synthesis gave 28,512 cells against its estimate of
20,000. The reference generator alone takes about 12,900 of them, because it
builds every reference in the time domain from its m-sequence and Gold
generators through its own 128-point IFFT. That is the function's
size and not padding, so the feed's plan was raised to 28,500 and the planned
total to about 121,500 placed cells. The placed count of all levels, with
clock, hold and long-net buffers, must lie within 15% of that plan.

The sizing parameter is ``LANES``, the number of hypothesis lanes per slice, in
the package ``ncs_pkg``. A pass tests ``4 * LANES`` hypotheses, one per lane
across the four slices, and the lane count moves the slice size more than
anything else. ``LANES`` is 4. It may be set to 5 if trial synthesis puts the
slice nearer 20,000 cells at 5 than at 4. Three lanes are excluded because they
miss the throughput target (see `Throughput`_). The reference store, the
reference write bus and the score port work for 4 and 5 lanes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Hypotheses per pass
     - Passes per occurrence (``PASSES``)
     - Cycles per lag
   * - 3
     - 12
     - 28
     - 1,792
   * - 4
     - 16
     - 21
     - 1,344
   * - 5
     - 20
     - 17
     - 1,088


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (``func``)
     - Die edge
     - Drives
   * - Core
     - ``clk``
     - 1.000 ns
     - south
     - all three levels
   * - Front end
     - ``fe_clk``
     - 4.069 ns (245.76 MHz)
     - west
     - the feed's sample port, sample counter and FIFO write side
   * - Ring
     - ``cfg_clk``
     - 10.0 ns (100 MHz)
     - south
     - the top's ring node, register file and its side of the crossing

The three clocks are asynchronous to each other. Samples cross from ``fe_clk``
to ``clk`` through an asynchronous FIFO with Gray-coded pointers in the feed.
Ring registers cross from ``cfg_clk`` to ``clk`` as held data qualified by a
toggle, and the status values return the same way, both in the top. Every
synchroniser is an ``ncs_sync`` or ``ncs_reset_sync`` instance and every clock
gate an ``ncs_clock_gate`` instance, so the constraints can find them by
query.


Resets
------

Each clock domain has its own active-low reset: ``rst_n`` for the core,
``fe_rst_n`` for the front end and ``cfg_rst_n`` for the ring. You may assert
them at any time and in any combination, with no timing relation to the
clocks. Every flip-flop in the design has a synchronous reset or none, because
ASAP7 has no scan flip-flop with an asynchronous reset. A reset therefore acts
through a two-flop synchroniser in each domain that it reaches, and the clocks
of those domains must run while it is asserted. Control flip-flops have the
reset. Pure datapath flip-flops have none.

``rst_n`` is synchronised in the top on ``clk`` and then sent to each
partition from a register of its own, as a synchronous reset. ``cfg_rst_n`` is
synchronised in the top on ``cfg_clk``. ``fe_rst_n`` goes to the feed
unsynchronised and is synchronised there on ``fe_clk``.

A reset of one domain alone must leave every crossing consistent. Each reset is
therefore also synchronised into the far side of every crossing it touches, and
both sides of a crossing are held in reset while either of its resets is
active.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Clocks
     - Held in reset by
   * - Sample FIFO (feed)
     - ``fe_clk`` to ``clk``
     - ``rst_n`` and ``fe_rst_n``, both sides
   * - Ring register copies (top)
     - ``cfg_clk`` to ``clk``
     - ``rst_n`` and ``cfg_rst_n``, both sides
   * - Status copies (top)
     - ``clk`` to ``cfg_clk``
     - ``rst_n`` and ``cfg_rst_n``, both sides

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - The whole core (top, the feed's core side, the slices). Commands,
       captures, sweeps, generations and result beats in progress are dropped,
       including a flagged result that is waiting. Both capture sets become
       free. The references-valid flag is cleared. The status values
       (``STATUS``, ``CMD_COUNT``, ``RES_COUNT``, ``SWEEP_CYCLES``) return to 0.
       The sample FIFO is emptied and the sample counter is invalid until the
       next ``s_axis_tuser`` beat. The core copies of the ring registers are
       reset and then reloaded by a full copy that the core requests after the
       reset.
     - The ring node and the ring registers ``CTRL`` and ``CRS_THR0`` to
       ``CRS_THR2``. The contents of the SRAMs, which are not reset but are no
       longer trusted.
   * - ``fe_rst_n``
     - The feed's ``fe_clk`` side and, through its synchroniser on ``clk``, the
       FIFO read side and the progress of any capture. The sample counter is
       invalid until the next ``s_axis_tuser`` beat. A capture in progress is
       discarded but its request is kept, and both windows of that set are
       captured again once the counter is valid and reaches them. The top
       sees only the later ``cap_done``.
     - Commands, sweeps, generations and results. A capture whose two windows
       were both complete before the reset, since its ``cap_done`` has already
       been given. An armed set whose windows had not started.
   * - ``cfg_rst_n``
     - The ring node, the register file (to the reset values of the register
       map) and both sides of the register crossing, so the core copies take
       the reset values too. Ring bytes that arrive during the reset are lost.
     - Everything in the core. Commands in progress go on with the reset
       values of the copies.

Resets together
~~~~~~~~~~~~~~~

Resets that overlap act together. Each part of the design is held in reset
while any reset that reaches it is active, and leaves reset when the last of
them has been released and synchronised into its domain. The resets may be
released in any order. When all three are asserted together, the design starts
from the same state as after power-up: the FIFO is empty, the counter is
invalid, the ring registers hold their reset values and are copied to the
core, and the references-valid flag is 0.

Core reset at the feed
~~~~~~~~~~~~~~~~~~~~~~

The feed's sample port must not accept a beat while the logic behind it is in
reset. When the feed's core reset input is asserted, the feed first
synchronises it into ``fe_clk``, which holds the ``fe_clk`` side in reset and
lowers ``s_axis_tready``. An acknowledge returns to ``clk`` through a two-flop
synchroniser, and only then are the FIFO read side, the capture control and the
bank writes reset. On release the core side leaves reset at once and the
``fe_clk`` side follows after its synchroniser.

When each port goes quiet and when it accepts again is given in the interface
specification, under "Ports around resets".

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must be asserted for at least **40 ns**. The figure is set by the
slowest sequence that any reset must complete:

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Reset
     - Longest sequence it must clear
     - Time
   * - ``rst_n``
     - Three ``cfg_clk`` cycles on the ring side of the register crossing. In
       the feed, two ``clk`` cycles of synchroniser and one of distribution,
       three ``fe_clk`` cycles to lower ``s_axis_tready``, and the
       acknowledge back to ``clk``, which leaves the core side in reset for
       more than 15 cycles of a 40 ns pulse.
     - 30 ns ring side, about 20 ns feed
   * - ``fe_rst_n``
     - Three ``fe_clk`` cycles, then the FIFO read side on ``clk``.
     - about 16 ns
   * - ``cfg_rst_n``
     - Three ``cfg_clk`` cycles, then the core copies on ``clk``.
     - about 33 ns

A pulse of 40 ns is sampled by at least three rising edges of ``cfg_clk`` even
when an edge falls at either end of the pulse, so every domain sees the reset
for at least three of its own cycles. One length serves all three resets.


Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
     - Timed at
   * - ``func``
     - as in `Clocks`_
     - 0, 0
     - SS with max RC (setup and hold), FF with min RC (hold)
   * - ``shift``
     - all three at 10 ns (100 MHz)
     - 1, 1
     - SS with max RC (setup and hold), FF with min RC (hold)

Both modes use 30 ps setup and 10 ps hold uncertainty and 5% on-chip variation
on cells and nets. The radio configurations (FDD or TDD, normal or extended
cyclic prefix) are not timing modes. Each command chooses one, and the
configuration sets the capture window, the lag range and the CRS symbol (see
`Lag ranges and window offsets`_).


Data flow and pipeline
----------------------

The work for one good command runs in this order:

#. The top assigns a free capture set, computes the two window starts and
   sends a capture request to the feed.
#. When the feed reports ``cap_done``, the top asks for the 336 SSS references
   of the command's PSS identity, unless the references-valid flag is set and
   the stored identity is the same.
#. The top starts a sweep over the command's lag window. Each lag runs
   ``PASSES`` passes on occurrence A and then ``PASSES`` on occurrence B.
#. The top pairs the scores of each cell-ID group and keeps the best eight
   groups.
#. For each rank 0 to 7 the top asks for one CRS reference and runs one CRS
   pass.
#. The top sends the 16 result beats and releases the capture set.

A second good command is captured in the other set while the first is
processed. Sweeps, generations and CRS passes use one reader and one generator,
so the second command's correlation starts after the first command's CRS
passes, and its results follow the first command's.

Capture
~~~~~~~

A 32-bit AXI4-Stream beat carries one sample time of both antennas.
``s_axis_tuser`` marks sample 0 of the 10 ms grid of 38,400 samples and
restarts the feed's sample counter, and the counter advances on every accepted
beat. The command's PSS position is a position on that counter, so capture
works at any beat rate up to one beat per ``fe_clk`` cycle. Beats cross to
``clk`` through the FIFO, each carrying its position and a counter-valid flag.

A capture set has four banks, one for each pair of occurrence and antenna. A
window is 1,024 consecutive positions, and the bank holds its even polyphase
branch in words 0 to 127 and its odd branch in words 128 to 255, four samples
to a word. The two sets alternate, so one candidate is captured while another
is correlated. Both sets may be armed at once, and their windows may overlap in
time because they use different banks.

References
~~~~~~~~~~

The feed generates the references itself. The SSS sequence comes from three
5-bit m-sequence generators and the CRS sequence from the 31-bit Gold
generator. The subcarrier mapper feeds a streaming radix-2\ :sup:`2`
single-delay-feedback 128-point IFFT at one sample per cycle. A 2-bit quantizer
reduces each output component to one of -3, -1, +1 and +3, and sixteen
samples are packed into a 64-bit word. A hypothesis takes eight words. The
words are written to the slices over the reference write bus, one word per
cycle at most. The 336 SSS references depend only on the PSS identity, and the
references-valid flag lets the top skip a generation when the identity has not
changed.

The references-valid flag is cleared by a core reset, while ``test_mode`` is 1
and at the start of every SSS generation. It is set when an SSS generation
completes (``gen_done``). A CRS generation writes only the CRS area of the
store and leaves the flag alone.

Correlation
~~~~~~~~~~~

A pass reads 128 branch samples of one occurrence at one lag, four per antenna
per cycle, so it takes 32 cycles. The feed broadcasts the samples to all four
slices, and every lane correlates them with its own reference word, forming
eight complex products per cycle (four samples, two antennas) by selecting the
sample or its precomputed triple with a sign. The per-antenna sums are added
into 20-bit I and Q accumulators in one cycle. At the end of a pass the slice's
shared squarer forms each lane's 24-bit score, and the slice returns its
``LANES`` scores to the top on consecutive cycles.

Pairing, ranking and confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During the A passes of a lag, the top writes the two scores of each cell-ID
group (its subframe-0 and subframe-5 sequence) into the score store at the
group's address. During the B passes it reads each group back and forms both
frame-timing sums. A sorter keeps the best eight groups of the sweep, one entry
per group with its best frame timing and lag, so a strong cell at neighbouring
lags cannot crowd out a weaker cell. The top then confirms each of the eight on
the nearest symbol that carries CRS for antenna port 0, in occurrence A. The
exact rules are in the algorithm specification.

Sample path
~~~~~~~~~~~

A sample must reach every slice's lane inputs at most 6 cycles after its bank
read, with the same count in all four slices. The design uses 5:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Partition
   * - 0
     - bank read (SRAM output)
     - feed
   * - 1
     - realignment register
     - feed
   * - 2
     - output register at the pin
     - feed
   * - 3
     - input register at the pin
     - slice
   * - 4
     - distribution register
     - slice
   * - 5
     - lane input register
     - slice

Between cycles 2 and 3 there is only top-level wire and buffers. The spare
sixth cycle is used only if a placed path needs it, and then in every slice.


Throughput
----------

A lag needs 336 hypotheses at each of the two occurrences, so 672 correlations.
With 16 hypotheses per pass that is 2 x 21 = 42 passes, and at 32 cycles per
pass **1,344 cycles per lag**, which is the specification's limit. Passes run
back to back, including across lags and between the A and B occurrences.

All passes of one occurrence at one lag read the same bank words. When the
lag's first branch sample is not on a word boundary the pass spans 33 words per
antenna, and 21 passes would need 693 reads in 672 cycles. The reader therefore
reads the first word once, while the other occurrence is being correlated (in
other banks), and holds it for all of this occurrence's passes. Each pass then
reads 32 words in 32 cycles. The first lag of a sweep needs one lead-in cycle
to read its first word, so a sweep of N lags takes 1,344 N cycles plus that
cycle.

The design measures itself. ``SWEEP_CYCLES`` holds the cycles from slice 0's
first score of lag ``lag_lo`` to its first score of lag ``lag_hi`` in the last
completed sweep, so the lead-in cycle lies outside it. The cycles per lag are
``SWEEP_CYCLES / (lags - 1)``, which should come to exactly 1,344. The
testbench's workload run reads the register over the ring and prints
``FIGURE cycles_per_lag N``, and sign-off holds N to at most 1,344.

A candidate's total time is set by its capture. The two windows start 19,200
positions apart, so after the command is accepted the first window starts
within 19,200 beats and both are complete within 39,424 beats (10.3 ms at
3.84 Msps), and never sooner than 20,224 beats (5.3 ms). An SSS generation
takes at least 336 x 128 = 43,008 cycles at one IFFT sample per cycle and at
most 43,500, and the CRS confirmation of the eight ranks takes at most 4,500
cycles after the sweep. A sweep of the widest lag window (496 lags) takes
0.67 ms. The correlator is idle
most of the time, and a new candidate can be accepted as soon as a capture set
is free.


Memories
--------

Every SRAM is the kit's ``fakeram_256x64``: 256 words of 64 bits, one port,
registered read, 218 ps clock to output, 50 ps setup and hold, 16.72 x 42.0 um,
with all signal pins on its left edge on M4. Each sits behind the wrapper
``ncs_sram_256x64``.

.. list-table::
   :header-rows: 1

   * - Use
     - Level
     - Count
     - Words used
   * - Sample banks (two sets of four)
     - feed
     - 8
     - 0 to 255
   * - Reference stores (four per slice)
     - slice
     - 16
     - SSS 0 to 167, CRS 168 to 183 (slice 0 only), at ``LANES`` = 4
   * - Score store
     - top
     - 1
     - 0 to 167, bits 47:0

The kit's behavioural model ORs a write into the old word and drives X on
``rd_out`` after a cycle with ``ce_in`` low. The project uses its own model,
in which a write replaces the word, and the design uses read data only in the
cycle after a read. Words that have never been written, such as those that
slices 1 to 3 read during a CRS pass, read as X in simulation, and their scores
must not reach any control decision. The SRAM timing rests on the kit's single
typical view, so every SRAM figure in the timing reports is an estimate.


Clock gating
------------

The correlator, the reference generator and the memories are idle for most
of a detection, so their clocks are gated. In the workload run the slices
correlate in about 11% of the cycles, the generator runs in about 31% and
each SRAM is accessed in about 3%. The top must draw at most 135 mW over the
whole workload run at the typical corner. Without gates it draws 209.1 mW, of
which 75 mW is the fixed 3 mW per SRAM that no gate moves and 67.3 mW the
SRAMs' clock pins, which the kit's model charges on every edge whatever
``ce_in`` is. Every gate is an ``ncs_clock_gate``
instance (the kit's latch-based integrated clock gate), named ``u_gate_*``,
with its test enable on ``test_mode``. Synthesis adds no gates of its own.

The gate's latch is transparent while the clock is low, so an enable that
is set at edge N lets edge N+1 through. Every enable is therefore formed one
cycle before the first edge that its registers need, from registers through
at most two gates. A gate stays open until every valid, done and state
register behind it is back at its idle value, not only until its last data
word has left.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Level
     - Gate
     - Clocks
     - Enable
   * - Slice
     - ``u_refstore.g_macro[m].u_gate_sram``, four
     - one reference macro
     - that macro's ``ce`` (reference write, lane read, first-word read,
       lane 4 read)
   * - Slice
     - ``u_gate_lanes``
     - the lanes, the first and last stage registers, the squarer and the
       score output
     - input register valid, or a score still pending from the last beat
       until the first ``score_valid``, or ``score_valid``
   * - Feed
     - ``u_banks.g_bank[b].u_gate_bank``, eight
     - one sample bank
     - that bank's write or read strobe
   * - Feed
     - ``u_refgen.u_gate_generator``
     - the m-sequence and Gold generators, the IFFT, the quantizer and the
       packer
     - a generation request, or the state not ``IDLE``, or ``done``
   * - Feed
     - ``u_gate_reader``
     - the bank reader with its realignment, and the ``smp_*`` pin registers
       of both bus copies
     - a read request, or the reader not idle or holding a beat in its
       pipeline, or either copy's ``smp_valid``
   * - Top
     - ``u_gate_store``
     - the score store
     - the store's access strobe
   * - Top
     - ``u_gate_sweep``
     - score collection, pairing, the sorter and the CRS confirmation
     - a sweep, clear or confirmation being armed, or any valid, busy or
       done register of the four units

Every enable also holds its gate open while the domain's core reset is
asserted, since the resets are synchronous and a closed gate would hold
its registers out of reset. At the feed and the top the reset term comes
from the registered core reset. The slice registers its ``rst_n`` for the
gates (``reset_q``), because the port arrives late in the cycle and the
gates take their clock well ahead of the registers, so its gates open from
the second cycle of a reset. A reset of minimum length clears every
register that it cleared without gates. ``test_mode`` opens every gate, so
scan shift and capture see every register clocked.

These stay on the free-running clock, because they see ports or other
clock domains in every cycle: the sequencer, the command intake, the result
port, the ring node, the register file, the crossings, the reset
synchronisers, the slice's input and reference write registers, and the
feed's ``ref_*`` pin registers. The ``ref_*`` registers carry both the
generator's writes and, during reads, each pass's base address on
``ref_addr``, so neither the generator's gate nor the reader's may hold
them. ``fe_clk`` and ``cfg_clk`` are not gated.

State that outlives an idle period (the references-valid flag,
``SWEEP_CYCLES``, the configuration copies, the capture positions and the
sorter's entries until they are reported) is held in registers that either
run free or whose gate opens for every update. No cycle count changes: 1,344
cycles per lag, the five-cycle sample path in all four slices and the
one-cycle accumulator. A gated SRAM keeps its ``rd_out`` where the model
would drive X, which is harmless because read data is used only in the cycle
after its access.

Each macro's gate is placed beside the macro's clock pin and each datapath
gate near the centre of its registers. The clock tree is built through the
gates. An SRAM clock pin keeps its early schedule of about 40 ps through its
gate, because the clock tree step taps the gate's clock pin about 90 ps ahead
of the registers' mean at SS (40 ps plus the gate and its buffer). The
gating checks are timed at SS and FF in both modes.


Main sizes and margins
----------------------

Cycles per lag
~~~~~~~~~~~~~~

The target of 1,344 cycles per lag is derived under `Throughput`_. It fixes
four samples per antenna per cycle, because 1,344 cycles for 42 passes leave
32 cycles for each pass of 128 branch samples.

Bank size
~~~~~~~~~

A window must hold the SSS symbol's useful part (256 samples at 3.84 Msps)
over the whole lag range, and the CRS symbol used for confirmation. A pass at
lag L reads window samples L, L + 2, ..., L + 254, so L can reach 769 in a
window of 1,024 samples (266.7 us). The even and odd branches then hold 512
samples each, which at four 16-bit samples per word is 128 words per branch
and 256 words per bank, exactly one macro.

Lag ranges and window offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lag L is the window sample at which the SSS symbol's useful part starts.
At 3.84 Msps an OFDM symbol's useful part is 256 samples and its cyclic prefix
is 20 samples for symbol 0 of a slot and 18 for the others with normal cyclic
prefix, or 64 with extended cyclic prefix (3GPP TS 36.211, section 6.12). The
CRS symbol lies at lag L + d, with d from the CRS confirmation table of the
algorithm specification. Both the SSS pass (L up to 769) and the CRS pass
(L + d from 0 to 769) must fit in the window, which gives the lag range of
each configuration.

The window is placed so that an exactly known PSS position puts the SSS at the
middle of the lag range, rounded down to an even lag. The window offset is the
distance from the SSS useful part to the PSS useful part plus that nominal
lag, and the window starts of a command are::

   start_a = (pss_pos - off) mod 38400
   start_b = (start_a + 19200) mod 38400

.. list-table::
   :header-rows: 1

   * - Configuration
     - SSS to PSS distance
     - Lag range
     - Nominal lag
     - Window offset ``off``
   * - FDD, normal CP
     - 274 (one symbol)
     - 274 to 769
     - 520
     - 794
   * - FDD, extended CP
     - 320 (one symbol)
     - 320 to 769
     - 544
     - 864
   * - TDD, normal CP
     - 824 (256 + 276 + 274 + 18)
     - 0 to 493
     - 246
     - 1,070
   * - TDD, extended CP
     - 960 (256 + 320 + 320 + 64)
     - 0 to 449
     - 224
     - 1,184

In FDD the PSS is the symbol after the SSS in the same slot. In TDD the SSS is
the last symbol of subframe 0 or 5 and the PSS is symbol 2 of the next
subframe (3GPP TS 36.211, section 6.11). The nominal lag leaves at least 224
samples (58 us) of PSS timing error on either side in every configuration.

Accumulator width
~~~~~~~~~~~~~~~~~

A sample component lies in -128 to 127 and a reference component in
{-3, -1, +1, +3}, so one product term ``xi*ri + xq*rq`` reaches at most
768 in magnitude. A pass sums 128 of them, at most 98,304. The 20-bit signed
accumulator holds up to 524,287, a margin of 5.3 over the largest sum, so it
never overflows, and 18 bits would be the least that fits.

Score width
~~~~~~~~~~~

The energy ``E = I0^2 + Q0^2 + I1^2 + Q1^2`` is at most
2 x 98,304\ :sup:`2` = 1.93 x 10\ :sup:`10`, which needs 35 bits. The score
keeps bits 32 to 9 of E as a 24-bit value. The nine dropped bits are far below
any useful threshold (the reset CRS threshold of 4,096 is E = 2\ :sup:`21`).
With the real references the bound is lower, because a reference sums to at
most 636 level magnitudes where all-outer levels would give 768. E still
passes 2\ :sup:`33` for a cell near full scale, and from there on the score
saturates at 2\ :sup:`24` - 1. The SSS pair score is the sum of two scores
and has 25 bits, so it never wraps. The CRS threshold is 24 bits wide to
match the CRS score.

The design as frozen at RTL freeze let the score wrap modulo 2\ :sup:`24`, so
a strong neighbour could score lower than a weak one. The late ECO added the
saturation to the closed slice database (see `Late ECO`_). The squarer keeps
each square modulo 2\ :sup:`33`, because synthesis pruned the upper product
bits. Kept at their full 38 bits, the squarer and the energy would add about
330 cells to the score unit (3,220 to 3,549 in a trial synthesis,
``eco/detection_cost.sh``), over the ECO's budget of 1% of the slice's cells
(211 of 21,110). The ECO therefore detects the overflow from signals the
closed netlist already has, for about 100 cells in the same trial and 37 as
placed. With the generated references a component stays
within 128 x 636 = 81,408, so a square alone stays below 2\ :sup:`33` and
the energy can only pass 2\ :sup:`33` by a carry out of the 33-bit lane sum.
That carry follows from the top bits of the sum's two operands and of the
sum itself. A flag per lane in the energy ring keeps it until the
lane's score is written, and a flagged lane writes 2\ :sup:`24` - 1.

Bus widths
~~~~~~~~~~

The sample broadcast carries four samples of two antennas at 16 bits, 128 bits,
plus ``smp_valid``, ``smp_first`` and ``smp_last``. The reference write bus
carries one 64-bit word, an 8-bit address for the 256 words of a macro, four
macro write enables and four slice selects, 80 bits for either lane count. A
slice returns 28 bits of score (valid, lane and 24-bit score).

The feed drives a west copy of both buses for slices 0 and 1 and an east copy
for slices 2 and 3. Each side of the centre channel therefore carries 131 +
80 sample and reference wires plus 2 x 28 score wires, 267 in all. A 12 um
channel holds 250 tracks on M4 (48 nm pitch) and 187 on M6 (64 nm pitch), so
the buses take about 60% of the horizontal tracks there.

Reference store capacity
~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes each lane owns one macro and holds 21 SSS hypotheses of eight
words, words 0 to 167. Slice 0 holds the eight CRS references in words 168 to
183 of its four macros. At five lanes the fifth lane's words lie in words 192
to 225 spread over the four macros, which have read bandwidth to spare, since
a lane reads one word every four cycles. The layout is given in the algorithm
specification.

Sweep counter
~~~~~~~~~~~~~

The widest lag window has 496 lags, so ``SWEEP_CYCLES`` reaches at most
495 x 1,344 = 665,280, well inside its 24 bits.


Floorplan and clocking
----------------------

The top is a 2:1 rectangle of about 392 x 192 um. Data flows from the west
edge into the centre and out to both sides. The outlines below are the plan
and are set from the first synthesis for the target utilization. A
partition's placed utilization must stay within 2 points of its target. At
52 to 54% two points are about 4% of the cell area, which covers the repair
buffers that placement adds and the spread between syntheses of one RTL (the
run make-signoff-1 placed the slice at 52.9% and the feed at 52.4%). A larger
move means that the outline no longer fits its logic and must be set again.

::

     +------------+ +-------------------+ +------------+
     |  u_slice0  | |                   | |  u_slice2  |
     |    (R0)    | |      u_feed       | |    (R0)    |
     +---pins-----+ |                   | +---pins-----+
   W ==== centre channel: broadcast buses, scores ====  E
   E +---pins-----+ +-------------------+ +---pins-----+  (scan 8 to 25)
   S |  u_slice1  | |  top logic and    | |  u_slice3  |
   T |    (MX)    | |  score store      | |    (MX)    |
     +------------+ +-------------------+ +------------+
                south: cmd, res, ring, clk, rst_n, cfg_clk

Slices are about 111 x 90 um at a starting utilization of 54% and stand two to
a column at the west and east. Each slice has all its signal pins centred on
one edge on M5, facing the centre channel. The north slices are placed R0 and
the south ones MX, so one abstract serves all four. Inside a slice the four
SRAMs form two stacks of two at its west and east edges with their pins facing
inward, lanes 0 and 1 on the west side and lanes 2 and 3 on the east. The
input registers, the triple precompute, the squarer and the score outputs lie
along the pin edge.

The feed is about 146 x 108 um at a starting utilization of 52%. It fills the
north of the centre column with its eight banks in two rows along its north
edge, the read and realignment logic below them, and the reference generator
towards its south-west and south-east pin groups. The west bus copy leaves its
west edge and the east copy its east edge, and its requests from the top enter
on its south edge. The sample stream enters on the west die edge at the mouth
of the centre channel. The scan chains of the west slices (0 to 7) enter
there too, beside the samples, and all other chains at the mouth of the
channel on the east edge, so that no chain crosses the die. The top logic
and the score store sit south of the feed, next to the south-edge pins.
Channels between partitions are 12 um at most.

The core clock enters on the south edge. The top's tree delivers it to the
five partition clock pins with equal latency, and each partition builds its
own tree to one target insertion delay shared by the feed and the slice, so
the register-to-register paths between partitions see little skew. SRAM clock
pins join the register tree through their clock gates (see `Clock gating`_). The kit's SRAM view has one corner, so its 50 ps
hold also applies at FF, where a flip-flop's clock to output is about 30 ps.
Each SRAM clock pin is therefore scheduled about 40 ps early, which the read
path gains and the input setup can spare, to avoid padding about 1,850 SRAM
input pins with hold buffers. ``fe_clk`` enters on the west edge and clocks
only the feed's front-end side. ``cfg_clk`` enters on the south edge and clocks
only the top's ring logic.


Power grid and IR budget
------------------------

Partitions route signals and power on M1 to M5 only. Their grid is M1 and M2
rails with M5 straps, and the M5 straps are the partition's supply pins. The
top routes signals up to M7. It keeps one third of the M7 tracks free for the
modem as vertical bands 8 um wide on a 24 um pitch over the whole die, with no
top-level shape in them, power vias included. The top grid has M1 and M2 rails
and M5 straps in its own placement area, M6 straps that land on those and on
the partitions' M5 straps, M7 straps in the 16 um gaps between the reserved
bands, and an M8 and M9 mesh.

The modem is assumed to feed each rail at bumps 50 um apart, about 30 per rail
over the planned outline. The IR sources are the M9 strap points under each
bump pad. Static IR drop is at most 3% per rail in total, with every SRAM taken
at 3 mW when active (75 mW for all 25). Because the drops of the two levels add
along the path from bump to cell, the budget is split:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share
   * - Top
     - M9 bump point through M8 to M6, down to the partitions' M5 pins and the
       top's own rails
     - 2.25%
   * - Partition
     - M5 supply pins down to the M2 and M1 rails
     - 0.75%

The top takes the larger share because it carries the whole block's current
sideways for up to half a bump pitch and down a full via stack, while inside a
partition the current runs only from a strap to the nearest rails.

Cells are LVT, with SLVT only where a path needs it and at most 25% of the
cells of each level.


Test and scan
-------------

Scan chains are inserted after synthesis on ASAP7 scan flip-flops. Each
partition has its own chains, each chain lies in one clock domain and holds at
most about 1,000 flip-flops, and no chain ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock domains
   * - Slice (each)
     - 4
     - ``clk``
   * - Feed
     - 6
     - 5 on ``clk``, 1 on ``fe_clk``
   * - Top
     - 4
     - 3 on ``clk``, 1 on ``cfg_clk``

The top has 4 x 4 + 6 + 4 = 26 scan inputs and outputs. The RTL ties the scan
outputs low and the flow stitches the chains after placement and orders them
again along the clock tree once it is built. Clock gates take their test
enable from ``test_mode``. In ``shift`` mode all clocks run at 100 MHz with
``scan_en`` and ``test_mode`` held at 1. A scan load leaves the reference
stores in an unknown state, which is why ``test_mode`` clears the
references-valid flag. The chain order at the ports is given in the
integration notes.

The slice keeps no spare cells. A late change to the slice is placed as new
cells in the filler space next to the logic it changes, so that no placed
cell moves (see `Late ECO`_).


Late ECO
--------

The saturation of the slice's score (see `Score width`_) went in after the
slice was closed, as an ECO on its closed database. The frozen design's RTL,
bench, model, cases and scripts are unchanged, so ``make`` still rebuilds the
frozen database. The changes of the ECO are patches in ``eco/``, which
``make eco-source`` applies to a copy of the repository in ``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contains
   * - ``eco/01-score-saturation-rtl.patch``
     - the saturation in ``ncs_slice_score``, written to describe the same
       registers as the ECO's cells
   * - ``eco/02-score-saturation-tests.patch``
     - the model's saturation, the strong-neighbour case and its bench run
   * - ``eco/slice_score_saturation.tcl``
     - the ECO script on the closed slice database

The ECO must keep the slice's outline, every pin's shape and place and every
macro's placement, move no placed cell, and add or change at most 1% of the
slice's cells. ``signoff/ncs_slice_eco.toml`` holds the ECO'd slice to the
slice's limits with a ``[frozen]`` table against the closed database, proves
it equivalent to the patched RTL and bounds the changed cells.
``signoff/ncs_top_eco.toml`` holds the top, reassembled with four ECO'd
slices, to the top's limits. The top's database does not change, and only
its GDS is streamed again.

Verification
------------

A Python reference model (``model/``) computes every result bit-exactly from
the same rules and writes the test cases in ``tests/cases/``. The self-checking
top-level testbench (``tb/``) is written from this specification and compares
the design's results with the model's. Sign-off runs the testbench on RTL and
netlists with coverage and mutants, and checks equivalence, clock-domain
crossings, timing in both modes at both corners, the power grid, IR drop, DRC
and LVS. The project's own scripts add a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, and flat timing across both levels. The runs and their status are
recorded in ``runs/``.
