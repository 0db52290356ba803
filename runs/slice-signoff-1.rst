Slice sign-off, first full run
==============================

``signoff run signoff/ncs_slice.toml -j 4 --out build/so/slice_full`` on
the routed slice of ``partition-route-2``. Every check ran. Two failed:

::

    FAIL  structure    5 of 6 items passed, 26 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ncs_slice: run once with --record, and commit it
    SIGNOFF FAIL ncs_slice (not signed off): 26 passed; failed: structure, record

The slice has no clock gate and nothing else that test mode changes, so its
``test_mode`` port is unread. The port stays for a uniform test interface,
and the configuration now lists it under ``[[allow]]`` with that reason.
The ``record`` check needs a row in ``runs/signoff.csv``, which only a full
run with ``--record`` writes. Neither change has been run yet, so both stay
in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Setup slack, func at SS
     - 0
     - +46.0 ps
   * - Hold slack, worst (shift at FF)
     - 0
     - +1.5 ps
   * - Hold slack, func at FF
     - 0
     - +11.8 ps
   * - Clock latency at SS (mean register arrival)
     - target 225 ps
     - 222.2 ps
   * - Clock skew, port skew
     - ports within 30 ps of the mean
     - 17.4 ps, 8.6 ps
   * - Clock slew
     - 60 ps
     - 15.8 ps
   * - Router markers, DRC markers judged
     - 0
     - 0, 0 (9,967 in rules that stock blocks also break)
   * - IR drop
     - 0.75%
     - 0.34% (2.4 mV)
   * - Power at the workload
     -
     - 32.8 mW, of which 23.3 mW SRAM (3 mW each, estimate)
   * - Cycles per lag
     - 1,344
     - 1,344
   * - Mutants caught
     - 85%, control 70%
     - 96.7%, control 95%

The hold figure in shift mode is the tightest: scan paths were repaired to
15 ps on estimated wires and lost most of it to extraction. SRAM paths rest
on the typical-only SRAM view and are estimates. The DRC deck ran on 36 of
the die's 130 windows.
