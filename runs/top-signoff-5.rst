Top, clean rebuild, first whole sign-off run
============================================

The top of the clean rebuild (``top-signoff-4``) taken again from the clock
tree with the 60 um net bound: 896 buffers in 723 long nets, 1,282 hold
buffers at the tree, global and detailed routing with no router marker.
Then the whole run, ``signoff run signoff/ncs_top.toml -j 10 --record``,
with the partitions' whole runs of ``slice-rebuild-1`` and
``feed-rebuild-1`` for the levels check:

::

    FAIL  slack        35 of 36 items passed, 48 s
            fail setup/func/SS: -0.007985 ns (at least 0), scan_in[3] to u_slice0/scan_in[3]; 1 of 8827 endpoints miss, by 0.007985 ns in all
    PASS  electrical   13 of 13 items passed, 48 s
    FAIL  ir           0 of 2 items passed, 522 s
            fail drop/VSS: 3.9089 % (at most 2.25), 27.4 mV at u_feed (203.124, 132.835)
            fail drop/VDD: 3.5173 % (at most 2.25), 24.6 mV at u_feed (203.316, 132.84)
    FAIL  lvs          6 of 7 items passed, 751 s
            fail shorts: 7 shorts: net101 to net121 to net2012 to net228, net1418 to net2288, smp_e_data[10] to smp_e_data[14] to smp_e_data[24] to smp_e_data[5], smp_e_data[112] to smp_e_data[15], net2452 to net2455 to net248 to net844 and 2 more
    FAIL  drc          3 of 4 items passed, 1573 s
            fail rule/M4.AUX.3: 3 of 'M4 may not bend' at (90.25, 97.13) in ncs_top, (90.04, 97.15) in ncs_top, (90.13, 97.15) in ncs_top; stock blocks have none
            note: the deck ran on 177 of the die's 882 windows; --seed draws others
            note: 134893 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ncs_top (not signed off): 24 passed; failed: ir, drc, lvs, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures: power 209.9 mW, hold +9.8 ps, setup -8.0 ps, 14,278 cells at
synthesis. Bench, coverage, mutants (survivors as listed in
``tb/README.rst``), gate-level simulation, size, equivalence, rtl,
structure, crossings, placement, macros, grid, routing, parasitics, corners,
clocks, sdc, constrained, exceptions, power, electrical, levels and goals
passed. Lock is N/A in a clone outside the project's home.

Causes and what followed
------------------------

- LVS shorts and the M4 bends: the partitions' views left a 0.2 um strip
  along every edge of every layer open, so that the top could reach the
  pins. The top's router then ran wires inside that strip, over the
  partitions' own wires: the shorts join feed pins on its east edge, and the
  bends sit in the strip along the top edge of ``u_slice1``. Views that keep
  the strips covered but for a window at each signal pin were tried next
  (``top-signoff-6``); they left one feed pin without router access, so the
  open strip stays.
- IR drop: the loss in the partitions' own M5 straps rose to 43% of the
  whole, against 33% in trial e of ``top-ir-1``, and the worst point is the
  feed's injection point. The top's analysis injects an instance's current
  at one point for each shape of its supply pins; the rebuilt feed's view
  gives each strap as one whole-length shape (26 shapes a rail), where the
  view of ``top-ir-1`` had 72 pieces. The views now give the straps in
  pieces of 5.4 um, the M6 pitch, with the same metal.
- Setup: a scan input into ``u_slice0`` missed by 8 ps, a path that the
  flow's last estimate had met; the top now repairs setup with a 20 ps
  margin.

The next run (``top-signoff-6``) rebuilds the top on the corrected views,
with the east slices moved one channel from the feed.
