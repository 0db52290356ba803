Top level clock tree and global route
=====================================

The top was placed again on the routed partitions' views, with the feed
moved onto the M4 and M5 track grids (136.08, 62.64 um), and taken through
the clock tree and global routing. The partitions' views come from their
final databases (``partition-route-2``).

Placement
---------

::

    cells 13807, flops 2600, scan_flops 2592, slvt_pct 0.0
    wns_ps -54.2, tns_ps -116.4, failing_endpoints 4
    path -54.2 ps, 4 cells, scan_in[4] to u_slice1/scan_in[0]

The four failing paths run from the top's scan inputs straight to slice
scan inputs. They are timed in ``func`` against the 700 ps scan budget of
the slice, and their ideal clock leaves out the slices' 225 ps insertion.

Clock tree
----------

The top's own registers were padded to 285.5 ps so that every partition
pin could be hung 225 ps ahead of them:

::

    [INFO FLW-0841] Clock tree: clk mean register arrival 237.4 ps before padding, target 280 ps.
    [INFO FLW-0842] Clock tree: 2 pad buffers, clk mean register arrival 285.5 ps.
    [INFO FLW-0843] Clock tree: u_feed/clk from clk at 66.4 ps, goal 60.5 ps.
    [INFO FLW-0843] Clock tree: u_slice0/clk from clk at 192.3 ps, goal 87.8 ps.
    [INFO FLW-0843] Clock tree: u_slice2/clk from clk at 272.3 ps, goal 120.0 ps.
    [INFO FLW-0843] Clock tree: u_pairing/u_store/u_ram/clk from clknet_2_1_0_clk at 282.1 ps, goal 271.7 ps.

The feed was hung on time. The slices were not: each slice pin gets one
``BUFx12`` beside it, fed straight from the ``clk`` port over 150 to 250 um
of unbuffered wire, and each such load slowed the whole tree, so the goal
itself rose from 60 to 132 ps while the slices were hung. The slices'
registers are therefore clocked some 100 to 150 ps after the top's. The
top's timing sees this through the slices' Liberty views and repaired
against it, so it is a loss of margin on the slice ports, not a hidden
miss. A buffered trunk from the port to each slice (or hanging each slice
from a tree net near it) is the fix, and was not tried in this session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold worst (ps)
     - Hold buffers
     - Overflow
   * - Placement
     - -54.2 / -116.4
     - not run
     - 0
     - not run
   * - Clock tree, before and after repair
     - -53.5 / not read, then 0 / 0
     - -128.9, then 13.7
     - 1,881 (none on the 74 SRAM inputs)
     - not run
   * - Global route, after repair
     - -4.9 / -4.9 (``u_feed/scan_in[1]``)
     - met with 15 ps margin
     - 231 more
     - 0 (M2 15.3%, M7 0.2%)

Global routing used 0.19% of M7, all in the gaps between the reserved
bands, which are routing obstructions. Detailed routing was started from
this database (``top-route-1``).
