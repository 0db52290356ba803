Top level placement, first full pass
====================================

This run places the top level (``ncs_top``) with the four slices and the
feed partition as macros. Their LEF abstracts and Liberty views were written
from the placed partition databases, one session for each corner, without
the clock ports' driver in the constraints.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - SLVT
     - Cell area (um2)
   * - Top's own logic, LVT only
     - 14,278
     - 2,600
     - 0%
     - 1,791

The partitions enter the top's synthesis as port lists cut from their
sources. Reading their full sources failed, because the SystemVerilog front
end elaborated the generate blocks of the black-boxed slice and gave its
cells a parameter that the Liberty view lacks:

::

    ERROR: Module `ncs_slice' referenced in module `ncs_top' in cell `u_slice3' does not have a parameter named 'j'.

Floorplan and placement
-----------------------

The outline is 410.64 x 206.4 um (1.99:1). The slices stand in the west and
east columns, R0 to the north and MX to the south, with every pin row on the
centre channel. The feed fills the north of the centre column and the top's
own logic and score store the south. The channels are 11.88 um between the
slices and 11.98 um between the columns. The M7 bands of the modem (8 um on a
24 um pitch) are routing obstructions, and the top's M7 straps lie only in
the gaps between them: a count of the placed database found 34 M7 straps and
none in a band.

::

    Scan: chain 22 on clk, 819 flops ... chain 25 on cfg_clk, 133 flops
    cells 13753, flops 2600, scan_flops 2592, slvt_pct 0.0
    wns_ps 0.0, tns_ps 0.0
    path 46.3 ps, 4 cells, u_slice1/scan_out[0] to scan_out[4]
    register_path 250.5 ps, 9 cells, u_score_collect/emit_count[1]/QN to .../group_score5[20]/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placed
   * - WNS / TNS (partitions by their views)
     - -50 ps or better
     - 0 / 0 ps
   * - SLVT share
     - 25% at most
     - 0%
   * - Scan chains of the top
     - 3 on clk and 1 on cfg_clk
     - 819 or 820 on clk, 133 on cfg_clk
   * - Channels
     - 12 um at most
     - 11.88 and 11.98 um

The broadcast from the feed to the slices has 653 ps to spare at the top:
the feed's view gives 228 ps from clock to ``smp_e_data[0]``, the top-level
wire 28 ps and the slice's view 50 ps of setup. The budgets of the
partitions (``doc/budgets.rst``) are therefore safe by a wide margin at this
stage. The tightest top path is a slice's scan output to the top's scan
port, which has 40% of the clock outside.

The early sign-off run on this database, with the partitions' views as
their Liberty, passed lock, placement, sdc, constrained and exceptions in
both modes.

A global route by hand left no overflow on M2 to M7 (5.9% used). These
figures rest on the partitions' placed views with ideal clocks, so they are
estimates until the partitions are routed. Flat timing, hold, the clock tree
and the grid's IR drop were not run. The picture is ``runs/top_place.png``.
