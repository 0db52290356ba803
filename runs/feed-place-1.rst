Feed partition placement, first full pass
=========================================

This run takes the feed partition (``ncs_feed``) from synthesis through
detailed placement with scan flops, on the outline sized from its own
synthesis. It supplies the views that the top places against.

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
     - 42,206
     - 7,039
     - 19.1%
     - 5,506
   * - RTL of this run, LVT only
     - 28,512
     - 5,327
     - 0%
     - 3,775

In the first netlist the three IFFT twiddle multipliers took 18,400 cells,
twice the architecture's estimate for the whole partition. The reference
generator was rewritten with a twiddle table before this run. That table
(128 x 42 bits) is a constant array, and synthesis stopped on it until
``SYNTH_MEMORY_MAX_BITS`` was raised to 8,192 for the feed:

::

    Largest single memory instance: 5376 bits (module ncs_refgen_ifft_rom ... u_twiddle128.u_rom)
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The partition still has 28,500 cells against the 20,000 of the estimate, so
its outline is 138.24 x 140.4 um rather than about 146 x 108 um. The eight
banks stand in two rows of four along the north edge, the two western
columns mirrored, with 17.3 um channels on the pin sides and 34.6 um between
the middle columns.

Placement
---------

::

    Scan: 5315 flops swapped for SDFH, 12 synchroniser first stages kept.
    Scan: chain 4 on clk, 969 flops ... chain 5 on fe_clk, 460 flops
    cells 28332, flops 5315, scan_flops 5303, slvt_pct 0.0
    utilization_pct 52.4
    wns_ps 0.0, tns_ps 0.0
    path 28.1 ps, 3 cells, u_out_east/smp_data[0]/QN to smp_e_data[0]
    register_path 44.0 ps, 21 cells, u_refgen/u_ifft/u_twiddle32/sum[3]/QN to .../re_low[20]/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placed
   * - Utilization
     - 52%
     - 52.4%
   * - WNS / TNS
     - -50 ps or better
     - 0 / 0 ps
   * - SLVT share
     - 25% at most
     - 0%
   * - Scan chains
     - 5 on clk and 1 on fe_clk, about 1,000 flops at most
     - 968 or 969 on clk, 460 on fe_clk

The tightest paths are the broadcast outputs, which must reach their pins
within 220 ps of the clock (28 ps to spare), and the twiddle multiplier in
``u_twiddle32``, 21 cells deep with 44 ps to spare. Neither needed SLVT.

A global route of the placed database, run by hand to read congestion, left
no overflow on M2 to M5 (21.9% of the resources used). The placer's own
estimate ended at ``Routability final weighted congestion: 1.1660``.

The early sign-off run (``signoff run --early``) on this database passed lock,
placement, sdc, constrained and exceptions in both modes, once the
configuration listed the partition port limits of ``doc/budgets.rst``.

Not checked yet: hold, the clock tree and detailed routing. The picture is
``runs/feed_place.png``.
