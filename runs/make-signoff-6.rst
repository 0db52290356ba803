make-signoff-6: the first release run of the gated design
==========================================================

``make signoff RELEASE=1`` ran in a fresh clone of commit ``9e43206`` (the
clock gates at all three levels, the flow through them, the gate tests, and
the fixes that the development build had asked for), started at 16:10 with
the default thread counts. It built every level, applied the ECO and
reassembled the top, and gave SIGNOFF FAIL on every configuration. It was a
candidate, not the release.

Two causes:

- ``record`` failed at every level, as it must on a first gated build: the
  figures in ``runs/signoff.csv`` are release 1.1's (``power_mw`` 32.718
  against 16.188 in the slice, ``exceptions`` 4 against 6 with the two
  ``test_mode`` exceptions, the wire length). A clean release run can pass
  only from a commit whose ``runs/signoff.csv`` holds the gated design's
  figures, written with ``--record`` on a build of that design.
- ``clocks`` failed in the feed: ``slew/func/TT`` and ``slew/shift/TT``
  80.558 ps (at most 60) at ``u_out_east/ref_data[16]$_DFF_P_/CLK``, one of
  5,313 clock pins. The feed's ``CTS_BUF_DISTANCE = 40`` of ``9e43206``,
  added for this miss on a development build, left it where it was. The
  tree builder had left that register, and a sample capture register, on
  nets that also drive clock buffers (``clknet_3_3_0_clk_regs``: a BUFx8
  driving ten leaf BUFx12, a dummy load and the register over 73 um). The
  balancing step was not the cause: without the buffer distance it took out
  no buffer, and the register stayed on its branch net (79.859 ps in a
  rebuild of the feed from the clock tree step on ``f318774``). Commit
  ``3177655`` moves every register on a branch net to the nearest leaf net
  below it; the feed has two, the slice and the top none. ``790bb5d``
  drops the buffer distance and keeps the stricter balancing rule.

Everything else passed on this build. Figures from its sign-off folders:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks passed
     - ``power_mw``
     - Setup at SS
     - Hold, worst
   * - ``ncs_slice``
     - 27 (failed: record)
     - 16.188
     - +54.8 ps
     - +0.4 ps (FF)
   * - ``ncs_feed`` (release bars)
     - 26 (failed: clocks, record)
     - 33.626
     - +23.4 ps
     - +3.6 ps (FF)
   * - ``ncs_slice_eco`` (release bars)
     - 28 (failed: record)
     - 16.189
     - +48.6 ps
     - +0.2 ps (FF)
   * - ``ncs_top``
     - 26 (failed: levels, goals, record)
     - 104.881
     - +103.6 ps
     - +3.5 ps (FF)
   * - ``ncs_top_eco`` (release bars)
     - 27 (failed: levels, goals, record)
     - 104.886
     - +103.6 ps
     - +3.7 ps (FF)

At both tops ``levels`` failed because the partitions' own runs had failed,
and ``goals`` because the power goal was met while ``signoff/pending``
still listed it (``nothing fails under the pending row``); the row is gone
since. Every other check passed at both tops, among them ``rtl``,
``mutants``, ``coverage``, ``gatesim``, ``lvs``, ``ir`` (0.747% at the top)
and ``drc``.

The project's scripts passed 9 of 10 on the frozen design and 8 of 11 on
the ECO'd one. Flat timing stopped in every run with ``get_property NULL
is not an object``: the new walk from each clock gate to its first register
reached a clock tree's dummy load, whose output has no net; its placed
self-tests on the ECO'd netlists stopped the same way. Commit ``054271a``
mends the walk; on this build's netlists it then finds all 32 gates'
registers timed in shift mode with ``test_mode`` free, and none with it
held. The ECO's endpoint check passed: 29,955 endpoint rows, none outside
the cone lost more than 2 ps. Scan shift passed through every chain at
every level.

The ECO added 37 cells (bound 211, 1% of the gated slice's 21,170), left 68
changed nets to route with every other wire held, and rerouted 80 nets in
all (bound 102); 13 wires of untouched nets changed, among them clock nets
(``lanes_clk``, ``clk_regs``, ``delaynet_0_clk`` to ``delaynet_3_clk``).

The run's own figures for the top are in ``gated-build-2``, which rebuilt
the feed and the top on ``790bb5d`` after the fix and signed them off with
``--record``.
