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

![Placed top level](runs/top_place.png)

## Status

The design is not signed off. Every level is placed on its designed floorplan and meets
timing at the slow corner with estimated clocks; clock trees, routing, GDS and the full
sign-off run are the next work. The table gives each target beside its measured figure and the
run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per lag | at most 1,344 | 1,344 | bench run `workload` (`signoff run ... --only bench`) |
| Bench | every run passes | 10 of 10 runs pass, 30 s together | `signoff run signoff/ncs_top.toml --only lock,design,bench` |
| Coverage (lines, branches) | at least 90% each | 99.2%, 98.3% | `signoff run signoff/ncs_top.toml --only coverage` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 28, 17; survivors listed in `tb/README.rst` | `--only mutants` at each level |
| Slice cells (first synthesis) | about 20,000 | 20,409 at `LANES` = 4 (24,921 at 5) | `runs/slice-lanes.rst` |
| Feed cells (first synthesis) | about 20,000, limit 40,000 | 28,512 | `runs/feed-place-1.rst` |
| Top's own cells (first synthesis) | about 13,000, limit 26,000 | 14,278 | `runs/top-place-1.rst` |
| Placed cells, all levels | about 113,000 | 122,617 (4 x 20,133 + 28,332 + 13,753) | place runs of each level |
| SRAMs | 25 | 25 (4 x 4 + 8 + 1) | place runs of each level |
| Slice utilization | 54% | 52.9% (122.04 x 95.04 um) | `runs/slice-place-1.rst` |
| Feed utilization | 52% | 52.4% (138.24 x 140.4 um) | `runs/feed-place-1.rst` |
| Top outline | 2:1 | 410.64 x 206.4 um (1.99:1) | `runs/top-place-1.rst` |
| Channels between partitions | at most 12 um | 11.88 um and 11.98 um | `runs/top-place-1.rst` |
| Placed setup slack at SS, func | WNS no worse than -50 ps | 0 violations at every level | place runs of each level |
| SLVT share | at most 25% of cells | 0% at every level after placement | place runs of each level |
| Hold, routing, DRC, LVS, IR drop, power | sign-off | not run yet | |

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
