Partition routing to GDS
========================

This run takes the slice and the feed partition to GDS after the two fixes
of ``partition-route-1``: the SRAMs on the M4 track grid, and the M5
supply straps kept off the M5 signal pins of the south edge.

Strap ends at the south pins
----------------------------

With the SRAMs on track, the slice's router came down to 32 markers by its
sixth pass and stayed there, now spending three minutes a pass in its
stubborn-tile iterations. Every marker sat between an M5 signal pin on the
south edge and the end of an M5 supply strap:

::

    [INFO DRT-0199]   Number of violations = 32.
    Viol/Layer          M5
    Metal Spacing       20
    Short                4
    eolKeepOut           8

    Short net:smp_data[89] net:VSS 56.3030 0.1680 56.3050 0.2750 M5
    Metal Spacing net:ref_data[3] net:VSS 67.0560 0.1310 67.0800 0.1680 M5

The partition grid carried its M5 straps on to the die edge
(``-extend_to_boundary``), through the band where the pins are. The flow
now ends them at the core edge (``flow/lib/pdn_partition.tcl``). Both routes
were stopped. To save the placement and the clock tree of this run, the
straps and the supply pins of the saved global-route databases were cut
back to the core by a one-off odb edit (44 strap shapes in the slice, 50 in
the feed), and detailed routing was run again from there. A clean build
gets the same straps from the grid script directly.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Feed
   * - Clock tree: mean arrival before and after padding (ps)
     - 175.0 and 223.3 (2 buffers)
     - 224.4 (no padding)
   * - Hold buffers at the tree, on SRAM inputs
     - 1,867, none
     - 4,391, none
   * - Global route overflow, resources used
     - 0, 19.7%
     - 0, 22.9%
   * - Setup after the global-route repair
     - no violation
     - +4.5 ps
   * - Detailed route markers by pass
     - 5,306, 500, 215, 4, 0
     - 9,185, 948, 610, 27, 0
   * - Detailed route time (4 threads)
     - 17 min
     - 33 min

The figures after routing come from the sign-off runs
(``slice-signoff-1``, ``feed-signoff-1``). The GDS of each partition has
every row filled, and its views for the top were written from the final
database with extracted parasitics, one session a corner, from the
constraints without port drivers (``make slice-views``, ``make feed-views``).
The layout pictures are ``runs/slice_routed.png`` and
``runs/feed_routed.png``.
