make-signoff-8
==============

``make signoff RELEASE=1`` ran from a clean clone of ``6cf313e``, which
holds the port changes of the feed and the top (``runs/rtl-freeze.rst``),
flat timing with hold at SS in both modes and the ECO endpoint check with
hold at SS. It started at 10:26 with the default thread counts (6 for the
slice and the ECO, 8 for the feed and the top, 4 jobs for each sign-off run)
and ended at about 14:30. It is the first layout of this RTL through every
level.

Every check passed except ``record`` at the feed and at both tops, and
``levels`` at both tops, which fails because the feed's report says FAIL:

::

    0 ncs_slice SIGNOFF PASS ncs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    1 ncs_feed SIGNOFF FAIL ncs_feed (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    0 ncs_slice_eco SIGNOFF PASS ncs_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    1 ncs_top SIGNOFF FAIL ncs_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
    1 ncs_top_eco SIGNOFF FAIL ncs_top_eco (not signed off): 28 passed; failed: levels, record; not applicable: lock, antenna, rebuilt, faults
    0 own 10 passed, 0 failed
    0 own-eco 11 passed, 0 failed

The figures that ``record`` refused:

::

    ncs_feed  fail setup_slack_ns: 0.00669, recorded as 0.028123 (within 0.02)
    ncs_top   fail excepted_endpoints: 5524, recorded as 5518 (within 0.02)
    ncs_top   fail setup_slack_ns: 0.13382, recorded as 0.10937 (within 0.02)

The slice and the ECO'd slice, whose RTL did not change, repeated release
1.2's figures to the last digit.

Causes
------

The feed's worst setup path is now an output of the east reference bus
(``ref_e_data[19]`` and ``ref_e_data[51]`` from ``u_out_east``). The port
budget leaves 250 ps after the register mean for the clock, the register
and the wire to the pin. At global route the register ``ref_data[51]``
drives 15.7 fF through its ``QN`` (its output inverter and the next scan
flop's ``SI``), so the ``SDFHx1`` takes 143.7 ps with a 201 ps slew, and
repair leaves a positive path alone. The RTL change moved the feed's
placement, not this structure, and +6.7 ps meets the budget. Buffering the
scan branch of the output registers is the fix for the margin, and was not
tried.

The top gained 24.5 ps of setup and six excepted endpoints. The six are
the scan enable pins of the new registers in ``ncs_result`` and
``ncs_sequencer``, under the existing ``set_max_delay`` on ``scan_en``, so
no exception changed. Timed endpoints went from 15,269 to 15,284.

Record
------

``signoff run --record`` with ``--only slack`` at the feed and ``--only
slack,exceptions`` at both tops, in the same clone, renewed the refused
figures in ``runs/signoff.csv``. Every other figure lay within 2% and was
kept. With that record, ``signoff run --release`` on the same build gave

::

    SIGNOFF PASS ncs_feed: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ncs_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

so the three configurations of the release (the feed, the ECO'd slice and
the reassembled top) pass on this layout. ``ncs_top`` was not run again. A
clean ``make signoff RELEASE=1`` from the commit that holds this record has
not been run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``make-signoff-7``)
     - ``make-signoff-8``
   * - Power at the workload, top and reassembled top
     - 104.849, 104.853 mW
     - 104.868, 104.873 mW (goal at most 135)
   * - Power of the slice, ECO'd slice and feed
     - 16.188, 16.189, 33.635 mW
     - 16.188, 16.189, 33.659 mW
   * - Energy of one workload run, reassembled top
     - 32,156.3 nJ
     - 32,162.3 nJ
   * - Setup at SS: slice, feed, top, ECO'd slice
     - +54.8, +28.1, +109.4, +48.6 ps
     - +54.8, +6.7, +133.8, +48.6 ps
   * - Hold, worst corner: slice, feed, top, ECO'd slice
     - +0.4, +3.9, +7.0, +0.2 ps
     - +0.4, +5.8, +8.5, +0.2 ps
   * - Hold at SS: slice, feed, top
     - not listed
     - +7.7, +21.3, +31.6 ps
   * - Flat timing, ECO'd slices, ``func``: setup at SS, hold at SS, hold at FF
     - +30.4, +27.4, +3.9 ps
     - +19.3, +31.6, +6.5 ps
   * - Flat timing, ECO'd slices, ``shift``: setup at SS, hold at SS, hold at FF
     - +756.8, +27.4, +3.9 ps
     - +756.5, +31.6, +6.5 ps
   * - Late ECO: cells, nets rerouted
     - 37, 80
     - 37, 80
   * - ECO endpoints outside the cone that lost more than 2 ps
     - 0
     - 0 of 43,317 checks (setup at SS, hold at SS and FF)
   * - Hold buffers: slice, feed, top (none on SRAM input pins)
     - 577, 473, 99
     - 577, 422, 110
   * - Placed cells, all levels
     - 130,007
     - 130,287 (4 x 21,170 + 30,204 + 15,403)
   * - Static IR drop: slice, feed, top
     - 0.21%, 0.33%, 0.75%
     - 0.21%, 0.33%, 0.76%
   * - Mutants caught at the top, all and control
     - not listed
     - 27 of 30, 17 of 20 (frozen top); 28 of 30, 17 of 20 (ECO'd)

The flat ``func`` setup figure is a path inside the feed's IFFT
(``u_twiddle32/operand_re[2]`` to ``im_high[18]``). Hold at SS is now part of
the release run's own flat timing. The hold figures at FF inside the slice
stay thin (+0.4 ps and +0.2 ps), as in release 1.2.

What was not run
----------------

The clock latency table (``make clock-latency``) was not run on this build,
so ``doc/integration.rst`` still gives release 1.2's table. The top's
picture ``runs/top_routed.png`` comes from this build
(``make top-routed-image``).
