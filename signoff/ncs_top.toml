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
lef = "build/flow/feed/views/ncs_feed.lef"
gds = "build/flow/feed/results/asap7/feed/base/6_final.gds"
lib = { slow = "build/flow/feed/views/ncs_feed_slow.lib", fast = "build/flow/feed/views/ncs_feed_fast.lib", typical = "build/flow/feed/views/ncs_feed_typical.lib" }

[[macro]]
name = "ncs_slice"
lef = "build/flow/slice/views/ncs_slice.lef"
gds = "build/flow/slice/results/asap7/slice/base/6_final.gds"
lib = { slow = "build/flow/slice/views/ncs_slice_slow.lib", fast = "build/flow/slice/views/ncs_slice_fast.lib", typical = "build/flow/slice/views/ncs_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
