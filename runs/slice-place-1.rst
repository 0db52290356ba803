Slice placement, first full pass
================================

This run takes the correlator slice (``ncs_slice``, ``LANES`` = 4) from
synthesis through detailed placement on its designed floorplan, with scan
flops, both corners loaded for repair, and the functional constraints
(``constraints/ncs_slice_func.sdc``). It is the first level placed, so the
feed partition and the top can take its abstract from here.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - SLVT
     - Cell area (um2)
   * - First synthesis, LVT and SLVT allowed
     - 23,092
     - 3,074
     - 23.8%
     - 3,017
   * - Same RTL, LVT only
     - 23,137
     - 3,074
     - 0%
     - 3,012
   * - RTL of this run, LVT only
     - 20,405
     - 3,176
     - 0%
     - 2,827

With SLVT allowed, ABC took it for a quarter of the cells although the
netlist had 95 ps of slack before placement, which left no room under the
specification's 25% for later repair. Synthesis now maps to LVT alone and
repair brings SLVT in where a path needs it. The outline (122.04 x 95.04 um)
was sized from the first synthesis for 54% with scan flops and the four
SRAMs.

Placement
---------

The four reference SRAMs stand in two stacks against the west and east core
edges, mirrored on the west so that every pin edge faces the lanes. All 248
signal pins sit on M5 in the middle of the south edge. Scan flops were
swapped in on the synthesised database and stitched into four chains after
global placement.

::

    Scan: chain 0 on clk, 793 flops, from g_lane[0]...sum_i_q[10] to u_input/...single[0]
    cells 20133, flops 3175, scan_flops 3175, slvt_pct 0.0
    utilization_pct 52.9
    wns_ps 0.0, tns_ps 0.0, failing_endpoints 0
    path 68.3 ps, 2 cells, u_input/...single[3]/QN to scan_out[1]
    register_path 115.1 ps, 17 cells, g_lane[0]...i_by_ri_q[1]/QN to g_lane[0]...sum_i_q[12]/D

Timing is taken at the slow corner with ideal clocks, 30 ps of setup
uncertainty and 5% derates. The worst register path is the lane's beat sum
into its accumulator, 17 cells deep, with 115 ps to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placed
   * - Utilization
     - 54%
     - 52.9%
   * - WNS / TNS
     - -50 ps or better
     - 0 / 0 ps
   * - SLVT share
     - 25% at most
     - 0%
   * - Scan chains
     - 4, at most about 1,000 flops
     - 4 of 793 or 794

Faults found on the way
-----------------------

The floorplan stage's timing repair ran 1,200 iterations without a move,
because the new scan enable net reached all 3,253 flops unbuffered
(``WNS -4596.155``). The flow now drops the synthesis buffers there instead
(``REMOVE_ABC_BUFFERS``) and leaves the enable tree to repair after global
placement.

The placement CI check then found 1,908 supply pins of new cells on no net.
The flow connected them only for its final report, so the hooks after
global and detailed placement now run ``global_connect``.

The early sign-off run (``signoff run --early``) on this database passed lock,
placement, sdc, constrained and exceptions in both modes, once the
configuration listed the partition port limits of ``doc/budgets.rst``.

A global route of the placed database, run by hand to read congestion, left
no overflow on M2 to M5 (18.4% of the resources used), although the placer
ended at ``Routability final weighted congestion: 1.1113``.

Not checked yet: hold, the clock tree and detailed routing. The picture
is ``runs/slice_place.png``.
