# Partition power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the M5 straps clear of the SRAM edges
source $::env(NCS_FLOW)/lib/pdn_offset.tcl
set pitch 5.4
set offset [strap_offset $pitch 0.312]

# Build M1 and M2 rails under M5 straps, which are the partition's supply pins
# The top lands its M6 straps on these, so M5 is the highest layer used here.
# The straps end at the core edge. Carried on to the die edge they would run
# beside the M5 signal pins of the south edge, whose wires then break the
# spacing and end-of-line rules against them.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Drop the straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
