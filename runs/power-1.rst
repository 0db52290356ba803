power-1: release 1.1 at the workload, before clock gating
=========================================================

Release 1.1 (commit ``106f207``, build ``make-signoff-5``) gates no clock,
and ``ncs_clock_gate`` is instantiated nowhere. Sign-off's power check runs
the whole workload run (``test=workload``, 306,678.3 ns, 306,677 core clock
cycles) on the final netlist with extracted parasitics, in mode ``func`` at
the typical corner (TT), which is the default of its ``[power]`` table. Each
``fakeram_256x64`` counts with its Liberty power plus the 3 mW that
``[power] macro_mw`` adds, and at the top each partition counts with the
figure of its own sign-off run. The reassembled top draws 209.16 mW and the
frozen top 209.12 mW, against the goal of at most 135 mW. Every figure below
comes from the sign-off folders of ``make-signoff-5`` (``build/so/``) unless
its table names another run.

::

    power/total: 32.72 mW on the run test=workload, mode func, corner TT            (slice_full)
    power/total: 209.2 mW on the run test=workload,cases=cases, mode func, corner TT (top_eco)
    note: each ncs_feed counts with the 66.01 mW of its own run
    note: each ncs_slice counts with the 32.73 mW of its own run

Power by level
--------------

``workload_ns`` is 306,678.321 at every level.

.. list-table:: Sign-off power figures (mW, energy in nJ), ``make-signoff-5``
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - clock
     - sequential
     - combinational
     - macro
     - leakage
     - internal
     - switching
     - ``workload_energy_nj``
   * - ``ncs_slice`` (``slice_full``)
     - 32.718
     - 3.937
     - 4.274
     - 1.226
     - 23.281
     - 0.544
     - 17.862
     - 2.311
     - 10,033.8
   * - ``ncs_feed`` (``feed_full``)
     - 66.012
     - 6.393
     - 8.252
     - 4.790
     - 46.576
     - 1.068
     - 35.108
     - 5.836
     - 20,244.4
   * - ``ncs_top`` (``top_full``)
     - 209.123
     - 3.181
     - 3.033
     - 0.206
     - 202.703
     - 0.152
     - 7.698
     - 1.391
     - 64,133.6
   * - ``ncs_slice_eco`` (``slice_eco``)
     - 32.727
     - 3.941
     - 4.279
     - 1.226
     - 23.281
     - 0.544
     - 17.867
     - 2.315
     - 10,036.5
   * - ``ncs_top_eco`` (``top_eco``)
     - 209.159
     - 3.181
     - 3.033
     - 0.206
     - 202.739
     - 0.152
     - 7.698
     - 1.391
     - 64,144.6

Clock, sequential, combinational and macro add up to ``power_mw``. Internal,
switching and leakage cover only the Liberty power of the level's own cells,
so they leave out the fixed 3 mW per SRAM and, at the top, the partitions.
In the slice they add up to 20.72 mW, and 20.72 + 4 x 3 = 32.72 mW.

.. list-table:: How the top's figure adds up (``ncs_top_eco``)
   :header-rows: 1

   * - Part
     - mW
   * - Four slices at the ECO'd slice's own figure, 4 x 32.727
     - 130.906
   * - Feed at its own figure
     - 66.012
   * - Score store, Liberty 2.821 and fixed 3.000
     - 5.821
   * - Macro group
     - 202.739
   * - The top's own cells (clock 3.181, sequential 3.033, combinational 0.206)
     - 6.420
   * - ``power_mw``
     - 209.159

The frozen top adds up the same way with the frozen slice's 32.718 mW and
gives 209.123 mW. The slice's own run takes the activity of ``dut.u_slice0``
in the top-level bench, so the top counts slice 0 four times.

Where the power goes
--------------------

The kit's Liberty for the SRAM
(``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib``) gives pin
``clk`` one ``internal_power`` group without a ``when`` condition. Its
``rise_power`` and ``fall_power`` tables both hold 1.345 at either clock
slew (0.009 and 0.227 ns). Every clock edge therefore costs 1.345 pJ whether
``ce_in`` is high or low, which is 2.69 pJ a cycle and 2.690 mW per macro at
1 GHz. The other inputs cost 0.013 pJ a transition, and the cell leaks
128.9 uW. Sign-off reads a copy of this file (``power/macro0.lib``) that
differs from it only in the timing type of ``rd_out``. In ``instances.tsv``
each macro has 2.690 to 2.691 mW of internal power, of which less than 1 uW
comes from pins other than ``clk``.

The next tables group ``power/instances.tsv`` by the first level of each
instance's name. Clock tree buffers are the cells of sign-off's clock group
(``clkbuf_*``, ``clkload*`` and the flow's ``clock_macro_*`` and
``clock_pad_*``). They were shared among the units by the clock sinks below
each of them in the final netlist (``6_final.v``, for the ECO'd slice
``6_eco.v``), leaf buffers and their dummy loads apart from the trunk above
them. The slice columns are the ECO'd slice's, and the top column is the
top's own cells.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Slice
     - Feed
     - Top's own
     - Whole top (4 slices, feed, own)
   * - Fixed 3 mW per SRAM
     - 12.000
     - 24.000
     - 3.000
     - 75.00
   * - SRAM clock pins
     - 10.760
     - 21.520
     - 2.690
     - 67.25
   * - SRAM leakage and other pins
     - 0.521
     - 1.056
     - 0.131
     - 3.27
   * - Clock tree buffers
     - 3.941
     - 6.393
     - 3.181
     - 25.34
   * - Logic of the units
     - 5.505
     - 13.043
     - 3.239
     - 38.30
   * - Total
     - 32.727
     - 66.012
     - 12.241
     - 209.16

.. list-table:: Units (mW); the clock tree column is the leaf share below the unit, and the trunk share in parentheses
   :header-rows: 1

   * - Level
     - Unit
     - Flops
     - Power
     - Clock tree below it
   * - Slice
     - ``g_lane[0..3]`` (each)
     - 508
     - 0.975
     - 0.533 to 0.547 (0.087 to 0.096)
   * - Slice
     - ``u_score``
     - 585
     - 0.771
     - 0.599 (0.112)
   * - Slice
     - ``u_input``
     - 464
     - 0.652
     - 0.445 (0.065)
   * - Slice
     - ``u_refstore`` without its macros
     - 91
     - 0.123
     - 0.087 (0.012)
   * - Feed
     - ``u_refgen``
     - 3,217
     - 10.283
     - 3.413 (0.527)
   * - Feed
     - ``u_reader``
     - 555
     - 0.745
     - 0.636 (0.126)
   * - Feed
     - ``u_capture``
     - 476
     - 0.738
     - 0.556 (0.087)
   * - Feed
     - ``u_fifo``, ``u_axis_capture``
     - 533
     - 0.339
     - 0.224 (0.035)
   * - Feed
     - ``u_out_west``, ``u_out_east`` (``smp_*`` 262 flops, ``ref_*`` 160)
     - 422
     - 0.532
     - 0.272 and 0.167 (0.053 and 0.030)
   * - Feed
     - ``u_banks`` without its macros, ``u_requests``, ``u_reset``
     - 112
     - 0.282
     - 0.104 (0.015)
   * - Top
     - ``u_score_collect``
     - 747
     - 0.942
     - 0.836 (0.141)
   * - Top
     - ``u_result``
     - 507
     - 0.623
     - 0.537 (0.066)
   * - Top
     - ``u_sorter``
     - 423
     - 0.523
     - 0.476 (0.075)
   * - Top
     - ``u_pairing`` without the score store
     - 300
     - 0.384
     - 0.303 (0.050)
   * - Top
     - ``u_cmd_intake``, ``u_sequencer``, ``u_ring_cdc``, ``u_ring_node``, ``u_reset``
     - 623
     - 0.628
     - 0.537 (0.081)

Cells outside every unit (repair, hold and port buffers) draw 0.058 mW in
the slice, 0.123 mW in the feed and 0.138 mW at the top. The reference
generator is the largest unit by far. A flop that holds its value draws
about 1.20 uW from its clock alone (``u_sorter`` 1.20, ``u_sequencer``
1.20, ``u_refstore`` 1.19 uW per flop), so most of every other unit's power
is its clock.

Busy share over the workload run
--------------------------------

``make activity`` (``scripts/activity.sh``) builds the locked bench with
``tests/activity/activity_probe.sv``, whose ``bind`` statements place a
counter in every ``ncs_sram_256x64`` and in the units to be gated. It builds
with Verilator (``--binary --timing``) as sign-off does and runs
``+test=workload +period_ns=1``. The run ends at 306,678.3 ns with
``BENCH PASS`` and the same results as sign-off's, and counts 306,678 rising
edges of ``clk``. A macro is busy in a cycle with ``ce`` set. Each unit is
busy while the gate of the plan would have to be open.

.. list-table:: Macros, cycles with ``ce`` set (``make activity``)
   :header-rows: 1

   * - Macros
     - Cycles
     - Share
   * - ``u_slice0`` reference macros 0 to 3 (each)
     - 8,640
     - 2.82%
   * - ``u_slice1`` to ``u_slice3`` reference macros (each)
     - 8,592
     - 2.80%
   * - Sample banks 0 and 1 (each)
     - 11,804
     - 3.85%
   * - Sample banks 2 and 3 (each)
     - 11,276
     - 3.68%
   * - Sample banks 4 and 5 (each)
     - 5,902
     - 1.92%
   * - Sample banks 6 and 7 (each)
     - 5,638
     - 1.84%
   * - Score store (``u_pairing.u_store``)
     - 8,064
     - 2.63%

The 25 macros are busy in 2.80% of the cycles on average.

.. list-table:: Units (``make activity``)
   :header-rows: 1

   * - Unit
     - Busy when
     - Cycles
     - Share
   * - Slice lanes, squarer and score (each slice)
     - ``smp_valid_q``, a bit of ``last_stage``, ``u_score`` ``head_active``,
       ``square_active`` or ``sum_active``, or ``score_valid``
     - 33,645
     - 10.97%
   * - Reference generator
     - ``gen_valid``, ``state`` not ``IDLE``, or ``gen_done``
     - 96,040
     - 31.32%
   * - Bank reader
     - ``request_valid``, ``state_q`` not ``IDLE``, a valid beat in the
       SRAM or data stage or in ``smp_valid_q``, or a held-word load
     - 33,159
     - 10.81%
   * - Pairing, sorter and confirmation
     - sequencer from ``SWEEP_WAIT`` to ``CRS_PASS_WAIT``
     - 43,893
     - 14.31%
   * - The same, scores in the pipeline only
     - ``u_score_collect`` ``active`` or ``emit_active``, a valid stage of
       ``u_pairing``, ``u_sorter`` ``cmp_valid`` or ``done``
     - 33,954
     - 11.07%

The reference generator is busy longest because the workload generates the
SSS references twice (PSS identities 1 and 2, about 43,000 cycles each)
besides 24 CRS references.

Expected saving of each gate
----------------------------

An SRAM gate saves the macro's 2.690 mW of clock pin, and the 18 uW of its
clock buffer, in every cycle without ``ce``. A logic gate saves, in its idle
cycles, 1.20 uW per flop and the leaf share of the clock tree below its
flops, since those leaf buffers will sit behind the gate and the trunk above
it keeps running. The low end of each range takes 1.10 uW per flop and 80% of
the leaf share. The high end takes the idle share of everything the gated
cells and their whole clock tree share draw, as if all of their data
activity stopped as well. Every saving is at the level's own figure, so a
slice saving counts four times at the top.

.. list-table:: Gates of the plan, expected saving (mW)
   :header-rows: 1

   * - Level
     - Gate
     - Busy
     - Expected
     - Range
   * - Slice
     - each reference macro (4)
     - 2.82%
     - 4 x 2.632 = 10.53
     - 10.53
   * - Slice
     - lanes, squarer and score (2,617 flops)
     - 10.97%
     - 5.26
     - 4.54 to 7.03
   * - Feed
     - each sample bank (8)
     - 1.84% to 3.85%
     - 21.06
     - 21.06
   * - Feed
     - reference generator (3,217 flops)
     - 31.32%
     - 5.00
     - 4.31 to 9.75
   * - Feed
     - bank reader with the ``smp_*`` pin registers (817 flops)
     - 10.81%
     - 1.68
     - 1.45 to 1.93
   * - Top
     - score store
     - 2.63%
     - 2.64
     - 2.64
   * - Top
     - pairing, sorter and confirmation (1,470 flops)
     - 14.31%
     - 2.90
     - 2.49 to 3.19

The top's logic gate is taken to hold ``u_pairing``, ``u_sorter`` and
``u_score_collect``, where the CRS scores are collected. With
``u_pairing`` and ``u_sorter`` alone it saves 1.41 mW, and the top ends
1.5 mW higher.

.. list-table:: Release 1.1 against the expected figure with every gate (mW)
   :header-rows: 1

   * - Level
     - 1.1, measured
     - Expected
     - Range
   * - Slice (ECO'd)
     - 32.73
     - 16.93
     - 15.17 to 17.66
   * - Feed
     - 66.01
     - 38.28
     - 33.27 to 39.20
   * - Top's own, with the score store
     - 12.24
     - 6.71
     - 6.42 to 7.11
   * - Top (``ncs_top_eco``)
     - 209.16
     - 112.7
     - 100.4 to 117.0

The SRAM gates alone save 65.8 mW and leave 143.3 mW, and the logic gates
save a further 30.6 mW (26.4 to 43.0 mW). The expected 112.7 mW lies 22 mW
under the goal, and the low end of the saving still leaves 18 mW.

The SRAM clock part of the saving, 65.8 mW of the expected 96.4 mW, follows
the kit's model, which charges a clock edge with ``ce_in`` low as much as an
access. A real macro draws far less on an edge without an access, so this
part shows what sign-off will measure with the kit's views and not what a
macro on silicon would save.

What was not measured
---------------------

- The saving is an estimate from 1.1's reports. Only sign-off on the gated
  design gives the release's figure.
- The ICGs themselves, their enable logic and the rebuilt clock tree are not
  counted. From the kit's Liberty an ``ICGx1_ASAP7_75t_L`` clock pin draws
  about 1 uW at 1 GHz, about 0.03 mW for the 32 gates that the plan implies
  at the top's figure.
- The busy counts come from the RTL in Verilator and not from the final
  netlist that sign-off simulates. The design is cycle-exact, so the counts
  should agree, but this was not checked.
- The 1.20 uW per flop is read from units that hold their values, and not
  from the flop's Liberty tables.
- The figures rest on the kit's typical-only SRAM model and are estimates.
- The target table of ``README.md`` gives the power row as SS, but sign-off
  took every power figure at TT.

``make activity`` fails when the bench does not pass. With
``ACTIVITY_RUN="+test=workload +cases=build/no_such_cases"`` it printed
``ERROR case workload not found under build/no_such_cases``, ``BENCH FAIL
(1 errors)`` and ``activity: FAIL, the run did not pass, so its counts are
not the workload's``, and exited 1. It also stops unless it finds 25 macros
and 8 units, a branch that no run has taken yet. The grouping of ``instances.tsv`` and the netlists was
done for this record and is not a project script. ``make activity`` takes
about 70 s on two cores, nearly all of it the build.
