include = "signoff/ncs_top.limits.toml"
design = "designs/ncs_top.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/top/base/6_final.odb"
gds = "build/flow/top/results/asap7/top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[macro]]
name = "ncs_feed"
lef = "build/flow/feed/handoff/ncs_feed.lef"
gds = "build/flow/feed/handoff/ncs_feed.gds"
lib = { slow = "build/flow/feed/handoff/ncs_feed_slow.lib", fast = "build/flow/feed/handoff/ncs_feed_fast.lib", typical = "build/flow/feed/handoff/ncs_feed_typical.lib" }
report = "build/so/feed_full/report.json"

[[macro]]
name = "ncs_slice"
lef = "build/flow/slice/handoff/ncs_slice.lef"
gds = "build/flow/slice/handoff/ncs_slice.gds"
lib = { slow = "build/flow/slice/handoff/ncs_slice_slow.lib", fast = "build/flow/slice/handoff/ncs_slice_fast.lib", typical = "build/flow/slice/handoff/ncs_slice_typical.lib" }
report = "build/so/slice_full/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Clock-domain crossings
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
# three points along the M9 strap of its rail under the pad, or along the
# nearest one where the 24 um strap pitch leaves none under it.
[power]
sources.VDD = [
  ["M9", 33.36, 18.0], ["M9", 33.36, 25.0], ["M9", 33.36, 32.0],
  ["M9", 81.36, 18.0], ["M9", 81.36, 25.0], ["M9", 81.36, 32.0],
  ["M9", 129.36, 18.0], ["M9", 129.36, 25.0], ["M9", 129.36, 32.0],
  ["M9", 177.36, 18.0], ["M9", 177.36, 25.0], ["M9", 177.36, 32.0],
  ["M9", 225.36, 18.0], ["M9", 225.36, 25.0], ["M9", 225.36, 32.0],
  ["M9", 273.36, 18.0], ["M9", 273.36, 25.0], ["M9", 273.36, 32.0],
  ["M9", 321.36, 18.0], ["M9", 321.36, 25.0], ["M9", 321.36, 32.0],
  ["M9", 369.36, 18.0], ["M9", 369.36, 25.0], ["M9", 369.36, 32.0],
  ["M9", 33.36, 68.0], ["M9", 33.36, 75.0], ["M9", 33.36, 82.0],
  ["M9", 81.36, 68.0], ["M9", 81.36, 75.0], ["M9", 81.36, 82.0],
  ["M9", 129.36, 68.0], ["M9", 129.36, 75.0], ["M9", 129.36, 82.0],
  ["M9", 177.36, 68.0], ["M9", 177.36, 75.0], ["M9", 177.36, 82.0],
  ["M9", 225.36, 68.0], ["M9", 225.36, 75.0], ["M9", 225.36, 82.0],
  ["M9", 273.36, 68.0], ["M9", 273.36, 75.0], ["M9", 273.36, 82.0],
  ["M9", 321.36, 68.0], ["M9", 321.36, 75.0], ["M9", 321.36, 82.0],
  ["M9", 369.36, 68.0], ["M9", 369.36, 75.0], ["M9", 369.36, 82.0],
  ["M9", 33.36, 118.0], ["M9", 33.36, 125.0], ["M9", 33.36, 132.0],
  ["M9", 81.36, 118.0], ["M9", 81.36, 125.0], ["M9", 81.36, 132.0],
  ["M9", 129.36, 118.0], ["M9", 129.36, 125.0], ["M9", 129.36, 132.0],
  ["M9", 177.36, 118.0], ["M9", 177.36, 125.0], ["M9", 177.36, 132.0],
  ["M9", 225.36, 118.0], ["M9", 225.36, 125.0], ["M9", 225.36, 132.0],
  ["M9", 273.36, 118.0], ["M9", 273.36, 125.0], ["M9", 273.36, 132.0],
  ["M9", 321.36, 118.0], ["M9", 321.36, 125.0], ["M9", 321.36, 132.0],
  ["M9", 369.36, 118.0], ["M9", 369.36, 125.0], ["M9", 369.36, 132.0],
  ["M9", 33.36, 168.0], ["M9", 33.36, 175.0], ["M9", 33.36, 182.0],
  ["M9", 81.36, 168.0], ["M9", 81.36, 175.0], ["M9", 81.36, 182.0],
  ["M9", 129.36, 168.0], ["M9", 129.36, 175.0], ["M9", 129.36, 182.0],
  ["M9", 177.36, 168.0], ["M9", 177.36, 175.0], ["M9", 177.36, 182.0],
  ["M9", 225.36, 168.0], ["M9", 225.36, 175.0], ["M9", 225.36, 182.0],
  ["M9", 273.36, 168.0], ["M9", 273.36, 175.0], ["M9", 273.36, 182.0],
  ["M9", 321.36, 168.0], ["M9", 321.36, 175.0], ["M9", 321.36, 182.0],
  ["M9", 369.36, 168.0], ["M9", 369.36, 175.0], ["M9", 369.36, 182.0],
]
sources.VSS = [
  ["M9", 54.16, 43.0], ["M9", 54.16, 50.0], ["M9", 54.16, 57.0],
  ["M9", 102.16, 43.0], ["M9", 102.16, 50.0], ["M9", 102.16, 57.0],
  ["M9", 150.16, 43.0], ["M9", 150.16, 50.0], ["M9", 150.16, 57.0],
  ["M9", 198.16, 43.0], ["M9", 198.16, 50.0], ["M9", 198.16, 57.0],
  ["M9", 246.16, 43.0], ["M9", 246.16, 50.0], ["M9", 246.16, 57.0],
  ["M9", 294.16, 43.0], ["M9", 294.16, 50.0], ["M9", 294.16, 57.0],
  ["M9", 342.16, 43.0], ["M9", 342.16, 50.0], ["M9", 342.16, 57.0],
  ["M9", 390.16, 43.0], ["M9", 390.16, 50.0], ["M9", 390.16, 57.0],
  ["M9", 54.16, 93.0], ["M9", 54.16, 100.0], ["M9", 54.16, 107.0],
  ["M9", 102.16, 93.0], ["M9", 102.16, 100.0], ["M9", 102.16, 107.0],
  ["M9", 150.16, 93.0], ["M9", 150.16, 100.0], ["M9", 150.16, 107.0],
  ["M9", 198.16, 93.0], ["M9", 198.16, 100.0], ["M9", 198.16, 107.0],
  ["M9", 246.16, 93.0], ["M9", 246.16, 100.0], ["M9", 246.16, 107.0],
  ["M9", 294.16, 93.0], ["M9", 294.16, 100.0], ["M9", 294.16, 107.0],
  ["M9", 342.16, 93.0], ["M9", 342.16, 100.0], ["M9", 342.16, 107.0],
  ["M9", 390.16, 93.0], ["M9", 390.16, 100.0], ["M9", 390.16, 107.0],
  ["M9", 54.16, 143.0], ["M9", 54.16, 150.0], ["M9", 54.16, 157.0],
  ["M9", 102.16, 143.0], ["M9", 102.16, 150.0], ["M9", 102.16, 157.0],
  ["M9", 150.16, 143.0], ["M9", 150.16, 150.0], ["M9", 150.16, 157.0],
  ["M9", 198.16, 143.0], ["M9", 198.16, 150.0], ["M9", 198.16, 157.0],
  ["M9", 246.16, 143.0], ["M9", 246.16, 150.0], ["M9", 246.16, 157.0],
  ["M9", 294.16, 143.0], ["M9", 294.16, 150.0], ["M9", 294.16, 157.0],
  ["M9", 342.16, 143.0], ["M9", 342.16, 150.0], ["M9", 342.16, 157.0],
  ["M9", 390.16, 143.0], ["M9", 390.16, 150.0], ["M9", 390.16, 157.0],
  ["M9", 54.16, 193.0], ["M9", 54.16, 200.0], ["M9", 54.16, 204.0],
  ["M9", 102.16, 193.0], ["M9", 102.16, 200.0], ["M9", 102.16, 204.0],
  ["M9", 150.16, 193.0], ["M9", 150.16, 200.0], ["M9", 150.16, 204.0],
  ["M9", 198.16, 193.0], ["M9", 198.16, 200.0], ["M9", 198.16, 204.0],
  ["M9", 246.16, 193.0], ["M9", 246.16, 200.0], ["M9", 246.16, 204.0],
  ["M9", 294.16, 193.0], ["M9", 294.16, 200.0], ["M9", 294.16, 204.0],
  ["M9", 342.16, 193.0], ["M9", 342.16, 200.0], ["M9", 342.16, 204.0],
  ["M9", 390.16, 193.0], ["M9", 390.16, 200.0], ["M9", 390.16, 204.0],
]
