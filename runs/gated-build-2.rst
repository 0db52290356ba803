gated-build-2: the gated design with the feed's clock fix, and its recorded figures
===================================================================================

This build completes ``make-signoff-6`` with the fix for the feed's clock
slew, and writes the gated design's figures into ``runs/signoff.csv``, so
that a clean release run can pass ``record``. It is a development build, not
the release run: the slice and the ECO'd slice come from ``make-signoff-6``,
and the feed and the top were rebuilt in a clone of ``790bb5d`` with the
same thread counts as ``make signoff`` (8 for the feed and the top).

- The slice and the ECO'd slice are the databases of ``make-signoff-6``.
  Commits after ``9e43206`` change the slice's flow only in the clock tree
  step's new move of registers off branch nets, which finds none in the
  slice (``FLW-0867``: 0), and in a rule of the balancing step, which took
  out no buffer there. ``signoff run --record`` on them gave SIGNOFF PASS
  for ``ncs_slice`` (27 checks) and ``ncs_slice_eco`` (28 checks).
- The feed was rebuilt from its placement of ``make-signoff-6``, which no
  later commit changes, through the clock tree step on ``3177655``:
  ``FLW-0866`` moved ``u_out_east/ref_data[16]`` 29.4 um to
  ``clknet_leaf_56_clk_regs`` and ``u_capture/bank_write_data[13]`` 5.2 um
  to ``clknet_leaf_14_clk_regs``; the balancing step then took out and added
  nothing (the groups' means 259.8, 262.4 and 262.8 ps at the step), and
  hold repair put 473 buffers in, none on the 592 SRAM input pins.
  ``signoff run --record`` gave SIGNOFF PASS, 27 checks, with clock slew at
  most 38.7 ps.
- The top was rebuilt from synthesis on the new feed views, and reassembled
  with the ECO'd slices. Its record runs took the groups that give the
  recorded figures (``--only design,size,placement,structure,exceptions,
  sdc,constrained,clocks,slack,routing,bench,power,levels,goals,
  electrical,parasitics,corners,macros``): 18 of 18 passed at each top, and
  SIGNOFF PARTIAL, as ``--only`` gives. Gate-level simulation,
  equivalence, crossings, grid, IR, LVS and DRC of the tops ran apart
  (see below); ``rtl``, ``mutants`` and ``coverage`` did not run on this
  build.

Figures
-------

.. list-table:: Sign-off figures of the gated design, against release 1.1 (``make-signoff-5``)
   :header-rows: 1

   * - Configuration
     - ``power_mw`` (1.1)
     - clock, sequential, combinational, macro, leakage (mW)
     - ``workload_energy_nj`` (1.1)
     - Setup at SS
     - Hold, worst
     - Placed cells (ICGs)
   * - ``ncs_slice``
     - 16.188 (32.718)
     - 1.187, 1.345, 0.829, 12.826, 0.547
     - 4,964.5 (10,033.8)
     - +54.8 ps
     - +0.4 ps
     - 21,170 (5)
   * - ``ncs_slice_eco``
     - 16.189 (32.727)
     - 1.188, 1.345, 0.830, 12.826, 0.547
     - 4,964.9 (10,036.5)
     - +48.6 ps
     - +0.2 ps
     - 21,207 (5)
   * - ``ncs_feed``
     - 33.635 (66.012)
     - 2.782, 3.324, 1.860, 25.669, 1.073
     - 10,315.2 (20,244.4)
     - +28.1 ps
     - +3.9 ps
     - 30,017 (10)
   * - ``ncs_top``
     - 104.849 (209.123)
     - 1.623, 1.446, 0.191, 101.589, 0.154
     - 32,154.8 (64,133.6)
     - +109.4 ps
     - +7.0 ps
     - 15,310 (2)
   * - ``ncs_top_eco``
     - 104.853 (209.159)
     - 1.623, 1.446, 0.191, 101.594, 0.154
     - 32,156.3 (64,144.6)
     - +109.4 ps
     - +7.0 ps
     - 15,310 (2)

The slice rows come from the record runs on ``make-signoff-6``'s slice
databases, the others from this build. ``workload_ns`` is 306,678.321 at
every level, as in 1.1: no cycle count moved. Hold is the worst of both
modes and all corners, at FF in every row; shift setup at the top is
+819.8 ps. At the top the macro group holds the partitions at their own
runs' figures (4 x 16.19 and 33.64 mW) and the score store; the top's own
cells draw 3.41 mW (1.1: 6.42). All levels together place 130,007 cells
(4 x 21,170 + 30,017 + 15,310), 130,155 with the ECO'd slices, with 32
clock gates among them.

Of the 104.3 mW saved at the top, about 65.3 mW is the SRAMs' Liberty power
(4 x 10.45 mW in the slices, 20.9 mW in the feed, 2.6 mW at the score
store): the kit's view charges 1.345 pJ on every clock edge at the pin
whatever ``ce_in`` is, so this part of the saving rests on that model. The
fixed 3 mW per SRAM (75 mW) does not move.

Clock tree
----------

The clock tree step at each level (``FLW-0856``, slow corner, estimated
wires) and after extraction (``make LEVEL-gating GATING_STAGE=6_final
GATING_SPEF=<sign-off folder>/parasitics``, sign-off's SPEF):

::

    slice (make-signoff-6)                            At  Count   Mean
    free                                              SS    558  260.5
    u_gate_lanes/u_icg                                SS   2620  250.4
    SRAM clock pins to the register mean              FF  -26.0 to -37.6 ps
    clock_gating: PASS, 20 gating checks met

    feed (gated-build-2)
    free                                              SS    815  244.3
    u_gate_reader/u_icg                               SS    817  253.8
    u_refgen/u_gate_generator/u_icg                   SS   3215  246.1
    SRAM clock pins to the register mean              FF  -16.9 to -41.4 ps
    clock_gating: PASS, 40 gating checks met

    top (gated-build-2)
    free                                              SS    993  373.7
    u_gate_sweep/u_icg                                SS   1470  368.9
    u_pairing/u_store/u_ram to the register mean      FF  -33.1 ps
    clock_gating: PASS, 8 gating checks met

Hold repair put no buffer on an SRAM input pin at any level (``FLW-0844``:
0 of 296 in the slice, 0 of 592 in the feed, 0 of 74 at the top; release
1.1 had none either, ``closure-1``). The SRAM pins at FF stand 17 to 41 ps
ahead of their level's register mean, short of the 40 ps that the plan
aims at for some feed banks; the SRAM hold check passes at every level
with them. The partitions' views give a mean register arrival of 228.8 ps
after the pin in the feed and 248.1 ps in the slice (``ncs_feed_clock.txt``,
``ncs_slice_clock.txt``, slow corner, extracted); the top's clock tree step padded its own registers to
390.2 ps against a target of 397.5 ps, with the partition pins at 150.3 to
162.7 ps against goals of 142.1 and 161.4 ps.

Project scripts
---------------

``scripts/signoff/run_all.sh`` on this build (the slice folders are the
record runs on ``make-signoff-6``'s slice), frozen design: 9 of 10 passed.

- ``flat_timing`` passed: func setup at SS +30.4 ps and hold at FF
  +3.9 ps, shift setup +756.8 ps and hold +3.9 ps, 0 failing endpoints; in
  every run ``32 clock gates, 0 with untimed registers``. The worst flat
  hold is the feed's own figure; the slice's +0.4 ps in its own sign-off
  comes from its input budget and reads better with the real drivers.
- ``flat_timing_selftest_gates`` passed: with ``test_mode`` held at 1 in
  shift mode the run stops with ``registers untimed behind 32 of 32 clock
  gates``.
- ``scan_shift``, ``four_state``, their self-tests, ``targets_selftest``
  and both other flat timing self-tests passed.
- ``targets`` failed on this build's folders only: ``build/so/top_full``
  came from the ``--only`` record run, which has no ``ir`` check, so
  ``FAIL ir: ... gives no ir_drop_pct``. Run again with
  ``NCS_IR_REPORTS`` naming the top's report from the run of the other
  groups (below), it gave ``TARGETS PASS``: 130,007 placed cells over all
  levels (+7.0% from the plan of 121,500, within 15%; +15.1% from the first
  estimate of 113,000), 25 SRAMs, SLVT at most 0.9% at any level, channels
  11.664 to 11.880 um, the five-cycle sample path in all four slices, IR
  drop 0.214% in the slice, 0.326% in the feed, 0.746% at the top and
  1.072% summed.

The ECO'd design's scripts: 10 of 11 passed, with the same ``targets``
failure for the same reason. Flat timing with the ECO'd slices: func setup
+30.4 ps, hold +3.9 ps, shift setup +756.8 ps, hold +3.9 ps. The ECO's
endpoint check passed: 0 endpoints outside the cone lost more than 2 ps
(the largest loss, -468.2 ps at ``u_score/score_data[0]``, lies inside it).

The tops' other checks
----------------------

``signoff run --only gatesim,equiv,crossings,grid,ir,drc,lvs,frozen`` on
this build's tops passed every group at both: 7 at ``ncs_top``, 8 at
``ncs_top_eco`` (with ``frozen``), IR 0.746%, 0 DRC violations on
sign-off's sample of 177 windows. Left out at the tops in this build:
``rtl``, ``mutants`` and ``coverage``, which read only the RTL and the
bench and passed in ``make-signoff-6`` on the same RTL, and ``lock``. So
every check of every configuration has passed on the gated design, but
not in one run: the clean release run is still to come.
