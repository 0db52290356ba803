include = "signoff/ncs_slice.limits.toml"
design = "designs/ncs_slice.json"

[files]
synth = "build/flow/slice/results/asap7/slice/base/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/slice/base/6_final.odb"
gds = "build/flow/slice/results/asap7/slice/base/6_final.gds"

# Port budgets (doc/budgets.rst); scan shift ports take the 10 ns test clock
[[timing.port]]
name = ["rst_n", "smp_*", "ref_*"]
modes = ["func"]
input_ns = [0.015, 0.65]

[[timing.port]]
name = ["score_*"]
modes = ["func"]
output_ns = [-0.015, 0.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["rst_n", "smp_*", "ref_*"]
modes = ["shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ncs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is set for a whole test session and only drives the clock gates' test enables, which it opens. Its port is bounded by a maximum delay instead of a clocked budget."
