Release 1.2
===========

Release 1.2 is commit ``630d609``. It gates the clocks of the idle
correlator lanes, the SRAMs, the sample banks, the bank reader, the
reference generator and the top's sweep logic: 5 clock gates in each slice,
10 in the feed and 2 at the top, 32 in all, each an ``ICGx1_ASAP7_75t_L``
with its test enable on ``test_mode``. The late ECO (score saturation, 37
cells) is applied to the gated slice as in release 1.1, and the four ECO'd
slices are reassembled into the closed top.

It was signed off by ``make signoff RELEASE=1`` from a clean clone
(``make-signoff-7``, started 03:17, with the default thread counts: 6 for
the slice and the ECO, 8 for the feed and the top, 4 jobs for each sign-off
run). Every configuration gave SIGNOFF PASS, and ``runs/signoff.csv`` held
the gated design's figures, so ``record`` passed everywhere:

::

    0 ncs_slice SIGNOFF PASS ncs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    0 ncs_feed SIGNOFF PASS ncs_feed: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    0 ncs_slice_eco SIGNOFF PASS ncs_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    0 ncs_top SIGNOFF PASS ncs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    0 ncs_top_eco SIGNOFF PASS ncs_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    0 own 10 passed, 0 failed
    0 own-eco 11 passed, 0 failed
    verdicts: every configuration gave SIGNOFF PASS and the scripts passed

The feed, the ECO'd slice and the reassembled top ran with the release bars.
``lock`` reads N/A in a clone outside the project's workspace, where the
locked limits' source is absent. ``signoff lock`` passed on the same commit
in the workspace. The figures repeat those that ``gated-build-2`` and
``make-signoff-6`` recorded, to the last digit at the slice and the feed.

Power
-----

Power is taken at TT over the whole workload run (306,678.3 ns), with the
activity of the testbench's ``workload`` run.

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Configuration
     - Release 1.1 (``make-signoff-5``)
     - Release 1.2
   * - ``ncs_slice``
     - 32.718
     - 16.188
   * - ``ncs_slice_eco``
     - 32.727
     - 16.189
   * - ``ncs_feed``
     - 66.012
     - 33.635
   * - ``ncs_top``
     - 209.123
     - 104.849
   * - ``ncs_top_eco`` (goal at most 135)
     - 209.159
     - 104.853

.. list-table:: Power groups of the reassembled top (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - clock
     - 3.181
     - 1.623
   * - sequential
     - 3.033
     - 1.446
   * - combinational
     - 0.206
     - 0.191
   * - macros (partitions and the top's SRAM)
     - 202.739
     - 101.594
   * - leakage
     - 0.152
     - 0.154

Inside a slice the SRAMs take 12.83 mW of 16.19 and the clock 1.19 mW;
inside the feed the SRAMs take 25.67 mW of 33.64 and the clock 2.78 mW.
The energy of one workload run at the reassembled top is 32,156.3 nJ
(release 1.1: 64,144.6 nJ).

About 65 mW of the 104.3 mW saved at the top is SRAM clock-pin power. The
kit's ``fakeram_256x64`` Liberty charges 1.345 pJ on every clock edge at the
pin, whether or not ``ce`` is high, and has only a typical view, so that
part of the saving rests on the kit's model (``runs/power-1.rst``).

Timing
------

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - Configuration
     - Setup at SS, 1.1
     - Setup at SS, 1.2
     - Hold (worst mode and corner), 1.1
     - Hold, 1.2
   * - ``ncs_slice``
     - +67.4
     - +54.8
     - +6.7
     - +0.4 (FF)
   * - ``ncs_feed``
     - +25.2
     - +28.1
     - +1.2
     - +3.9
   * - ``ncs_slice_eco``
     - +16.4
     - +48.6
     - +6.7
     - +0.2 (FF)
   * - ``ncs_top``
     - +125.2
     - +109.4
     - +5.9
     - +7.0
   * - ``ncs_top_eco``
     - +125.2
     - +109.4
     - +6.0
     - +7.0

Flat timing across the levels (``scripts/signoff/flat_timing.tcl``, the
extracted SPEFs of every level, one corner loaded in each session), with the
frozen and with the ECO'd slices alike:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - +30.4
     - +27.4
     - +3.9
   * - ``shift``
     - +756.8
     - +27.4
     - +3.9

The release run's own scripts time setup at SS and hold at FF, as the
script did at ``630d609``. Hold at SS was timed with the script of
``72960a2`` on the release run's netlists and SPEFs, outside the release
run. In shift mode flat timing frees ``test_mode``, which sign-off holds
at 1, because OpenSTA passes no edge through an ICG whose SE is held; every
gate's registers launch a path in both modes. Release 1.1 read +16.4 ps
and +1.2 ps in ``func`` with the ECO'd slices.

The thin slice hold is an FF figure inside the slice: sign-off reads +0.4 ps
in the closed slice and +0.2 ps in the ECO'd one, against +6.7 ps in
release 1.1. The slice's hold margin (``doc/budgets.rst``) was derived on
release 1.1's tree and has not been measured again on the gated one.

Hold repair put no buffer on an SRAM input pin at any level (``FLW-0844``):

::

    [INFO FLW-0844] Hold repair: 0 buffers on 296 SRAM input pins, 577 in all.   (slice)
    [INFO FLW-0844] Hold repair: 0 buffers on 592 SRAM input pins, 473 in all.   (feed)
    [INFO FLW-0844] Hold repair: 0 buffers on 74 SRAM input pins, 99 in all.     (top)

Late ECO
--------

The ECO changed 37 cells of the gated slice (37 added, none removed,
resized or moved; bound 211, 1% of 21,170) and rerouted 80 nets (bound
102), against 37 cells and 70 nets in release 1.1. The ECO's endpoint check
passed: no endpoint outside the changed cells' cone lost more than 2 ps. The
largest loss outside the cone is 1.73 ps of setup at SS at
``u_score/square_q[12]``. The release run compared setup at SS and hold at
FF. Run again with the check of ``72960a2``, which also compares hold at SS,
on the same sign-off folders, it passed as well (43,317 endpoint checks; the
largest SS hold loss outside the cone is 0.59 ps).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed cells, all levels (``targets.tcl``)
     - 129,621
     - 130,007 (4 x 21,170 + 30,017 + 15,310), +7.0% from the plan of 121,500
   * - Placed utilization, slice and feed
     - 52.9%, 52.4%
     - 52.8%, 52.4%
   * - Static IR drop: slice, feed, top, top and feed summed
     - 0.34%, 0.57%, 1.42%, 1.99%
     - 0.21%, 0.33%, 0.75%, 1.07%
   * - Mean register arrival after the ``clk`` port, extracted
     - 345.3 ps (``u_slice0``), 349.7 ps (top's own)
     - 374.0 ps (``u_slice0``), 370.9 ps (top's own)

The worst clock slew at a register is 38.7 ps, in the feed (limit 60 ps
at TT). The clock gates add about 30 ps to each partition's insertion delay
(``ncs_slice_clock.txt`` 248.1 ps against 217.8 ps, the feed 228.8 ps
against 199.2 ps), and the top pads its own registers to match
(``doc/integration.rst``).

What was not run
----------------

The release run timed flat hold at FF only; hold at SS is from the later
script, as above. No simulation runs a scan capture cycle through the clock
gates. DRC ran on sign-off's sample of windows at every level: 177 of the
top's 882, 42 of the feed's 210 and 36 of the slice's 130.
