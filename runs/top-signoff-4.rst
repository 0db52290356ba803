Top on the new grid, first clean rebuild (stopped)
=================================================

The clean rebuild (a fresh clone, ``make`` per level with ``NUM_CORES`` 4
for the partitions and 8 for the top) built the slice and the feed to
GDS and signed them off (``slice-rebuild-1``, ``feed-rebuild-1``: SIGNOFF
PASS each), then the top with the grid of ``top-ir-1`` and the 20% slew
and capacitance repair margins. Its full sign-off,
``signoff run signoff/ncs_top.toml -j 10``, was stopped once these had
reported:

::

    FAIL  electrical   7 of 13 items passed, 48 s
            fail slew/func/SS: 2 pins over; worst u_score_collect/_3717_/C 0.3916 ns (at most 0.32), u_score_collect/_3733_/C 0.3821 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 49 s

Placement, size, structure, parasitics, equivalence, crossings, corners,
design, grid, clocks, exceptions, sdc, constrained, bench, coverage,
routing, power and macros passed. IR, mutants, gate-level simulation, rtl,
DRC, LVS, levels and record had not reported.

Cause: both pins sit at the far end of 123 um nets, each driven by a BUFx3
that placement repair left (``u_score_collect/place1254`` and ``place1255``),
along the feed's south edge. Global routing's estimate kept them under the
limit with the 20% margin; the extracted wires did not. The margin alone
is no fix, so the top now bounds every net to 60 um between buffers after
the clock tree (``NCS_MAX_WIRE_UM``, ``flow/lib/cts_post.tcl``), ahead of
timing repair. That inserted 896 buffers in 723 nets. (A bound set in
``PRE_GLOBAL_ROUTE_TCL`` never ran: ORFS erases that variable before global
routing.)
