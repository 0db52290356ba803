Partition routing, first attempt
================================

This run took the slice and the feed partition from their clock trees
(``partition-cts-1``) through global and detailed routing on M2 to M5.

Global route
------------

Both partitions routed globally without overflow, and the repair after
global routing found no setup path worse than a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow
     - Resources used
     - Setup repair
     - Hold buffers added
   * - Slice
     - 0
     - 19.6% (M2 30.1%, M3 28.7%)
     - no violation
     - 20
   * - Feed
     - 0
     - 23.2%
     - 1 endpoint, fixed by a Vt swap (+0.7 ps)
     - 146

Detailed route
--------------

The slice's detailed route stalled at about 800 markers, all on M4, V4 and
M5 at the pin edges of the two lower SRAMs:

::

    [INFO DRT-0199]   Number of violations = 7382.
    [INFO DRT-0199]   Number of violations = 2208.
    ...
    [INFO DRT-0199]   Number of violations = 821.
    [INFO DRT-0199]   Number of violations = 813.

    280 Short M4 (signal against the SRAM), 236 Rect Only M4,
    162 Metal Spacing M4, 60 EOL keep-out M4, 59 Cut Short V4

The feed's router stopped in its first pass, unable to reach the pins of
bank 7 (lower row, east):

::

    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[456\] in worker of routeBox ( 119700 55860 ) ( 123690 59850 ).

Cause
-----

The SRAM pins are 24 nm squares on M4, 48 nm plus a multiple of 288 nm
above the macro's origin, and the platform's M4 tracks lie at 12 nm plus a
multiple of 48 nm. A macro origin on a multiple of 48 nm puts every pin on
a track. The macro scripts put the origins on the 270 nm rows only, which
left the slice's lower SRAMs at y = 9.72 um (24 nm off the tracks) and the
feed's lower banks at y = 54.54 um (12 nm off). The SRAMs on a track-aligned
row (51.84 and 97.2 um) routed nearly clean.

Fix
---

The macro scripts now snap each SRAM's y down to the nearest row that is
also on the 48 nm M4 grid (``flow/lib/macro_grid.tcl``). The lower slice
SRAMs move to 8.64 um and the lower feed banks to 54.0 um. The top places
the feed partition on the same grid, with x on the 432 nm common multiple
of the M5 track and the site, because the feed's side pins are on M4 and
its south pins on M5. Both partitions were placed again from the floorplan
and taken through the clock tree again (``partition-route-2``). The
detailed routes of this attempt were stopped and give no figures.
