# Uddevalla-NCS

Uddevalla-NCS is the LTE neighbour-cell detector of a handset modem. A PSS search elsewhere in
the modem hands it candidates (carrier, PSS position and PSS identity). For each candidate it
captures two windows of antenna samples around the SSS occurrences of subframes 0 and 5,
correlates them with all 336 SSS sequences over a window of half-sample lags, pairs the two
occurrences' scores per cell-ID group to find the frame timing, ranks the best eight groups,
confirms them on CRS and reports the eight cells on its result port. It is built in ASAP7 with a
1.0 GHz core clock: a top level `ncs_top` with one feed partition `ncs_feed` (sample capture,
banks and reference generation) and four instances of the correlator slice `ncs_slice`, 25
`fakeram_256x64` SRAMs in all.

![Routed top level](runs/top_routed.png)

## Status

The design is not signed off. Every level is routed to GDS with no router marker. The slice and
the feed partition each give SIGNOFF PASS (`runs/partition-signoff-pass.rst`). The top has had
partial runs only: it meets setup and hold in both modes, and its open items are the slice clock
branches (`signoff/pending`), the checks not yet run there, and flat timing on the routed levels. The RTL is frozen at commit `870aaa7` (`runs/rtl-freeze.rst`). The table gives each target
beside its measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per lag | at most 1,344 | 1,344 | bench run `workload` |
| Bench | every run passes | 10 of 10 runs pass, about 30 s together | `signoff run ... --only bench` at each level |
| Coverage (lines, branches) | at least 90% each | top 99.2%, 98.3%; slice 100%, 100% | `--only coverage`; `slice-signoff-1` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 28, 17; slice 29, 19; survivors in `tb/README.rst` | `--only mutants`; `slice-signoff-1` |
| Slice cells (first synthesis) | about 20,000 | 20,409 at `LANES` = 4 (24,921 at 5) | `runs/slice-lanes.rst` |
| Feed cells (first synthesis) | about 20,000, limit 40,000 | 28,512 | `runs/feed-place-1.rst` |
| Top's own cells (first synthesis) | about 13,000, limit 26,000 | 14,278 | `runs/top-place-1.rst` |
| Placed cells, all levels | about 113,000 | 122,617 (4 x 20,133 + 28,332 + 13,753) | place runs; `scripts/signoff/targets.tcl` |
| SRAMs | 25 | 25 (4 x 4 + 8 + 1) | `scripts/signoff/targets.tcl` |
| Slice utilization | 54% | 52.9% placed (122.04 x 95.04 um) | `runs/slice-place-1.rst` |
| Feed utilization | 52% | 52.4% placed (138.24 x 140.4 um) | `runs/feed-place-1.rst` |
| Top outline | 2:1 | 410.64 x 206.4 um (1.99:1) | `runs/top-place-1.rst` |
| Channels between partitions | at most 12 um | 11.88 um to 12.00 um | `scripts/signoff/targets.tcl` |
| Sample path, bank read to lane inputs | at most 6 cycles, equal in all slices | 5 cycles in all four slices | `scripts/signoff/targets.tcl` (register trace) |
| Setup slack at SS, func, routed | not negative | slice +46.0 ps, feed +24.5 ps, top +43.8 ps | `slice-signoff-1`, `feed-signoff-1`, `top-signoff-1` |
| Hold slack, worst mode and corner | not negative | slice +1.5 ps, feed +3.2 ps, top +7.3 ps | `partition-signoff-pass`, `top-signoff-1` (re-run) |
| Flat timing across the levels | no negative slack | not run on the routed levels | |
| SLVT share | at most 25% of cells | slice 0%, feed 0%, top 3 of 13,753 cells | `scripts/signoff/targets.tcl` |
| Static IR drop | 0.75% in a partition, 2.25% at the top | slice 0.34%, feed 0.57%, top not run | `slice-signoff-1`, `feed-signoff-1` |
| Reserved M7 bands | no top-level shape in a band | none of 1,632 M7 shapes in a band | `scripts/signoff/targets.tcl` |
| DRC, LVS | clean | slice and feed clean; top not run | `partition-signoff-pass` |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, feed PASS, top not run in full | `partition-signoff-pass` |
| Clock-tree slew at the top | within Liberty's limit | two slice clock buffers at 344 ps against 320 ps (open) | `top-signoff-1` |

The `runs/*.rst` records give the tool's own lines for each figure, and `runs/runs.csv` the
table of runs. `scripts/signoff/run_all.sh` runs the project's own checks (four-state
simulation, scan shift through every chain, the targets above and flat timing).

## Using the repository

| What | Where |
|---|---|
| Specification, interface, algorithm, review table, integration notes, port budgets | `doc/` |
| RTL (one module per file) | `rtl/pkg`, `rtl/common` (SRAM, synchroniser and clock gate wrappers), `rtl/slice`, `rtl/feed`, `rtl/top`; `rtl/model/fakeram_256x64.v` is the SRAM's simulation model |
| Reference model and case generator | `model/` (`python3 model/gen_cases.py` writes `tests/cases/`) |
| Testbench | `tb/ncs_tb.sv`, runs listed in `tb/README.rst` |
| Constraints by level and mode | `constraints/` |
| Flow (ORFS underneath) | `Makefile`, `flow/lib` (shared Tcl), `flow/slice`, `flow/feed`, `flow/top` |
| Sign-off configuration and open items | `signoff/`, `designs/` |
| Run records and pictures | `runs/` |

The test command is `make test`. It runs the model's unit tests, the sign-off command's lock,
design and bench checks at every level, the slice through global placement with the flow's
constraint and supply checks, the early constraint checks at every level and the floorplan
and scan target checks. CI calls it through `.ci/run`.

Flow targets per level (`slice`, `feed`, `top`): `LEVEL-synth`, `LEVEL-floorplan`,
`LEVEL-place`, `LEVEL-report`, `LEVEL-image`. Builds go to `build/`. Set `NUM_CORES` to pin the
thread count.

## Tools

The project needs the installed tools of this machine: Verilator, Yosys with its slang front
end, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3 with numpy,
and the sign-off command `signoff`, which judges every level (`signoff run signoff/LEVEL.toml`).
Only its verdict SIGNOFF PASS counts as signed off.
