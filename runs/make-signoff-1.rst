make signoff in one piece
=========================

``make signoff NUM_CORES=8`` in a fresh clone of commit ``089fc3e``, with
an empty build folder. The target cleaned every level, built the slice, the
feed and the top to GDS with their views, ran ``signoff run`` on each level
and then ``scripts/signoff/run_all.sh``. It took 3 h 10 min:

::

    real	189m46.670s
    make signoff exit 2

The partitions came out equal to ``slice-rebuild-1`` and ``feed-rebuild-1``
(same figures, same LEF views), and the top equal to ``top-signoff-7`` (same
pad buffers, repair and slack), so the flow repeats exactly at a pinned
thread count.

Sign-off
--------

::

    SIGNOFF PASS ncs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ncs_feed: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    FAIL  lvs          7 of 8 items passed, 850 s
            fail pending/shorts: nothing fails under the pending row ncs_top:lvs:shorts: remove the row
    FAIL  drc          3 of 5 items passed, 2042 s
            fail pending/rule/M2.S.6: nothing fails under the pending row ncs_top:drc:rule/M2.S.6: remove the row
            fail pending/rule/M4.AUX.3: nothing fails under the pending row ncs_top:drc:rule/M4.AUX.3: remove the row
    SIGNOFF FAIL ncs_top (not signed off): 27 passed; failed: drc, lvs; not applicable: lock, frozen, antenna, rebuilt, faults

Every item of the top's layout passed. The only failures were the three
rows that ``signoff/pending`` still held at that commit for the edge-strip
shorts of ``top-signoff-6``, which sign-off requires to be removed once
nothing fails under them. The rows were removed (commit ``bd0c096``), and
``signoff run signoff/ncs_top.toml -j 7`` ran again in the same clone on the
same build, into ``build/so/top_pass``:

::

    SIGNOFF PASS ncs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Lock is not applicable in a clone outside the project's home. The
project's own ``signoff lock`` passes in CI.

Own checks
----------

::

    === four_state: passed in 12 s
    === scan_shift: passed in 560 s
    FAIL cells: 141045 placed cells over all levels, +24.8% from 113000 (within 15.0%)
    === targets: FAILED (exit 1) in 8 s
    flat_timing: func  slow setup worst slack      2.6 ps, 0 failing endpoints
    flat_timing: func  fast hold  worst slack      9.7 ps, 0 failing endpoints
    flat_timing: shift slow setup worst slack    705.6 ps, 0 failing endpoints
    flat_timing: shift fast hold  worst slack      9.7 ps, 0 failing endpoints
    8 passed, 1 failed

Every self-test caught its planted fault. Every other target passes: SLVT
at most 1.1%, utilization 52.9% (slice) and 52.4% (feed), channels 11.664 to
11.880 um, outline 1.99:1, every pin on its edge, no M7 shape in a band, 25
SRAMs, a sample path of 5 cycles in every slice, and 1.99% of IR drop summed
over the top and the feed.

Flat timing of this build put the partitions' registers at a mean 366.0 to
371.3 ps after the clk port at SS and the top's at 373.3 ps, so the pad
target of 372 ps holds.

The cell count
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Final
     - Hold buffers
     - Of those, driving a scan input
   * - Slice (each of 4)
     - 20,405
     - 22,608
     - 1,876
     - 1,240
   * - Feed
     - 28,512
     - 34,032
     - 4,343
     - 3,558
   * - Top
     - 14,278
     - 16,581
     - 1,274
     - 1,046
   * - All levels
     - 124,410
     - 141,045
     - 13,121
     - 9,564

The estimate of 113,000 within 15% allows 129,950. Hold buffers are the
largest part of the growth, and most of them sit on scan links. In a slice,
1,236 scan links carry hold buffers, and 856 of those join flops on
different clock leaves: the chains are stitched by placement before the
tree is built, so a link often spans two leaves with their skew. The rest
lie on one leaf and fall under the flow's 15 ps hold margin. Stitching or
reordering the chains along the built tree is the next step. Sign-off's
own count of logic cells over the levels (``all_levels_cells``) is 116,536.
