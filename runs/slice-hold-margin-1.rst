Slice hold buffers at an 8 ps hold margin
=========================================

The final cell count misses its estimate by 24.8% (``make-signoff-1``),
and 13,121 of the 141,045 cells are hold buffers. This trial asks how many
of a slice's hold buffers come from the flow's 15 ps hold margin
(``HOLD_SLACK_MARGIN`` in ``flow/lib/asap7.mk``). The placed slice of
``make-signoff-1`` was taken through the tree and global route again with
the margin at 8 ps, the extra hold that flat timing has been seen to need
inside a block:

::

    make slice-cts slice-grt NUM_CORES=6 HOLD_SLACK_MARGIN=8

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Endpoints under the margin after the tree
     - Hold buffers at global route
     - Of those, driving a scan input
   * - 15 ps (``make-signoff-1``)
     - 1,444
     - 1,876
     - 1,240
   * - 8 ps (this trial)
     - 386
     - 687
     - 189

Over a thousand endpoints of the slice, most of them scan inputs, sit
between 8 and 15 ps of hold slack before repair. At 8 ps the slice has 1,189
fewer cells. If the feed and the top follow in proportion, the design would
come to about 132,700 cells, still over the 129,950 that the estimate
allows, so the margin alone does not close the target. The trial stopped at
global route, with 0 overflow and hold at +8.0 ps by the flow's estimate.
Routed hold at this margin, and the flat hold margin that the top needs
from the partitions, were not checked. The committed flow keeps 15 ps.
