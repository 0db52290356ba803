include = "signoff/ncs_feed.limits.toml"
design = "designs/ncs_feed.json"

[files]
synth = "build/flow/feed/results/asap7/feed/base/1_2_yosys.v"
odb = "build/flow/feed/results/asap7/feed/base/6_final.odb"
gds = "build/flow/feed/results/asap7/feed/base/6_final.gds"

# Port budgets (doc/budgets.rst); scan shift ports take the 10 ns test clock
[[timing.port]]
name = ["rst_n", "cap_*", "gen_*", "rd_*"]
modes = ["func"]
input_ns = [0.015, 0.65]
output_ns = [-0.015, 0.75]

[[timing.port]]
name = ["smp_*", "ref_*"]
modes = ["func"]
output_ns = [-0.015, 0.75]

[[timing.port]]
name = ["s_axis_*", "scan_in[5]", "scan_out[5]"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["rst_n", "cap_*", "gen_*", "rd_*"]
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

# Clock-domain crossings
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is set for a whole test session and only drives the clock gates' test enables, which it opens. Its port is bounded by a maximum delay instead of a clocked budget."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q", "u_fifo.write_binary_q[3]", "u_fifo.read_gray_q", "u_fifo.read_binary_q[3]"]
reason = "Gray pointers of the sample FIFO, each through a two-flop ncs_sync into the other clock. Synthesis merges the top bit of each binary pointer with the equal top bit of its Gray pointer, so that register carries it."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["u_fifo.rd_data"]
reason = "FIFO words are written on fe_clk and read on clk only once the synchronised write pointer covers them. The writer does not overwrite a word before the synchronised read pointer has passed it."

[[crossing]]
scheme = "reset"
from = ["fe_rst_n"]
to = ["u_reset.u_fe_rst_core.stage1", "u_reset.u_fe_rst_fe.stage1"]
reason = "front-end reset pin, asserted asynchronously and released through ncs_reset_sync in clk and in fe_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n", "u_reset.front_end_held"]
reason = "the core reset, registered at the pin, enters fe_clk through ncs_reset_sync, and the front end's reset hold returns to clk through ncs_sync as the acknowledge"
