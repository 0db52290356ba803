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

The picture is the top of `make-signoff-9`, the release 1.3 build (`make top-routed-image`).

## Status

Release 1.3 is commit `e3473d7`: release 1.2's gated design with the RTL of the feed and the top
changed at four ports (`runs/rtl-freeze.rst`). `s_axis_tready` closes one `fe_clk` edge ahead of
the front-end reset, a capture set and the flagged slot are freed when their result's last beat
is taken at the port, and each rank's `confirmed` bit is compared once. The bench checks these
in its `errors` run, counts reset quiet edges as the interface specification does and times the
readies' recovery after every reset. Flat timing and the ECO's endpoint check time hold at SS as
well as at FF. `make signoff RELEASE=1` ran in one piece from a clean clone of that commit
(`make-signoff-9`, `runs/release-1.3.rst`): all five configurations gave SIGNOFF PASS (the
feed, the ECO'd slice and the reassembled top with the release bars), and the project's scripts
passed 10 of 10 on the frozen design and 11 of 11 on the ECO'd one. The top draws 104.87 mW at
the workload, 104.87 mW reassembled with the ECO'd slices, against a goal of at most 135 mW.

Release 1.2 (commit `630d609`, `make-signoff-7`, `runs/release-1.2.rst`) gated the clocks (5
clock gates in each slice, 10 in the feed and 2 at the top, see "Clock gating" in
`doc/specification.rst`) and applied the late ECO to the gated slice; it halved the power of
release 1.1.

| Figure | Release 1.1 (`make-signoff-5`) | Release 1.2 (`make-signoff-7`) | Release 1.3 (`make-signoff-9`) |
|---|---|---|---|
| Power at the workload, TT: top, reassembled top | 209.12, 209.16 mW | 104.85, 104.85 mW | 104.87, 104.87 mW (goal at most 135) |
| Power: slice, ECO'd slice, feed | 32.718, 32.727, 66.012 mW | 16.188, 16.189, 33.635 mW | 16.188, 16.189, 33.659 mW |
| Energy of one workload run (306,678.3 ns), reassembled top | 64,144.6 nJ | 32,156.3 nJ | 32,162.3 nJ |
| Power groups of the reassembled top: clock, sequential, combinational, macros, leakage | 3.181, 3.033, 0.206, 202.739, 0.152 mW | 1.623, 1.446, 0.191, 101.594, 0.154 mW | 1.618, 1.449, 0.189, 101.617, 0.154 mW |
| Setup at SS: slice, feed, top, ECO'd slice | +67.4, +25.2, +125.2, +16.4 ps | +54.8, +28.1, +109.4, +48.6 ps | +54.8, +6.7, +133.8, +48.6 ps |
| Hold, worst mode and corner: slice, feed, top, ECO'd slice | +6.7, +1.2, +5.9, +6.7 ps | +0.4, +3.9, +7.0, +0.2 ps | +0.4, +5.8, +8.5, +0.2 ps |
| Flat timing, ECO'd slices: func setup, hold at FF; shift setup, hold at FF | +16.4, +1.2; +701.7, +1.2 ps | +30.4, +3.9; +756.8, +3.9 ps | +19.3, +6.5; +756.5, +6.5 ps |
| Flat timing, hold at SS, func and shift | not run | +27.4, +27.4 ps (script of `72960a2` on the release's netlists) | +31.6, +31.6 ps (the run's own flat timing) |
| Late ECO: cells changed, nets rerouted | 37, 70 | 37 (bound 211), 80 (bound 102) | 37, 80 |
| ECO endpoints outside the cone that lost more than 2 ps | 0 (largest -1.60 ps) | 0 (largest -1.73 ps; hold at SS also compared, largest -0.59 ps) | 0 (43,317 checks, setup at SS, hold at SS and FF) |
| Hold buffers on SRAM input pins | 0 on 296, 592 and 74 | 0 on 296, 592 and 74 (577, 473 and 99 hold buffers in all) | 0 on 296, 592 and 74 (577, 422 and 110 in all) |
| Placed cells, all levels | 129,621 | 130,007 (4 x 21,170 + 30,017 + 15,310) | 130,287 (4 x 21,170 + 30,204 + 15,403) |
| Static IR drop: slice, feed, top, top and feed summed | 0.34%, 0.57%, 1.42%, 1.99% | 0.21%, 0.33%, 0.75%, 1.07% | 0.21%, 0.33%, 0.76%, 1.08% |

About 65 mW of the 104.3 mW that release 1.2 saved at the top is SRAM clock-pin power, which
rests on the kit's SRAM Liberty (1.345 pJ on every clock edge at the pin, typical view only).
The feed's setup slack fell from +28.1 ps to +6.7 ps with the port changes: its worst paths are
now the east reference outputs (`ref_e_data[19]` and `[51]` from `u_out_east`), where each
output register's `QN` also drives the next scan flop's `SI` (15.7 fF at global route).

### Earlier releases

Release 1.1 is commit `106f207` (`make-signoff-5`, `runs/release-1.1.rst`): the design with the
late ECO, four ECO'd slices whose 24-bit score saturates instead of wrapping, reassembled into
the unchanged top. Its ECO routes only the nets that the change touches and keeps every other
wire of the closed slice. Release 1.0 (commit `2fa3fc4`, `runs/release-1.0.rst`) stays
buildable from its commit; it routed every signal net of the ECO'd slice again. The RTL was
frozen at commit `870aaa7` (`runs/rtl-freeze.rst`, which gives the reason for each later
change), and the ECO's changes are patches in `eco/`.

### Targets

The figures are those of release 1.3 (`make-signoff-9`) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per lag | at most 1,344 | 1,344 | bench run `workload` |
| Bench | every run passes | 11 of 11 runs at every level of the frozen design, 12 of 12 with the ECO (`saturation`) | `make-signoff-9` |
| Coverage (lines, branches) | at least 90% each | slice 100%, 100% (frozen and ECO'd); feed 99.2%, 99.0%; top 99.2%, 98.1% | `make-signoff-9` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 29, 18 (ECO'd 28, 18); feed 28, 20; top 27, 17; reassembled top 28, 17; survivors in `tb/README.rst` | `make-signoff-9` |
| Slice cells (first synthesis) | about 20,000 | 20,319; 20,414 with the patched RTL | `make-signoff-9` |
| Feed cells (first synthesis) | 28,500 (first estimate 20,000), limit 40,000 | 28,474 | `make-signoff-9` |
| Top's own cells (first synthesis) | about 13,000, limit 26,000 | 14,420 | `make-signoff-9` |
| Placed cells, all levels | plan 121,500 within 15% (first estimate about 113,000) | 130,287 (4 x 21,170 + 30,204 + 15,403), +7.2% from the plan, +15.3% from 113,000; 130,435 with the ECO'd slices (+7.4%); hold buffers 577 in each slice, 422 in the feed, 110 at the top | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| Outline goals | slice 11,600, feed 19,500, top 85,000 um2 | 11,598.7, 19,408.9, 84,756.1 um2 | `make-signoff-9` |
| SRAMs | 25 | 25 (4 x 4 + 8 + 1) | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| Top outline | 2:1 | 410.64 x 206.4 um (1.99:1) | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| Channels between partitions | at most 12 um | 11.664 um to 11.880 um | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| Sample path, bank read to lane inputs | at most 6 cycles, equal in all slices | 5 cycles in all four slices (2 feed, 0 top, 3 slice) | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| Clock at the partitions | one latency | slice registers 248.1 ps and feed registers 230.9 ps after their pins (extracted); the top pads its own registers to their mean, 388.2 ps at the clock tree step and 372.0 ps extracted after the `clk` port | `make clock-latency` on `make-signoff-9`; `doc/integration.rst` |
| Setup slack at SS, routed | not negative | slice +54.8 ps, feed +6.7 ps, top +133.8 ps; ECO'd slice +48.6 ps | `make-signoff-9` |
| Hold slack, worst mode and corner | not negative | slice +0.4 ps, feed +5.8 ps, top +8.5 ps (reassembled alike); ECO'd slice +0.2 ps | `make-signoff-9` |
| Flat timing across the levels | no negative slack | frozen and ECO'd slices alike: func setup +19.3 ps, hold +31.6 ps at SS and +6.5 ps at FF; shift setup +756.5 ps, hold +31.6 ps at SS and +6.5 ps at FF | `scripts/signoff/flat_timing.tcl` on `make-signoff-9` |
| SLVT share | at most 25% of cells | 0.3% in the slice and the feed, 0.9% at the top | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| Static IR drop | 0.75% in a partition, 2.25% at the top, 3% summed | slice 0.21%, feed 0.33%, top 0.76%; top and feed summed 1.08% | `make-signoff-9` |
| Power at the workload, TT | goal at most 135 mW | top 104.87 mW with the ECO'd slices (estimate: SRAM at 3 mW in the grid, the kit's typical SRAM model in power) | `make-signoff-9` |
| Late ECO size | at most 1% of the slice's cells (211 of 21,170) | 37 added, 0 removed, resized or moved | `make-signoff-9` |
| Late ECO route | only the nets that the change touches, at most 102 | 80 nets rerouted; outside the change no endpoint lost more than 2 ps of setup at SS or hold at SS and FF (43,317 endpoint checks in both modes) | `make-signoff-9` |
| Late ECO outline, pins, macros | unchanged, no placed cell moved | unchanged (`frozen` passes) | `make-signoff-9` |
| Reserved M7 bands | no top-level shape in a band | none of 4,610 top-level M7 shapes | `scripts/signoff/targets.tcl` on `make-signoff-9` |
| DRC, LVS | clean | clean at every level; the DRC deck samples its windows at every level | `make-signoff-9` |
| Scan shift through every chain | every chain shifts | 4 slice chains (longest 795 flops), 6 feed and 26 top chains (longest 969 flops) | `scripts/signoff/scan_shift.sh` on `make-signoff-9` |
| Sign-off verdict | SIGNOFF PASS at every level | slice, top: PASS; feed, ECO'd slice, reassembled top: PASS with the release bars | `make-signoff-9` |

What is open:

- The feed's setup margin is +6.7 ps, at the east reference outputs, whose output registers also
  drive the next scan flop's `SI`. Buffering that branch was not tried.
- The bench times the recovery of `s_axis_tready` (by `fe_clk` edge 8) and `cmd_ready` (by
  `cfg_clk` edge 10) after every reset, and holds both low for the two synchroniser edges after
  the last reset pin rises, from the ports alone. It does not check the 20 ns capture rule
  around a command's acceptance, because each case holds the model's result for one pass only.
  The check that `cmd_ready` rises within four cycles after a freeing beat is skipped for 1 us
  after a reset or a `CTRL` write, and the threshold change of the `confirmed` check moves only
  between values that confirm every rank or none.
- Hold is thin in the gated slice: +0.4 ps at FF in the closed slice and +0.2 ps in the ECO'd
  slice (`make-signoff-9`), against +6.7 ps in release 1.1. Measured on the gated design with
  `make hold-margin`, the registers behind the slice's inputs read up to 10.5 ps less hold at
  sign-off than at repair, so the slice's 5 ps repair margin does not cover them
  (`doc/budgets.rst`). Raising it needs another layout and was not done.
- Weaknesses of the gate tests: dropping the top sweep gate's reset term passes the locked bench
  and is caught only by `make lockstep`; a feed bank gate's `~rst_n` stuck at 1 and the slice
  lane gate's reset term held at 1 survive (power only, `tb/README.rst`); no simulation runs a
  scan capture cycle through the gates. Checks of the gates' enables in reset and when idle
  would catch all three, but sign-off's `design` check refuses a bench that reaches inside the
  design, so they are not in the bench.
- Of the 104.3 mW that release 1.2 saved at the top, about 65 mW comes from the SRAM clock pins, and rests on the
  kit's SRAM Liberty (`runs/power-1.rst`).
- Flat timing (`scripts/signoff/flat_timing.tcl`) leaves `test_mode` free in shift mode, since
  OpenSTA passes no edge through an ICG whose SE is held at 1; it fails if any gate's registers
  launch no path. Sign-off's own shift timing holds `test_mode` at 1.
- The top does not repeat from one clone to another: on one thread its clock tree stage repeats
  within a checkout, and in clones whose paths and environments have the same lengths, but the
  repair's buffers and nets take an order that follows the process's memory
  (`runs/top-repeat-1.rst`, `runs/top-repeat-2.rst`). The figures of such runs differ by tenths
  of a picosecond; `make-signoff-9` repeated `make-signoff-8`'s top database byte for byte.
- The clock tree step's estimate reads 8 to 23 ps late at the partition pins (142.3 ps against
  126.0 ps extracted at `u_slice0/clk`, `make-signoff-9`). `doc/integration.rst` gives the known
  part of the cause (lone trunk wires extract at about 0.10 fF/um against the kit's 0.147 to
  0.176); the lone-wire extraction, the router's layer choice and the error at the top's own
  registers stay open.
- The SRAM figures rest on the kit's typical-only SRAM model, so power, IR and the SRAM paths'
  timing are estimates. DRC runs on sign-off's sample of windows at every level.

## Using the repository

| What | Where |
|---|---|
| Specification, interface, algorithm, review table, integration notes, port budgets | `doc/` |
| RTL (one module per file) | `rtl/pkg`, `rtl/common` (SRAM, synchroniser and clock gate wrappers), `rtl/slice`, `rtl/feed`, `rtl/top`; `rtl/model/fakeram_256x64.v` is the SRAM's simulation model |
| Reference model and case generator | `model/` (`python3 model/gen_cases.py` writes `tests/cases/`) |
| Testbench | `tb/ncs_tb.sv`, runs listed in `tb/README.rst` |
| Constraints by level and mode | `constraints/` |
| Flow (ORFS underneath) | `Makefile`, `flow/lib` (shared Tcl), `flow/slice`, `flow/feed`, `flow/top` |
| Sign-off configuration and open items | `signoff/` (`ncs_slice`, `ncs_feed`, `ncs_top` for the frozen design, `ncs_slice_eco` and `ncs_top_eco` for the release), `designs/` |
| Late ECO | `eco/` (RTL and test patches, the ECO script on the closed slice database), `scripts/eco_endpoints.py` (endpoint slack against the closed slice in both modes, setup at SS and hold at SS and FF, `make eco-endpoints`) |
| Run records and pictures | `runs/` |

The test command is `make test`. It runs the model's unit tests, the sign-off command's lock,
design, bench, coverage and mutant checks at every level and on the ECO's patched copy (with the
patched model's unit tests), the comparison of the gated design with the same RTL with every
clock gate held open (`make lockstep`, described in `tb/README.rst`), the slice through global
placement with the flow's constraint and supply checks, the early constraint checks at every
level, the floorplan and scan target checks and the self-test of the ECO endpoint check. CI calls it through `.ci/run`. A clean clone of commit
`e8056a3` (the release 1.3 record), run through `.ci/run` with an empty HOME and `CI_CORES=8`,
passed all 11 steps in 17 minutes.

`make signoff RELEASE=1` rebuilds every level from a clean state, applies the ECO, reassembles
the top, runs sign-off on all five configurations (the final three with the release bars) and
the project's scripts on the frozen and the ECO'd design, and gathers the hand-off views
(`make handoff`, into `build/handoff/`). It takes hours and stays out of CI.
`scripts/signoff/verdicts.sh` prints each configuration's verdict at the end.

Flow targets per level (`slice`, `feed`, `top`): `LEVEL-synth`, `LEVEL-floorplan`,
`LEVEL-place`, `LEVEL-report`, `LEVEL-image`. Builds go to `build/`. Set `NUM_CORES` to pin the
thread count. `make LEVEL-gating GATING_STAGE=6_final GATING_SPEF=<sign-off folder>/parasitics`
reports every clock gate's setup and hold checks at SS and FF in both modes, the insertion delay
of each gated group against the free-running registers, and each SRAM clock pin's arrival
against the register mean (`scripts/clock_gating.tcl`). `make activity` measures each macro's
`ce` share and each gate's busy share over the workload run (`runs/power-1.rst`).

## Tools

The project needs the installed tools of this machine: Verilator, Yosys with its slang front
end, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3 with numpy,
and the sign-off command `signoff`, which judges every level (`signoff run signoff/LEVEL.toml`).
Only its verdict SIGNOFF PASS counts as signed off.
