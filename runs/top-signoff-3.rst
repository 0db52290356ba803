Top on the trunk and the corrected views, partial sign-off
==========================================================

The top of ``top-cts-5`` (trunk, views with the partitions' insertion) was
taken through global and detailed routing (``top-route-2``: 0 overflow, 95
hold buffers at global route, 0 router markers, 14 minutes of detailed
routing on 7 threads) and signed off in part:

``signoff run signoff/ncs_top.toml -j 6 --only
structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``

::

    PASS  slack        36 of 36 items passed, 71 s
    PASS  clocks       16 of 16 items passed, 127 s
    FAIL  electrical   9 of 13 items passed, 70 s
            fail slew/func/SS: 5 pins over; worst u_score_collect/_3595_/C 0.3528 ns (at most 0.32), ...
    FAIL  ir           0 of 2 items passed, 212 s
            fail drop/VSS: 5.7544 % (at most 2.25), 40.3 mV at u_slice1 (60.677, 42.264)
            fail drop/VDD: 4.7544 % (at most 2.25), 33.3 mV at u_feed (203.163, 136.763)
    figures: ... power_mw=209.7 period_ns=1 setup_slack_ns=0.086402 hold_slack_ns=0.007468 ...

Structure, placement, crossings, parasitics, corners, grid, routing,
macros, exceptions, sdc, constrained and power passed; antenna is N/A (the
kit has no antenna rules). Bench, coverage, mutants, gate-level
simulation, size, equivalence, DRC, LVS, levels and record were not run
here; the clean rebuild runs them.

Against ``top-signoff-1``: setup +86.4 ps (was +43.8), hold +7.5 ps (was
+7.3 after the shift fix), and the clock slew misses at the slice clock
buffers are gone with the trunk. What is left:

- Five data pins over the 320 ps slew limit at SS, in the score collector.
  Repair works on estimated wires; the top's repair now keeps a 20% margin
  on slew and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``).
- IR drop at two to two and a half times the limit. See ``top-ir-1``.
