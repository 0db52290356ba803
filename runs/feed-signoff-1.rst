Feed sign-off, first full run
=============================

``signoff run signoff/ncs_feed.toml -j 4 --out build/so/feed_full`` on the
routed feed partition of ``partition-route-2``. Every check ran. Four
failed:

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  crossings    fail unlisted/func: 404 crossings with no [[crossing]] entry: fe_rst_n (asynchronous) to
                       u_reset.u_fe_rst_core.stage1 (clk), ... u_fifo.memory[7][9] (fe_clk) to u_fifo.rd_data[9] (clk) and 6 more.
    FAIL  slack        fail hold/shift/FF: -0.01806 ns (at least 0), u_fifo/memory[5][3]$_DFFE_PP_/QN to
                       u_fifo/rd_data[3]$_DFFE_PP_/D; 44 of 11198 endpoints miss, by 0.3686 ns in all
    ERROR record       error run: runs/signoff.csv has no row for ncs_feed: run once with --record, and commit it
    SIGNOFF FAIL ncs_feed (not signed off): 24 passed; failed: structure, crossings, slack, record

Causes and fixes
----------------

``test_mode`` is unread in the feed, as in the slice, and is now listed
under ``[[allow]]``.

The crossings were unlisted because the configuration had no
``[[crossing]]`` entry yet. Four are now listed from the drafts: the FIFO's
Gray pointers (with the top bit of each binary pointer, which synthesis
merged with it) as synchronisers, the FIFO words as qualified by the write
pointer, ``fe_rst_n`` into its two reset synchronisers, and the registered
core reset and the front end's hold acknowledge as resets.

The hold misses in ``shift`` are all FIFO words into the read register, a
crossing from ``fe_clk`` (122.5 ps mean arrival at SS) to ``clk``
(217.3 ps). The functional constraints bound that crossing by
``set_max_delay`` and remove its hold check, but the shift constraints did
not, and the flow repairs hold only in ``func``. The shift constraints now
carry the same exception, because the read register takes a word only
through its functional input, which scan enable deselects.

A partial run (``--only structure,crossings,slack``, ``build/so/feed_fix``)
checks these three fixes. ``record`` needs a full run with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Setup slack, func at SS
     - 0
     - +24.5 ps
   * - Hold slack, func at FF
     - 0
     - +10.1 ps
   * - Hold slack, shift at FF
     - 0
     - -18.1 ps (FIFO words, see above)
   * - Clock latency at SS, clk and fe_clk
     - target 225 ps for clk
     - 217.3 ps, 122.5 ps
   * - Clock skew, port skew, clock slew
     - ports within 30 ps, slew 60 ps
     - 26.8 ps, 9.7 ps, 22.6 ps
   * - Router markers, DRC markers judged
     - 0
     - 0, 0 (12,889 in rules that stock blocks also break)
   * - IR drop
     - 0.75%
     - 0.57% (4.0 mV)
   * - Power at the workload
     -
     - 66.6 mW, of which 46.6 mW SRAM (estimate)
   * - Mutants caught
     - 85%, control 70%
     - 96.7%, control 100%

The slice (222.2 ps) and the feed (217.3 ps) meet the shared insertion
target within 8 ps after routing. The DRC deck ran on 42 of the die's 210
windows. SRAM paths and power rest on the typical-only SRAM view and are
estimates.

Partial run on the fixes
------------------------

``signoff run signoff/ncs_feed.toml -j 4 --only structure,crossings,slack
--out build/so/feed_fix`` (recorded as ``feed-signoff-2``):

::

    PASS  structure    7 of 7 items passed, 24 s
    PASS  crossings    6 of 6 items passed, 83 s
    PASS  slack        36 of 36 items passed, 127 s
    figures: period_ns=1 setup_slack_ns=0.024473 hold_slack_ns=0.003159

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unlisted crossings
     - 404
     - 0
   * - Worst hold slack (shift at FF)
     - -18.1 ps, 44 endpoints
     - +3.2 ps
