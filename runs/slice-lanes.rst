Slice lane count from trial synthesis
=====================================

The number of hypothesis lanes per slice (``LANES`` in ``ncs_pkg``) was chosen
from the slice's first synthesis in the project flow (``make slice-synth``,
slow corner, LVT, hierarchical, before scan insertion), run once at each lane
count that the specification allows. Three lanes were not tried, because they
give 1,792 cycles per lag against the specification's 1,344.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per lag
     - Slice cells
     - Flops
     - Cells in the lanes
   * - 4
     - 1,344
     - 20,409
     - 3,175
     - 4 x about 3,670
   * - 5
     - 1,088
     - 24,921
     - 4,067
     - 5 x about 3,670

Four lanes land 409 cells from the slice estimate of 20,000 and five lanes
4,921 above it, so ``LANES`` stays at 4. The reference store, write bus and
score port were built for both counts, and the slice passed its own unit
tests and the top-level testbench at both.

Both runs used the RTL of commit ``0f9b295``. The five-lane run used a copy of
the repository with only ``LANES`` changed. The counts come from ``synth_stat.txt`` of each run.
