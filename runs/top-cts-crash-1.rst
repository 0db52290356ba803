top-cts-crash-1: signal 11 in the top's long-wire repair
========================================================

The top's clock tree stage stopped with signal 11 in 6 of 15 runs of
``top-repeat-2``. Every crash came in the first pass of ``repair_design``
in ``cts_post.tcl`` (``NCS_MAX_WIRE_UM``), under
``sta::dbNetwork::findFlatDbNet``, and the same inputs could pass on the
next run:

::

    2# sta::dbNetwork::net(sta::Term const*) const in /usr/local/bin/openroad.bin
    3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const in /usr/local/bin/openroad.bin
    4# rsz::RepairDesign::repairDriver(sta::Vertex*, bool, bool, bool, int, bool, sta::Scene*, int&, int&, int&, int&, int&) in /usr/local/bin/openroad.bin

Cause
-----

``repair_design`` walks the resizer's list of driver vertices. The resizer
builds that list once and builds it again only after edits of its own
(inserted or removed buffers). In the top's stage it is built inside
``clock_tree_synthesis``, when the tree's clock nets are repaired, and
nothing that ``cts_post.tcl`` does afterwards renews it. ``scan_reorder``
then destroyed the 52 buffers that the old scan links leave without a load,
with ``odb::dbInst_destroy``. The timing graph dropped their vertices, but
the list still held them, and ``repair_design`` read the pin of each freed
vertex. Whether that crashed depended on what the freed memory held by
then, which is why the same inputs could pass.

A run of the unchanged flow under gdb, with breakpoints on the graph's
vertex deletion, on the list's rebuild and on the entry of
``repair_design`` (the tool itself unchanged), showed the list built once,
in ``rsz::Resizer::repairClkNets`` called from ``cts::TritonCTS``. At the
entry of ``repair_design`` it was still marked valid and held 14,974
drivers, 52 of them deleted vertices. The first progress line of the
repair counts that list:

::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |     14974

Fix
---

``scan_reorder`` (``flow/lib/scan.tcl``) now removes those buffers with
``remove_buffers``, which marks the resizer's list out of date, so
``repair_design`` builds it again from the graph. The wires are estimated
just before, because the resizer otherwise stops with EST-0104 on the nets
that the new scan links left without parasitics. The script stops with
FLW-0808 unless every name matches a cell, since ``remove_buffers`` strips
every buffer in the design when it is given none, and with FLW-0809 if a
buffer is still there afterwards. The buffers go in seven passes, and the
resizer counts them as it goes:

::

    [INFO RSZ-0026] Removed 15 buffers.
    ...
    [INFO RSZ-0026] Removed 52 buffers.
    [INFO FLW-0807] Scan: 52 buffers removed from the old links.

The rebuilt list holds 14,934 drivers, which is the 14,974 without the 52
deleted vertices and with the 12 clock buffers that ``cts_post.tcl`` adds
(3 trunk, 1 pin, 2 delay, 5 pad and 1 macro buffer). The repair leaves
clock nets alone, and it inserted the same buffers as before. The slice and
the feed remove no buffer at this step (0 in both logs), so their stage
runs as before.

Each check was seen to fail once on an altered copy of the script. With
the names changed it stopped with ``[ERROR FLW-0808] Scan: 15 buffers to
remove, but 0 cells found.``, and with one buffer held back from
``remove_buffers`` it stopped with ``[ERROR FLW-0809] Scan: buffer
wire1553 was not removed.``

Results
-------

The clones of ``top-repeat-2`` (paths of 25 and 37 characters, release
1.1's placement ``cf95e7e77c``) ran ``make NUM_CORES=1 top-cts`` with the
change, mostly two runs side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged flow
     - With the change
   * - Runs of the stage
     - 17 (15 in ``top-repeat-2``, 2 under gdb)
     - 15 (8 and 7 in the two clones)
   * - Runs stopped by signal 11
     - 6
     - 0
   * - Drivers in the first repair pass
     - 14,974 (52 of them deleted)
     - 14,934
   * - Repair of long nets (buffers, nets repaired)
     - 847, 680
     - 847, 680
   * - Setup repair (buffers, worst slack)
     - 216, 11.118 ps
     - 216, 11.118 ps
   * - Stage log (``wns max``, ``worst slack min``)
     - 0.00, 11.12
     - 0.00, 11.12
   * - Hold buffers (FLW-0844)
     - 144
     - 144
   * - ``4_1_cts.def``
     - ``67da74ff83``
     - ``cb455d733e`` in every run
   * - ``4_1_cts.odb`` after ordering
     - ``51dfd98df8``
     - ``83b50cb449`` in every run
   * - ``5_1_grt.odb``, both clones
     - ``2b3f975f61``
     - ``4aa7a4e140``

The design is unchanged, but some names are not. Read without names, with
every cell keyed by its master and place and every net by its connections,
the new DEF equals the unchanged flow's in all 18,900 cells, 15,785 nets,
both supply nets, the pins and the blockages. The rebuilt list visits
drivers of one level in another order, so 73 of the repair's buffers
(``wire1750`` to ``wire1822`` and ``load_slew*``) and their nets carry
other numbers. For example, the buffer at (95.796, 99.63) was ``wire1815``
and is now ``wire1822``. Eleven flop outputs on the scan path take the name
of the removed buffer's output net (``u_score_collect/_0080_`` is now
``net1534``), because the resizer keeps the shallower of two merged
names. In all, 84 nets are named differently. ``4_cts.sdc`` is identical.
The stage log is the same line for line apart from the RSZ-0026 lines, the
count of drivers above and the run times.

A timing report on the new database in a fresh session (both corners,
``4_cts.sdc``, the trunk layers' clock wires) is identical to the one on
the unchanged database, apart from the buffer's name on the worst setup
path: worst setup slack +143.26 ps, worst hold slack +10.98 ps, with the
same clock latency and design rule checks.

Global routing (``make NUM_CORES=1 top-grt``) gave the same database in
both clones. It reports 164,851 um of wire (164,849 before), no overflow
and a worst hold slack of 11.001 ps as before, with no slew repair buffer
(one before) and 46 hold buffers (47 before).

What failed and what was not checked
------------------------------------

- The first version of the change called ``remove_buffers`` without the
  estimate and stopped with ``[ERROR EST-0104] inconsistent parasitics
  state``.
- No retry of the stage on signal 11 was needed, and none was added.
- Detailed routing, the final stage and sign-off were not run with the
  change, so the top's routed figures can differ slightly from those of
  ``top-repeat-2``.
- The slice and the feed were not run again.
