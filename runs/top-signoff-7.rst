Top with pin windows in the partition views: SIGNOFF PASS
=========================================================

The partitions of ``slice-rebuild-1`` and ``feed-rebuild-1`` (GDS and
sign-off runs unchanged) with their LEF views written again by
``flow/lib/abstract.tcl`` at 0.08 um pin windows, and the top built from
synthesis on them with its registers padded to 372 ps (``flow/top/config.mk``,
``NCS_REGISTER_ARRIVAL_PS``). ``NUM_CORES=6``. Flow: 6 pad buffers
(register arrival 382.1 ps at CTS), 903 buffers in 735 long nets, 1,324 hold
buffers at the tree and 58 at global route, 0 overflow, no router marker.

Why the pin windows failed
--------------------------

``top-signoff-6`` found every view window too narrow for the top's router:

::

    [ERROR DRT-0073] No access point for u_feed/ref_e_addr[0] (ncs_feed).

That pin is only the first one checked. Disconnecting it moved the error to
``ref_e_addr[1]``. On the clock-tree databases of the last windowed trial
and of ``top-signoff-6``, written as DEF, ``pin_access`` was run against
copies of the feed's LEF (the last two rows with the slices' LEF cut the
same way):

.. list-table::
   :header-rows: 1

   * - Feed LEF (edge strips of each layer)
     - pin_access
   * - All strips open (as in ``top-signoff-6``)
     - passes
   * - 0.07 um windows on M3, M4 and M5, M1 and M2 covered
     - DRT-0073
   * - The same with M1 and M2 open
     - DRT-0073
   * - 0.07 um windows on M4 and M5, other strips open
     - DRT-0073
   * - 0.07 um windows on M3 and M4, or on M3 and M5, others open
     - passes
   * - 0.07 um windows on one layer alone, others open
     - passes
   * - 0.07 um windows on M4, every other strip covered
     - DRT-0073
   * - 0.08 um windows on M4, every other strip covered
     - passes

Between two pins 0.192 um apart a 0.07 um window leaves a 28 nm piece of
obstruction. That is over the 25 nm width at which M4 and M5 count as wide
metal (the spacing table of the technology LEF), and wide metal must stand
72 nm from any other shape, so the pin itself, 70 nm away, had no legal
access on its own layer, nor through a via to the covered layer above. At
0.08 um the pieces are 8 nm wide and the pin stands 80 nm from the wide
cover, so every pin is reached along its own track.

Why flat timing missed the scan outputs
---------------------------------------

Flat timing of ``top-signoff-6`` read the partitions' registers at a mean
369.5 ps (``u_slice0``, ``u_slice1``, ``u_feed``) and 375.5 ps
(``u_slice2``, ``u_slice3``) at SS, and the top's own at 407.1 ps. The port
budgets are set at the mean register arrival. The top's own timing sees only
its own registers, so its outputs were held against 407 ps, and flat timing
against 376 ps. The scan outputs of the west slices met by +28 ps in the
top's view and missed by 12.9 ps flat. The trunk is routed on M6 and M7
(154 um of M6 and 47 um of M7 on the centre branch) but timed at CTS with the
generic clock wire, so the slice pins were estimated at 172 to 175 ps and
read 126 to 130 ps once extracted. Pad target pin plus 225 ps therefore
overshot. The top now pads to the flat figure.

Results
-------

``signoff run signoff/ncs_top.toml -j 6``:

::

    PASS  lvs          7 of 7 items passed, 882 s
    PASS  drc          3 of 3 items passed, 3092 s
            note: the deck ran on 177 of the die's 882 windows; --seed draws others
            note: 134065 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS ncs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``scripts/signoff/run_all.sh`` on the same build:

::

    flat_timing: func  slow setup worst slack      2.6 ps, 0 failing endpoints
    flat_timing: func  fast hold  worst slack      9.7 ps, 0 failing endpoints
    flat_timing: shift slow setup worst slack    705.6 ps, 0 failing endpoints
    flat_timing: shift fast hold  worst slack      9.7 ps, 0 failing endpoints
    FAIL cells: 141045 placed cells over all levels, +24.8% from 113000 (within 15.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6
     - top-signoff-7
   * - LVS shorts
     - 7
     - 0
   * - DRC markers judged (177 windows)
     - 2
     - 0
   * - Setup, SS (views)
     - +25.0 ps
     - +20.9 ps
   * - Hold, worst corner (views)
     - +6.8 ps
     - +11.5 ps
   * - Top register arrival, SS (sign-off)
     - 382.1 ps
     - 349.9 ps
   * - Flat setup, func, SS
     - -12.9 ps
     - +2.6 ps
   * - Flat hold, func, FF
     - +5.6 ps
     - +9.7 ps
   * - IR drop VSS, VDD
     - 1.45%, 0.88%
     - 1.42%, 0.88%
   * - Power
     - 209.9 mW
     - 209.9 mW

The tightest flat setup paths are now the scan inputs of ``u_slice1``
(+2.6 ps), since the earlier reference brings the input budgets in too.
Scan outputs stand at +11.9 ps.

Not checked here: the DRC deck ran on a fifth of the windows, and the
partitions were not rebuilt for this run. The cell count target stays
missed. Sign-off's own count of logic cells over the levels
(``all_levels_cells``) is 116,536, but the project counts every placed
standard cell that is not a tap or filler, clock, hold and long-net buffers
included.
