# The top reassembled with four ECO'd slices
# The top's own database is the closed one. Its GDS is streamed again with
# the ECO'd slice, whose views and sign-off report it takes.
include = "signoff/ncs_top.limits.toml"
design = "designs/ncs_top_eco.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/top/base/6_final.odb"
gds = "build/flow/top/results/asap7/top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/model/fakeram_256x64.v"]

[[macro]]
name = "ncs_feed"
lef = "build/flow/feed/handoff/ncs_feed.lef"
gds = "build/flow/feed/handoff/ncs_feed.gds"
lib = { slow = "build/flow/feed/handoff/ncs_feed_slow.lib", fast = "build/flow/feed/handoff/ncs_feed_fast.lib", typical = "build/flow/feed/handoff/ncs_feed_typical.lib" }
report = "build/so/feed_full/report.json"

[[macro]]
name = "ncs_slice"
lef = "build/eco/slice/handoff/ncs_slice.lef"
gds = "build/eco/slice/handoff/ncs_slice.gds"
lib = { slow = "build/eco/slice/handoff/ncs_slice_slow.lib", fast = "build/eco/slice/handoff/ncs_slice_fast.lib", typical = "build/eco/slice/handoff/ncs_slice_typical.lib" }
report = "build/so/slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# The closed top, unchanged
# Sign-off refuses a start that is the final database itself, so the start
# is the DEF that the closed top's flow wrote beside it.
[frozen]
start = "build/flow/top/results/asap7/top/base/6_final.def"
keep = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]

# Clock-domain crossings
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is set for a whole test session. It opens every clock gate through its test enable and clears the references-valid flag. Its port is bounded by a maximum delay instead of a clocked budget."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.copy_request", "u_ring_cdc.copy_ack", "u_ring_cdc.status_request", "u_ring_cdc.status_ack"]
reason = "toggles of the ring crossing between cfg_clk and clk, each through a two-flop ncs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.copy_data"]
to = ["u_ring_cdc.core_crs_thr", "u_ring_cdc.core_enable"]
reason = "ring register copy words, held on cfg_clk and taken on clk only after the copy request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.status_data"]
to = ["u_ring_cdc.cfg_cmd_count", "u_ring_cdc.cfg_res_count", "u_ring_cdc.cfg_status", "u_ring_cdc.cfg_sweep_cycles", "u_ring_cdc.copy_asked"]
reason = "status words, held on clk and taken on cfg_clk only after the status request toggle has passed its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_in_cfg_sync.stage1"]
reason = "core reset pin, asserted asynchronously and released through ncs_reset_sync in clk and in cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.stage1", "u_reset.u_cfg_in_core_sync.stage1"]
reason = "ring reset pin, asserted asynchronously and released through ncs_reset_sync in cfg_clk and in clk"

[[crossing]]
scheme = "other"
from = ["fe_rst_n"]
to = ["u_feed.fe_rst_n"]
reason = "the front-end reset pin goes straight to the feed partition, which releases it through its own ncs_reset_sync in clk and in fe_clk. The feed's own sign-off checks those synchronisers."

# Supply feed points
# The modem feeds each rail at bumps on a 50 um grid, VSS offset from VDD by
# 25 um in both directions. Each bump is a 16 um pad, and its sources are
# three points along every M9 strap of its rail under the pad, or along the
# nearest one where none lies wholly under it. The list is generated from
# the grid of flow/top/pdn.tcl by scripts/power_sources.py.
[power]
# BEGIN feed points, written by scripts/power_sources.py
sources.VDD = [
  ["M9", 18.16, 18.0], ["M9", 18.16, 25.0], ["M9", 18.16, 32.0],
  ["M9", 26.16, 18.0], ["M9", 26.16, 25.0], ["M9", 26.16, 32.0],
  ["M9", 74.16, 18.0], ["M9", 74.16, 25.0], ["M9", 74.16, 32.0],
  ["M9", 82.16, 18.0], ["M9", 82.16, 25.0], ["M9", 82.16, 32.0],
  ["M9", 122.16, 18.0], ["M9", 122.16, 25.0], ["M9", 122.16, 32.0],
  ["M9", 130.16, 18.0], ["M9", 130.16, 25.0], ["M9", 130.16, 32.0],
  ["M9", 170.16, 18.0], ["M9", 170.16, 25.0], ["M9", 170.16, 32.0],
  ["M9", 178.16, 18.0], ["M9", 178.16, 25.0], ["M9", 178.16, 32.0],
  ["M9", 218.16, 18.0], ["M9", 218.16, 25.0], ["M9", 218.16, 32.0],
  ["M9", 226.16, 18.0], ["M9", 226.16, 25.0], ["M9", 226.16, 32.0],
  ["M9", 274.16, 18.0], ["M9", 274.16, 25.0], ["M9", 274.16, 32.0],
  ["M9", 282.16, 18.0], ["M9", 282.16, 25.0], ["M9", 282.16, 32.0],
  ["M9", 322.16, 18.0], ["M9", 322.16, 25.0], ["M9", 322.16, 32.0],
  ["M9", 330.16, 18.0], ["M9", 330.16, 25.0], ["M9", 330.16, 32.0],
  ["M9", 370.16, 18.0], ["M9", 370.16, 25.0], ["M9", 370.16, 32.0],
  ["M9", 378.16, 18.0], ["M9", 378.16, 25.0], ["M9", 378.16, 32.0],
  ["M9", 18.16, 68.0], ["M9", 18.16, 75.0], ["M9", 18.16, 82.0],
  ["M9", 26.16, 68.0], ["M9", 26.16, 75.0], ["M9", 26.16, 82.0],
  ["M9", 74.16, 68.0], ["M9", 74.16, 75.0], ["M9", 74.16, 82.0],
  ["M9", 82.16, 68.0], ["M9", 82.16, 75.0], ["M9", 82.16, 82.0],
  ["M9", 122.16, 68.0], ["M9", 122.16, 75.0], ["M9", 122.16, 82.0],
  ["M9", 130.16, 68.0], ["M9", 130.16, 75.0], ["M9", 130.16, 82.0],
  ["M9", 170.16, 68.0], ["M9", 170.16, 75.0], ["M9", 170.16, 82.0],
  ["M9", 178.16, 68.0], ["M9", 178.16, 75.0], ["M9", 178.16, 82.0],
  ["M9", 218.16, 68.0], ["M9", 218.16, 75.0], ["M9", 218.16, 82.0],
  ["M9", 226.16, 68.0], ["M9", 226.16, 75.0], ["M9", 226.16, 82.0],
  ["M9", 274.16, 68.0], ["M9", 274.16, 75.0], ["M9", 274.16, 82.0],
  ["M9", 282.16, 68.0], ["M9", 282.16, 75.0], ["M9", 282.16, 82.0],
  ["M9", 322.16, 68.0], ["M9", 322.16, 75.0], ["M9", 322.16, 82.0],
  ["M9", 330.16, 68.0], ["M9", 330.16, 75.0], ["M9", 330.16, 82.0],
  ["M9", 370.16, 68.0], ["M9", 370.16, 75.0], ["M9", 370.16, 82.0],
  ["M9", 378.16, 68.0], ["M9", 378.16, 75.0], ["M9", 378.16, 82.0],
  ["M9", 18.16, 118.0], ["M9", 18.16, 125.0], ["M9", 18.16, 132.0],
  ["M9", 26.16, 118.0], ["M9", 26.16, 125.0], ["M9", 26.16, 132.0],
  ["M9", 74.16, 118.0], ["M9", 74.16, 125.0], ["M9", 74.16, 132.0],
  ["M9", 82.16, 118.0], ["M9", 82.16, 125.0], ["M9", 82.16, 132.0],
  ["M9", 122.16, 118.0], ["M9", 122.16, 125.0], ["M9", 122.16, 132.0],
  ["M9", 130.16, 118.0], ["M9", 130.16, 125.0], ["M9", 130.16, 132.0],
  ["M9", 170.16, 118.0], ["M9", 170.16, 125.0], ["M9", 170.16, 132.0],
  ["M9", 178.16, 118.0], ["M9", 178.16, 125.0], ["M9", 178.16, 132.0],
  ["M9", 218.16, 118.0], ["M9", 218.16, 125.0], ["M9", 218.16, 132.0],
  ["M9", 226.16, 118.0], ["M9", 226.16, 125.0], ["M9", 226.16, 132.0],
  ["M9", 274.16, 118.0], ["M9", 274.16, 125.0], ["M9", 274.16, 132.0],
  ["M9", 282.16, 118.0], ["M9", 282.16, 125.0], ["M9", 282.16, 132.0],
  ["M9", 322.16, 118.0], ["M9", 322.16, 125.0], ["M9", 322.16, 132.0],
  ["M9", 330.16, 118.0], ["M9", 330.16, 125.0], ["M9", 330.16, 132.0],
  ["M9", 370.16, 118.0], ["M9", 370.16, 125.0], ["M9", 370.16, 132.0],
  ["M9", 378.16, 118.0], ["M9", 378.16, 125.0], ["M9", 378.16, 132.0],
  ["M9", 18.16, 168.0], ["M9", 18.16, 175.0], ["M9", 18.16, 182.0],
  ["M9", 26.16, 168.0], ["M9", 26.16, 175.0], ["M9", 26.16, 182.0],
  ["M9", 74.16, 168.0], ["M9", 74.16, 175.0], ["M9", 74.16, 182.0],
  ["M9", 82.16, 168.0], ["M9", 82.16, 175.0], ["M9", 82.16, 182.0],
  ["M9", 122.16, 168.0], ["M9", 122.16, 175.0], ["M9", 122.16, 182.0],
  ["M9", 130.16, 168.0], ["M9", 130.16, 175.0], ["M9", 130.16, 182.0],
  ["M9", 170.16, 168.0], ["M9", 170.16, 175.0], ["M9", 170.16, 182.0],
  ["M9", 178.16, 168.0], ["M9", 178.16, 175.0], ["M9", 178.16, 182.0],
  ["M9", 218.16, 168.0], ["M9", 218.16, 175.0], ["M9", 218.16, 182.0],
  ["M9", 226.16, 168.0], ["M9", 226.16, 175.0], ["M9", 226.16, 182.0],
  ["M9", 274.16, 168.0], ["M9", 274.16, 175.0], ["M9", 274.16, 182.0],
  ["M9", 282.16, 168.0], ["M9", 282.16, 175.0], ["M9", 282.16, 182.0],
  ["M9", 322.16, 168.0], ["M9", 322.16, 175.0], ["M9", 322.16, 182.0],
  ["M9", 330.16, 168.0], ["M9", 330.16, 175.0], ["M9", 330.16, 182.0],
  ["M9", 370.16, 168.0], ["M9", 370.16, 175.0], ["M9", 370.16, 182.0],
  ["M9", 378.16, 168.0], ["M9", 378.16, 175.0], ["M9", 378.16, 182.0],
]
sources.VSS = [
  ["M9", 46.16, 43.0], ["M9", 46.16, 50.0], ["M9", 46.16, 57.0],
  ["M9", 54.16, 43.0], ["M9", 54.16, 50.0], ["M9", 54.16, 57.0],
  ["M9", 94.16, 43.0], ["M9", 94.16, 50.0], ["M9", 94.16, 57.0],
  ["M9", 102.16, 43.0], ["M9", 102.16, 50.0], ["M9", 102.16, 57.0],
  ["M9", 150.16, 43.0], ["M9", 150.16, 50.0], ["M9", 150.16, 57.0],
  ["M9", 198.16, 43.0], ["M9", 198.16, 50.0], ["M9", 198.16, 57.0],
  ["M9", 206.16, 43.0], ["M9", 206.16, 50.0], ["M9", 206.16, 57.0],
  ["M9", 246.16, 43.0], ["M9", 246.16, 50.0], ["M9", 246.16, 57.0],
  ["M9", 254.16, 43.0], ["M9", 254.16, 50.0], ["M9", 254.16, 57.0],
  ["M9", 294.16, 43.0], ["M9", 294.16, 50.0], ["M9", 294.16, 57.0],
  ["M9", 302.16, 43.0], ["M9", 302.16, 50.0], ["M9", 302.16, 57.0],
  ["M9", 350.16, 43.0], ["M9", 350.16, 50.0], ["M9", 350.16, 57.0],
  ["M9", 398.16, 43.0], ["M9", 398.16, 50.0], ["M9", 398.16, 57.0],
  ["M9", 406.16, 43.0], ["M9", 406.16, 50.0], ["M9", 406.16, 57.0],
  ["M9", 46.16, 93.0], ["M9", 46.16, 100.0], ["M9", 46.16, 107.0],
  ["M9", 54.16, 93.0], ["M9", 54.16, 100.0], ["M9", 54.16, 107.0],
  ["M9", 94.16, 93.0], ["M9", 94.16, 100.0], ["M9", 94.16, 107.0],
  ["M9", 102.16, 93.0], ["M9", 102.16, 100.0], ["M9", 102.16, 107.0],
  ["M9", 150.16, 93.0], ["M9", 150.16, 100.0], ["M9", 150.16, 107.0],
  ["M9", 198.16, 93.0], ["M9", 198.16, 100.0], ["M9", 198.16, 107.0],
  ["M9", 206.16, 93.0], ["M9", 206.16, 100.0], ["M9", 206.16, 107.0],
  ["M9", 246.16, 93.0], ["M9", 246.16, 100.0], ["M9", 246.16, 107.0],
  ["M9", 254.16, 93.0], ["M9", 254.16, 100.0], ["M9", 254.16, 107.0],
  ["M9", 294.16, 93.0], ["M9", 294.16, 100.0], ["M9", 294.16, 107.0],
  ["M9", 302.16, 93.0], ["M9", 302.16, 100.0], ["M9", 302.16, 107.0],
  ["M9", 350.16, 93.0], ["M9", 350.16, 100.0], ["M9", 350.16, 107.0],
  ["M9", 398.16, 93.0], ["M9", 398.16, 100.0], ["M9", 398.16, 107.0],
  ["M9", 406.16, 93.0], ["M9", 406.16, 100.0], ["M9", 406.16, 107.0],
  ["M9", 46.16, 143.0], ["M9", 46.16, 150.0], ["M9", 46.16, 157.0],
  ["M9", 54.16, 143.0], ["M9", 54.16, 150.0], ["M9", 54.16, 157.0],
  ["M9", 94.16, 143.0], ["M9", 94.16, 150.0], ["M9", 94.16, 157.0],
  ["M9", 102.16, 143.0], ["M9", 102.16, 150.0], ["M9", 102.16, 157.0],
  ["M9", 150.16, 143.0], ["M9", 150.16, 150.0], ["M9", 150.16, 157.0],
  ["M9", 198.16, 143.0], ["M9", 198.16, 150.0], ["M9", 198.16, 157.0],
  ["M9", 206.16, 143.0], ["M9", 206.16, 150.0], ["M9", 206.16, 157.0],
  ["M9", 246.16, 143.0], ["M9", 246.16, 150.0], ["M9", 246.16, 157.0],
  ["M9", 254.16, 143.0], ["M9", 254.16, 150.0], ["M9", 254.16, 157.0],
  ["M9", 294.16, 143.0], ["M9", 294.16, 150.0], ["M9", 294.16, 157.0],
  ["M9", 302.16, 143.0], ["M9", 302.16, 150.0], ["M9", 302.16, 157.0],
  ["M9", 350.16, 143.0], ["M9", 350.16, 150.0], ["M9", 350.16, 157.0],
  ["M9", 398.16, 143.0], ["M9", 398.16, 150.0], ["M9", 398.16, 157.0],
  ["M9", 406.16, 143.0], ["M9", 406.16, 150.0], ["M9", 406.16, 157.0],
  ["M9", 46.16, 193.0], ["M9", 46.16, 200.0], ["M9", 46.16, 204.0],
  ["M9", 54.16, 193.0], ["M9", 54.16, 200.0], ["M9", 54.16, 204.0],
  ["M9", 94.16, 193.0], ["M9", 94.16, 200.0], ["M9", 94.16, 204.0],
  ["M9", 102.16, 193.0], ["M9", 102.16, 200.0], ["M9", 102.16, 204.0],
  ["M9", 150.16, 193.0], ["M9", 150.16, 200.0], ["M9", 150.16, 204.0],
  ["M9", 198.16, 193.0], ["M9", 198.16, 200.0], ["M9", 198.16, 204.0],
  ["M9", 206.16, 193.0], ["M9", 206.16, 200.0], ["M9", 206.16, 204.0],
  ["M9", 246.16, 193.0], ["M9", 246.16, 200.0], ["M9", 246.16, 204.0],
  ["M9", 254.16, 193.0], ["M9", 254.16, 200.0], ["M9", 254.16, 204.0],
  ["M9", 294.16, 193.0], ["M9", 294.16, 200.0], ["M9", 294.16, 204.0],
  ["M9", 302.16, 193.0], ["M9", 302.16, 200.0], ["M9", 302.16, 204.0],
  ["M9", 350.16, 193.0], ["M9", 350.16, 200.0], ["M9", 350.16, 204.0],
  ["M9", 398.16, 193.0], ["M9", 398.16, 200.0], ["M9", 398.16, 204.0],
  ["M9", 406.16, 193.0], ["M9", 406.16, 200.0], ["M9", 406.16, 204.0],
]
# END feed points
