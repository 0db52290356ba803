# The slice after the late ECO (score saturation)
# The ECO script runs on the frozen flow's closed database, and the patched
# RTL, bench and cases live in the ECO's copy of the repository.
include = "signoff/ncs_slice.limits.toml"
design = "designs/ncs_slice_eco.json"

[files]
synth = "build/eco/flow/slice/results/asap7/slice/base/1_2_yosys.v"
odb = "build/eco/slice/6_eco.odb"
gds = "build/eco/slice/6_eco.gds"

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
model = ["build/eco/src/rtl/model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Outline, pins, pin order and every start cell's place stay as closed
[frozen]
start = "build/flow/slice/results/asap7/slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 1% of the closed slice's cells are added or changed
# The closed slice holds 21,170 standard cells with its clock gates, fill and
# taps aside (make slice-eco prints the count), so 1% is 211 cells.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 211

# Only the nets that the change touches are routed again
# On the gated slice the change still touches 68 nets (make slice-eco counts
# them): the 37 nets that the new cells drive, and 31
# nets of the closed slice that gain or lose a pin (five register outputs,
# energy[32], the ring's clock leaf and the 24 score_data inputs). The
# detailed router may rip up a neighbour where a touched net needs its track,
# so the bound allows one neighbour for every two touched nets, 68 + 34 = 102.
# That is under 1% of the 21,354 signal nets that the ECO'd slice routes (213).
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 102

# Clock-domain crossings
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is set for a whole test session and only drives the clock gates' test enables, which it opens. Its port is bounded by a maximum delay instead of a clocked budget."
