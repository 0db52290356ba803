Top level routing to GDS
========================

The top was routed from its global-route database (``top-cts-1``) on M2 to
M7, with the modem's M7 bands held as routing obstructions, and streamed to
GDS with the partitions' GDS merged in and every row filled.

::

    [INFO DRT-0199]   Number of violations = 4257.
    [INFO DRT-0199]   Number of violations = 369.
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 26 minutes on 4 threads. The picture is
``runs/top_routed.png``.

Sign-off
--------

The session's time allowed only a partial sign-off run, started on the
final database:

::

    signoff run signoff/ncs_top.toml -j 4 --only structure,crossings,placement,macros,grid,routing,timing,levels --out build/so/top_full

Its results are in ``top-signoff-1``. The bench, coverage, mutants,
gate-level simulation, equivalence, power, IR drop, DRC and LVS of the top
were not run.
