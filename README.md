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

![Placed slice](runs/slice_place.png)

STATUS_TABLE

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
