Top power grid against the IR limit
===================================

``top-signoff-3`` read 5.75% of drop on VSS and 4.75% on VDD against the
top's 2.25%. The partitions draw 197.7 mW of the top's 209.7 mW (each slice
32.8 mW and the feed 66.6 mW, from their own runs), about 2.5 W/mm2 over
the die.

Where the loss is
-----------------

From sign-off's ``ir/VSS.current.csv``, the share of the resistive loss in
each layer, with each segment's resistance from the sign-off sheet
resistances and the strap widths:

::

    M8 23.8%, M5 23.4%, M9 21.9%, M7 13.1%, M6 9.9%, M6-M7 vias 3.6%, others under 2%

M8 and M9 straps were 1.6 um on a 24 um pitch for each rail, M7 one 0.544 um
pair in each 16 um gap between the reserved bands, and M6 0.288 um straps.
M5 is the partitions' own straps, fixed by their layouts.

Trials
------

Each trial rebuilt the top's grid on the routed database of
``top-route-2`` (supply wires and pins removed, the trial grid script run by
``pdngen``) and ran sign-off's own IR scripts on it, with the same power per
instance and feed points moved onto the new M9 straps. The method gave
5.76% and 4.75% with the committed grid, the figures of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid change
     - VSS drop
     - VDD drop
   * - a
     - none
     - 5.76%
     - 4.75%
   * - b
     - two M7 pairs a gap; M8 and M9 every 6 um (12 um a rail)
     - 2.97%
     - 2.15%
   * - c
     - as b, M8 and M9 every 4 um (8 um a rail)
     - 2.27%
     - 2.09%
   * - e
     - as c, M6 at 0.544 um
     - 2.13%
     - 1.71%

M6 and M7 take only the widths of their LEF58 width tables (up to 0.544 um),
so 0.544 is their widest strap. M8 and M9 stay at 1.6 um, the width that has
passed the DRC deck, and get more straps instead.

After trial e, the worst points are the feed (15.9 mV) and the south-west
slice, and the largest share of the loss is in the partitions' own M5
straps (34% in trial c).

Trial e is the committed grid (``flow/top/pdn.tcl``), with its feed points
written by ``scripts/power_sources.py``. The sum over the levels is then
about 2.1% + 0.6% (feed) within 3%. The figure on the rebuilt top is in
the clean rebuild's record.
