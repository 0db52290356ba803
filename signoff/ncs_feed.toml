include = "signoff/ncs_feed.limits.toml"
design = "designs/ncs_feed.json"

[files]
synth = "build/flow/ncs_feed/results/asap7/ncs_feed/base/1_synth.v"
odb = "build/flow/ncs_feed/results/asap7/ncs_feed/base/6_final.odb"
gds = "build/flow/ncs_feed/results/asap7/ncs_feed/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncs_feed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_feed_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
