Release 1.3
===========

Release 1.3 is commit ``e3473d7``. It is release 1.2's gated design with
the RTL of the feed and the top changed at four ports
(``runs/rtl-freeze.rst``): ``s_axis_tready`` closes one ``fe_clk`` edge
ahead of the front-end reset, a capture set and the flagged slot are freed
when their result's last beat is taken at the port, and each rank's
``confirmed`` bit is compared once. The slice's RTL is unchanged, and the
late ECO (score saturation, 37 cells) is applied to it as before. Flat
timing and the ECO's endpoint check time hold at SS as well as at FF, in
both modes.

It was signed off by ``make signoff RELEASE=1`` from a clean clone
(``make-signoff-9``, started 16:47 and ended 19:24, with the default thread counts: 6 for
the slice and the ECO, 8 for the feed and the top, 4 jobs for each sign-off
run). Every configuration gave SIGNOFF PASS:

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
locked limits' source is absent. ``runs/signoff.csv`` holds the figures
that ``make-signoff-8`` measured on the same RTL, and the run repeated them,
so ``record`` passed everywhere. The slice's, the feed's and the top's
routed DEF files are byte-identical to ``make-signoff-8``'s, and so is the
top's picture (``runs/top_routed.png``). ``signoff lock`` passed on the
same commit in the workspace. ``make`` exited 0.

Power
-----

Power is taken at TT over the whole workload run (306,678.3 ns), with the
activity of the testbench's ``workload`` run, which the port changes left
as it was (1,344 cycles per lag).

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Configuration
     - Release 1.2 (``make-signoff-7``)
     - Release 1.3
   * - ``ncs_slice``
     - 16.188
     - 16.188
   * - ``ncs_slice_eco``
     - 16.189
     - 16.189
   * - ``ncs_feed``
     - 33.635
     - 33.659
   * - ``ncs_top``
     - 104.849
     - 104.868
   * - ``ncs_top_eco`` (goal at most 135)
     - 104.853
     - 104.873

.. list-table:: Power groups of the reassembled top (mW)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3
   * - clock
     - 1.623
     - 1.618
   * - sequential
     - 1.446
     - 1.449
   * - combinational
     - 0.191
     - 0.189
   * - macros (partitions and the top's SRAM)
     - 101.594
     - 101.617
   * - leakage
     - 0.154
     - 0.154

The energy of one workload run at the reassembled top is 32,162.3 nJ
(release 1.2: 32,156.3 nJ). The port changes add registers at the feed and
the top, which move the feed by 0.02 mW; the SRAMs still take most of the
power (12.83 mW of 16.19 in a slice, 25.67 mW of 33.66 in the feed). The
SRAM figures rest on the kit's typical-only ``fakeram_256x64`` model
(``runs/power-1.rst``).

Timing
------

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - Configuration
     - Setup at SS, 1.2
     - Setup at SS, 1.3
     - Hold (worst mode and corner), 1.2
     - Hold, 1.3
   * - ``ncs_slice``
     - +54.8
     - +54.8
     - +0.4 (FF)
     - +0.4 (FF)
   * - ``ncs_feed``
     - +28.1
     - +6.7
     - +3.9
     - +5.8 (FF)
   * - ``ncs_slice_eco``
     - +48.6
     - +48.6
     - +0.2 (FF)
     - +0.2 (FF)
   * - ``ncs_top``
     - +109.4
     - +133.8
     - +7.0
     - +8.5 (FF)
   * - ``ncs_top_eco``
     - +109.4
     - +133.8
     - +7.0
     - +8.5 (FF)

The feed's setup slack fell from +28.1 to +6.7 ps. Its worst paths are now
outputs of the east reference bus (``ref_e_data[19]`` and ``[51]`` from
``u_out_east``): each output register's ``QN`` also drives the next scan
flop's ``SI``, 15.7 fF at global route and 143.7 ps from clock to output
(read on ``make-signoff-8``, whose feed database this run repeats).
Repair leaves a path with positive slack alone, and buffering the scan
branch was not tried. The top's setup rose to +133.8 ps, and it has six
more excepted endpoints (5,524): the new registers' scan enable pins under
the existing ``scan_en`` bound.

Flat timing across the levels (``scripts/signoff/flat_timing.tcl``, the
extracted SPEFs of every level, one corner loaded in each session), with
the frozen and with the ECO'd slices alike:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - +19.3
     - +31.6
     - +6.5
   * - ``shift``
     - +756.5
     - +31.6
     - +6.5

In shift mode flat timing frees ``test_mode``, which sign-off holds at 1,
because OpenSTA passes no edge through an ICG whose SE is held; every
gate's registers launch a path in both modes. The worst flat setup path is
inside the feed's IFFT, at ``u_feed/u_refgen/u_ifft/u_twiddle32/im_high[18]``
(+19.26 ps).

The thin slice hold is an FF figure inside the slice, at
``u_input/ref_data_q[62]`` behind the input ``ref_data[62]``.
``make hold-margin`` on this build shows that the registers behind the
slice's inputs read up to 10.5 ps less hold at sign-off than at repair, more
than the slice's 5 ps repair margin (``doc/budgets.rst``).

Hold repair put no buffer on an SRAM input pin at any level (``FLW-0844``):

::

    [INFO FLW-0844] Hold repair: 0 buffers on 296 SRAM input pins, 577 in all.   (slice)
    [INFO FLW-0844] Hold repair: 0 buffers on 592 SRAM input pins, 422 in all.   (feed)
    [INFO FLW-0844] Hold repair: 0 buffers on 74 SRAM input pins, 110 in all.    (top)

Late ECO
--------

The ECO changed 37 cells of the gated slice (37 added, none removed,
resized or moved; bound 211, 1% of 21,170) and rerouted 80 nets (bound
102), as in release 1.2. The ECO's endpoint check compared 43,317 endpoint
checks in both modes, setup at SS and hold at SS and FF: no endpoint
outside the changed cells' cone lost more than 2 ps.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, all levels (``targets.tcl``)
     - 130,007 (4 x 21,170 + 30,017 + 15,310)
     - 130,287 (4 x 21,170 + 30,204 + 15,403), +7.2% from the plan of 121,500
   * - Placed utilization, slice and feed
     - 52.8%, 52.4%
     - 52.8%, 52.4%
   * - Static IR drop: slice, feed, top, top and feed summed
     - 0.21%, 0.33%, 0.75%, 1.07%
     - 0.21%, 0.33%, 0.76%, 1.08%
   * - Mean register arrival after the ``clk`` port, extracted
     - 374.0 ps (``u_slice0``), 370.9 ps (top's own)
     - 374.1 ps (``u_slice0``), 372.0 ps (top's own)

What was not run
----------------

No simulation runs a scan capture cycle through the clock gates. DRC ran on
sign-off's sample of windows at every level. ``make lvs`` of the flow is not
used; LVS is sign-off's.
