# Top: buffer long nets before global routing
# Repair on estimated wires keeps slew under the limit by its own estimate,
# but two 123 um nets on BUFx3 drivers in the score collector read 392 ps of
# slew once extracted, against 320 ps (top-signoff-4). No top-level net is
# left longer than 60 um between buffers.
estimate_parasitics -placement
repair_design -max_wire_length 60 -slew_margin 20 -cap_margin 20
detailed_placement
check_placement
global_connect
