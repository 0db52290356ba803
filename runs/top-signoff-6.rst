Top on the final views: whole sign-off run
==========================================

The partitions of ``slice-rebuild-1`` and ``feed-rebuild-1`` (their GDS and
sign-off runs unchanged) with views written again: supply pins in pieces of
5.4 um, and the 0.2 um edge strip of the obstructions left open. The top
was built from synthesis on them with the east slices moved one channel
from the feed (285.984 um; 11.664 um from the feed and 11.88 um on the west
side), setup repair at a 20 ps margin, and the 60 um net bound of
``top-signoff-5``. Flow: 7 pad buffers (register arrival 405.6 ps), 904
buffers in 735 long nets, 1,311 hold buffers at the tree and 8 more at
global route, 0 overflow (6.4% of the routing resources used), no router
marker.

``signoff run signoff/ncs_top.toml -j 12 --record``:

::

    PASS  slack        36 of 36 items passed, 49 s
    PASS  ir           2 of 2 items passed, 464 s
    FAIL  lvs          6 of 7 items passed, 767 s
            fail shorts: 7 shorts: net101 to net121 to net1972 to net96, smp_e_data[15] to smp_e_data[85], smp_e_data[22] to smp_e_data[99], smp_w_data[109] to smp_w_data[110] to smp_w_data[112] to smp_w_data[5], net244 to score_data[11] to score_data[15] to score_data[19] and 2 more
    FAIL  drc          3 of 5 items passed, 1427 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (274.24, 97.10) in ncs_top; stock blocks have none
            fail rule/M4.AUX.3: 1 of 'M4 may not bend' at (90.25, 97.13) in ncs_top; stock blocks have none
            note: the deck ran on 177 of the die's 882 windows; --seed draws others
            note: 135091 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_lag=1344 synth_cells=14278 die_area_um2=84756 core_area_um2=82056 cell_area_um2=2276.1 wire_length_um=1.4277e+05 power_mw=209.91 period_ns=1 setup_slack_ns=0.024997 hold_slack_ns=0.00681 ...
    SIGNOFF FAIL ncs_top (not signed off): 26 passed; failed: drc, lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record

The IR drop is 1.45% on VSS and 0.88% on VDD (``ir/VSS.log``,
``ir/VDD.log``), against 3.91% and 3.52% in ``top-signoff-5``: the pieces
of the supply pins spread each partition's current over its straps.

Every other check passed: bench, coverage, mutants, gate-level simulation,
size, equivalence, rtl, structure, crossings, placement, macros, grid,
routing, parasitics, corners, clocks, sdc, constrained, exceptions,
electrical, power, levels and goals. Lock is N/A in a clone outside the
project's home; the project's own ``signoff lock`` passes in CI.

Open: the edge strips
---------------------

All the remaining misses lie on the edges of partitions: the shorts join
pins of the feed's east and west edges and of a slice's score outputs, and
the two DRC markers sit on the feed's east edge (274.24, 97.10) and on the
top edge of ``u_slice1`` (90.25, 97.13). The views leave a 0.2 um strip
along every edge open so that the top reaches the pins, and the top's
router runs wires in that strip over the partitions' own wires, which its
abstract does not show.

Views that cover the strips but for a window at each signal pin were
tried three times on this build (``flow/lib/abstract.tcl`` at commits
"Partition views: obstructions open only in front of signal pins", "pin
windows 0.07 um either side" and "each pin window opens on the layers above
and below too"). Each time global routing stopped at pin access:

::

    [ERROR DRT-0073] No access point for u_feed/ref_e_addr[0] (ncs_feed).

for that one pin of 2,000, with windows of 0.05 and 0.07 um and with
windows on the neighbouring layers. Its cause was not found, so the open
strip stays and the misses are listed in ``signoff/pending``. Next:
find why that one pin has no access point, or keep the strip open but make
the partitions draw no wire of their own within it.
