Uddevalla-NCS design review
===========================

The plan was reviewed before design work, with only the requirements and the
plan as input. Concrete cases were worked through it from three sides:
ordinary operation, limits, errors and mode changes, and budgets. Each finding
below has a failing case, and the plan was fixed before the RTL was written.
The "covered by" column names the bench or flow run that shows the fix.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CRS was correlated at the SSS lag, so it read the SSS symbol, which
       carries no CRS (FDD with normal CP has the SSS in symbol 5 and port 0
       CRS in symbols 0 and 4). Every confirmed flag would be 0, and with the
       CRS symbol 137 branch samples before the SSS some lags put it outside
       the branch.
     - high
     - CRS is confirmed on the nearest CRS symbol at the SSS lag plus a
       tabulated offset, for FDD and TDD with both cyclic prefixes, with
       c_init from that symbol. The window is placed so that this symbol and
       the SSS fit over the whole lag window, and the lag window is limited to
       what fits.
     - bench runs ``fdd`` and ``tdd`` (cases ``fdd_normal``,
       ``fdd_extended``, ``tdd_normal``, ``tdd_extended``): a real cell
       confirmed at both ends of each lag range, and a stronger cell outside
       the window left unconfirmed
   * - R2
     - The sorter kept eight (group, timing, lag) entries and allowed repeats.
       One lag step keeps about 81% of the peak power, so a strong cell took
       five of the eight places and a third cell 4 dB down was dropped.
     - high
     - One entry per cell-ID group, replaced only by a better sum for that
       group, with its lag and frame timing.
     - bench run ``reset_cfg`` (case ``three_cells``): all three reported,
       each once
   * - R3
     - One reset alone corrupted a crossing. ``fe_rst_n`` alone moved the
       FIFO write pointer, so the core read 11 stale beats and every capture
       was 11 samples off until the next ``s_axis_tuser``. ``rst_n`` alone lost
       the ring toggle state, so core copies and ring read-back disagreed.
     - high
     - Each reset reaches the far side of every crossing it touches, and both
       sides are held in reset while either reset is active. The sample
       counter is invalid until the next ``s_axis_tuser``. The core reloads
       the ring registers after its reset. Every reset is at least 40 ns long.
     - bench runs ``reset_core``, ``reset_fe``, ``reset_cfg`` and
       ``reset_all``: each reset alone in mid-traffic and all together, at
       40 ns, swept over each cycle of a FIFO and a ring transfer, from a
       random start, with an access in the first cycle after release
   * - R4
     - All passes of one occurrence need 33 words when the lag is off a word
       boundary, so 21 passes need 693 reads in 672 cycles. The plan read the
       extra word from the other occurrence's banks, which hold other
       samples.
     - medium
     - The first word of each occurrence is read once while the other
       occurrence is correlated and held for all of its passes. One lead-in
       cycle before a sweep lies outside the measured interval.
     - bench run ``workload``: 8-lag windows off word boundaries print
       ``FIGURE cycles_per_lag 1344``, and every result matches the model
   * - R5
     - The result fields (tag, cell ID, timing, 10-bit lag, 25-bit pair score,
       24-bit CRS score, flags) need at least 71 bits on a 64-bit port.
     - medium
     - Each cell takes two beats, an identity beat and a score beat, at full
       width.
     - the result tables of the interface specification, which fill 64 bits
       per beat, and every bench run, which checks both beats of every cell
       against the model
   * - R6
     - ``LANES`` other than 4 broke the plan. Five lanes had no fifth macro and
       no fifth write enable, and a fifth enable made the write bus 81 bits.
       Three lanes miss the 1,344-cycle target, yet a size rule could pick it.
     - medium
     - The write bus selects macros, not lanes, and stays 80 bits. A fifth
       lane's words are spread over the four macros. ``LANES`` is 4 or 5,
       whichever brings the slice nearer 20,000 cells.
     - run record ``runs/slice-lanes.rst`` (20,409 cells at four lanes,
       24,921 at five), and every bench run at ``LANES`` = 4
   * - R7
     - Skipping regeneration when the PSS identity is unchanged trusted stale
       stores. After a core reset during a generation, or after scan shift,
       the stores hold mixed or random words.
     - medium
     - A references-valid flag gates the skip. A core reset, ``test_mode``
       and the start of a generation clear it, and the end of a generation
       sets it.
     - bench run ``reset_core``: a core reset during an SSS generation, then
       a candidate with the same PSS identity, with the model's results. The
       scan-shift half is not run, because the bench holds ``test_mode`` at 0.
   * - R8
     - Out-of-range command fields deadlocked or misread. A position above
       38,399 was never reached, so two such commands held both capture sets
       and ``cmd_ready`` stayed low. A lag above 769 read the other branch.
     - medium
     - Field ranges are stated, positions are taken modulo 38,400, and an
       out-of-range command gets one flagged result and holds no set.
     - bench run ``errors`` (case ``bad_fields``): each field out of range,
       followed by a good command that completes
   * - R9
     - The SRAM view has one corner, so its 50 ps hold applies at FF, where a
       flip-flop's clock to output is about 30 ps. With 10 ps of uncertainty
       about 1,850 SRAM input pins were 25 to 30 ps short, which means several
       thousand hold buffers.
     - low
     - SRAM clock pins are scheduled about 40 ps early, and SRAM timing is
       marked as an estimate.
     - the clock tree step's count of hold buffers on SRAM input pins
       (``runs/partition-cts-1.rst``; in ``runs/closure-1.rst`` none on the
       296, 592 and 74 SRAM input pins of the slice, feed and top)
   * - R10
     - The top grid had M6, M8 and M9 straps but no M7, so M8 reached M6 only
       where straps happened to overlap, and the top's own cells had no path
       to the mesh.
     - low
     - M7 straps in the gaps between the reserved bands, and M1, M2 and M5 in
       the top's own area.
     - the top's sign-off grid and IR checks, and the targets script's
       check that no M7 shape lies in a reserved band (``runs/closure-1.rst``)

The review also recomputed, and found sound, the 128-bit and 80-bit bus
widths, the reference capacity of 21 hypotheses of eight words per lane,
1,344 cycles per lag at four lanes, the bank size of 1,024 samples, the
20-bit accumulator (largest sum 98,304), the five-stage sample path, the
score-store order between lags, the 25 macros, the outline of about
392 x 192 um, the channel track counts, the slice pin counts and the IR split
adding to 3%.

A second review, of the interface and reset rules written after the first,
found three more cases.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``fe_rst_n`` during a capture. The rules did not say what became of a
       half-written window. After the reset the counter restarts at the next
       ``s_axis_tuser``, so the rest of the window would be written from other
       positions and reported complete, and the candidate's scores would come
       from a window that never existed on air.
     - high
     - A capture in progress is discarded but its request is kept. Both
       windows of the set are captured again once the counter is valid and
       reaches them, and the top sees only the later ``cap_done``. A set whose
       windows were both complete before the reset is not affected.
     - bench run ``reset_fe`` (case ``resets``): ``fe_rst_n`` in the middle
       of the A window, both windows captured a frame later, results equal to
       the model's
   * - S2
     - Occurrence A was not tied to the command. Taking the first window to
       pass on the counter as A, a command accepted after its A window had
       passed captured B first and called it A, so the frame timing came out
       inverted and CRS was checked in the wrong slot.
     - high
     - Occurrence A is the SSS occurrence of the commanded PSS position and B
       is 19,200 samples later. Whichever passes first on the counter is
       captured first, and the frame timing is always reported relative to A.
     - bench run ``errors`` (case ``b_first``): the command is accepted after
       its A window has passed, B is captured first, and the results match
       the model
   * - S3
     - A core reset reset the FIFO read side and the capture control while
       the front-end side still showed ``s_axis_tready`` high for the cycles
       of its synchroniser. Beats were accepted with no logic to take them,
       against the rule that no port accepts a transfer while the logic
       behind it is in reset.
     - medium
     - The feed synchronises its core reset into ``fe_clk`` and lowers
       ``s_axis_tready`` first. An acknowledge returns to ``clk``, and only
       then is the core side of the capture path reset. Release is immediate
       on the core side and follows the synchroniser on the ``fe_clk`` side.
     - bench runs ``reset_core`` and ``reset_all``: ``rst_n`` in mid-traffic
       and in each cycle of a FIFO transfer, with ``s_axis_tready`` checked
       low while the feed is in reset and later results matching the model

Changes after the first sign-off moved ports and constraints of the plan.
Each came from a measured failing case in a run, and is kept here in the
same form.

.. list-table:: Changes after the first sign-off
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - All 26 scan ports sat on the east edge. The net from ``scan_in[6]``
       to ``u_slice1`` on the west side ran about 470 um, 354 ps at SS
       against the 300 ps that the scan ports' budget gives the top's wire,
       and flat functional setup was +2.6 ps.
     - medium
     - The scan ports of ``u_slice0`` and ``u_slice1`` (bits 7 to 0) move to
       the west edge at the channel mouth, beside the sample port. The
       other chains stay on the east edge.
     - ``runs/top-scan-ports-1.rst``: flat functional setup +28.0 ps; the
       targets script checks every pin's edge
   * - P2
     - In shift mode the partition inputs took a minimum input delay of
       0 ps against 15 ps in functional mode, while hold repair reads only
       the functional constraints. The 15 ps hold margin was all that held
       them (1.8 ps at ``smp_data[121]`` of the slice), and with a measured
       margin of 5 ps they would fail.
     - medium
     - The inputs that the top's and the feed's registers drive keep their
       functional minimum of 15 ps in shift mode, because those registers
       launch them alike in both modes. Scan inputs keep 0 ps.
     - ``runs/scan-order-1.rst``; flat timing in shift mode on every full
       build
   * - P3
     - The late ECO first flagged a component of magnitude 92,682 or more,
       whose square alone reaches 2\ :sup:`33`. With the generated references
       a component never exceeds 128 x 636 = 81,408, so that flag could never
       act, and a mutant that removed it passed every run.
     - low
     - The ECO detects the overflow from the carry out of the lane sum
       alone, kept per lane until the score is written.
     - ``runs/eco-bench-1.rst``: bench run ``saturation`` fails on the frozen
       RTL and passes on the patched RTL
   * - P4
     - The late ECO routed every signal net of the slice again (9,081 nets),
       so the ECO'd slice was a new layout, and 1,908 endpoint checks outside
       the change lost more than 2 ps against the closed slice.
     - medium
     - The ECO session no longer extracts before it routes, and the router
       draws only the nets that the change touches, with every other wire
       held. A goal bounds the rerouted nets at 102, and a script compares
       every endpoint with the closed slice. The changed nets take twice the
       spacing on M4, so that they keep a track off the held wires there.
     - ``runs/slice-eco-4.rst``: 70 nets rerouted; ``eco_nets_rerouted`` in
       ``signoff/ncs_slice_eco.toml``; ``scripts/eco_endpoints.py``. Without
       the spacing rule ``score_data[7]`` lost 2.4 ps by coupling to changed
       nets on the next tracks, and the endpoint check failed on it;
       ``runs/slice-eco-5.rst``: with the rule none lost more than 2 ps (the
       largest -1.60 ps); ``runs/release-1.1.rst``: the clean release run
       ``make-signoff-5`` repeats it, and the ECO'd design's scripts pass,
       10 of 10.
   * - P5
     - Two clean builds of the same sources gave different top layouts
       (setup +129.9 and +129.4 ps, hold +5.4 and +5.9 ps). The clock tree
       stage, on eight threads, numbered the nets of its repair buffers in
       another order each time, and global routing follows that order.
     - low
     - The top's clock tree stage runs on one thread, so it repeats within
       a checkout. Open: on one thread the repair's objects still take an
       order that follows the process's memory, so three checkouts gave
       three databases with one DEF, and the top does not repeat from one
       clone to another.
     - ``runs/top-repeat-1.rst``

Clock gating review
-------------------

The clock gating plan of release 1.2 was reviewed before its RTL was
written, against the requirements, the plan, the frozen RTL and the kit's
views, in ordinary operation, at limits, on errors and mode changes, and
against the budgets. Four faults were found and the plan was fixed.

.. list-table:: Clock gating review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The pin registers of both broadcast buses sit in ``ncs_feed_out``,
       and the plan first put them behind the bank reader's gate. The
       sequencer never overlaps a generation with a read, so during a
       generation ``ref_*_we`` would stay 0, no reference would reach a
       slice and every result would mismatch. The generator's gate would
       break the pass base, which ``ref_addr`` carries during reads.
     - high
     - The ``ref_*`` pin registers run free, and only the ``smp_*`` pin
       registers are behind the reader's gate.
     - every run of the bench at every level that generates references and
       then sweeps, and gate-level simulation of the final netlists
   * - G2
     - A gate that closes when its last data word leaves freezes the state
       behind it. The packer raises ``done`` a cycle after its last write and
       the generator returns from ``DRAIN`` to ``IDLE`` a cycle later, so it
       would stay in ``DRAIN`` with ``gen_done`` high, and the first
       candidate would wait for ``gen_ready`` for ever. In the slice,
       ``score_valid`` would never fall, and the top would take a stale
       score as the next pass's.
     - high
     - A gate stays open until every valid, done and state register behind
       it is idle (generator: request, state not ``IDLE`` or ``done``;
       slice: pass in flight, a score pending, or ``score_valid``; top: any
       valid, busy or done register of the sweep units).
     - bench gate run (back-to-back candidates, one-lag sweep followed by
       CRS confirmation); ``make lockstep``, whose self-test with a gate
       that closes a cycle early fails
   * - G3
     - The clock tree step schedules each SRAM clock pin about 40 ps early
       through a buffer on the tree net nearest that arrival. Behind a gate
       balanced as an ordinary sink, the only such net is the gate's output,
       so the SRAM pin would arrive about 50 ps late at SS and 25 ps late at
       FF, and its 1,850 input pins would miss hold by 50 to 55 ps.
     - medium
     - The clock tree step holds back the gate's clock pin instead and taps
       it about 90 ps ahead of the registers' mean at SS, and the gating
       check is timed against that tap.
     - the clock tree step's report of SRAM clock pin arrival against the
       registers' mean, and the hold buffers on SRAM pins, at every level
   * - G4
     - Gate tests in a bench of their own count for mutants only while
       working, not at a release. A mutant in a gate enable (a reset term
       dropped, which shows only after a reset while the gate is closed)
       would then be judged at release by a bench that compares only
       result beats.
     - low
     - The locked bench stays as it is, and the gate cases run in it as a
       new run over a new case (``+test=reset_all +cases=tests/cases/gates``
       with its own seed), within 12 runs and 40 s.
     - the release's mutant report. The slice gate's reset term dropped by
       hand fails ``reset_all``. The top sweep gate's reset term dropped by
       hand passes every bench run, because ``SWEEP_CYCLES`` is read only
       after a fresh sweep, and fails ``make lockstep``.

The review also worked these cases through the gated design. Where each
runs is given in ``tb/README.rst``.

.. list-table:: Clock gating cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Covered by
   * - A command arriving as a gate closes
     - bench gate run: a command presented as the first A window's last
       bank writes end, and an out-of-range command taken a cycle after a
       candidate's last result beat
   * - A reference write to a gated macro
     - every bench run with a good command
   * - Each reset alone with every gate closed
     - bench runs ``reset_core``, ``reset_fe``, ``reset_cfg``; ``make
       lockstep``
   * - All resets together with every gate closed
     - bench runs ``reset_all`` and the gate run; ``make lockstep``
   * - Scan shift and capture
     - ``scripts/signoff/scan_shift.sh`` shifts every chain of the final
       netlists with ``test_mode`` at 1, and sign-off times ``shift`` mode.
       No simulation runs a capture cycle.
   * - A ring read of ``SWEEP_CYCLES`` while the correlator is gated
     - bench gate run, after its last good command
   * - Back-to-back candidates
     - bench runs ``workload`` and the gate run
   * - A CRS confirmation straight after a sweep
     - every bench run with a good command; the gate run's one-lag sweep is
       the tightest
