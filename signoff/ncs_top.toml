include = "signoff/ncs_top.limits.toml"
design = "designs/ncs_top.json"
patience = 4

[files]
synth = "build/flow/ncs_top/results/asap7/ncs_top/base/1_synth.v"
odb = "build/flow/ncs_top/results/asap7/ncs_top/base/6_final.odb"
gds = "build/flow/ncs_top/results/asap7/ncs_top/base/6_final.gds"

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
lef = "build/views/ncs_feed/ncs_feed.lef"
gds = "build/views/ncs_feed/ncs_feed.gds"
lib = { slow = "build/views/ncs_feed/ncs_feed_slow.lib", fast = "build/views/ncs_feed/ncs_feed_fast.lib", typical = "build/views/ncs_feed/ncs_feed_typical.lib" }

[[macro]]
name = "ncs_slice"
lef = "build/views/ncs_slice/ncs_slice.lef"
gds = "build/views/ncs_slice/ncs_slice.gds"
lib = { slow = "build/views/ncs_slice/ncs_slice_slow.lib", fast = "build/views/ncs_slice/ncs_slice_fast.lib", typical = "build/views/ncs_slice/ncs_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
