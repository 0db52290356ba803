Partition sign-off passes
=========================

With the mended configurations of ``slice-signoff-1`` and ``feed-signoff-1``,
each partition had a full run with ``--record`` (``build/so/slice_rec``,
``build/so/feed_rec``). Every check passed but ``record``, which failed only
because its pending row no longer covered a miss. With that row removed,
one more full run of each level gives the verdict:

::

    SIGNOFF PASS ncs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=32.768 period_ns=1 setup_slack_ns=0.046011 hold_slack_ns=0.001496 ...
    SIGNOFF PASS ncs_feed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=66.619 period_ns=1 setup_slack_ns=0.024473 hold_slack_ns=0.003159 ...

Both runs (``build/so/slice_pass``, ``build/so/feed_pass``) include the
bench, coverage, mutants, gate-level simulation, equivalence, crossings,
timing at every mode and corner, power, IR drop, DRC and LVS. Their main
figures are in ``runs/signoff.csv``.

The top's ``[[macro]]`` entries now name these reports, and
``signoff run signoff/ncs_top.toml --only levels`` accepts both partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Feed
   * - Setup slack (worst mode and corner)
     - +46.0 ps
     - +24.5 ps
   * - Hold slack (worst mode and corner)
     - +1.5 ps
     - +3.2 ps
   * - Static IR drop (limit 0.75%)
     - 0.34%
     - 0.57%
   * - Power on the workload
     - 32.8 mW
     - 66.6 mW
   * - Router, DRC markers
     - 0, 0
     - 0, 0
