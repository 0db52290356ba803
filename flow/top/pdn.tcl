# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserve the modem's M7 bands
# A third of the M7 tracks belong to the modem, as 8 um bands on a 24 um
# pitch over the whole die. Block them for routing, and put the top's own M7
# straps only in the 16 um gaps between them.
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set band 8.0
set band_pitch 24.0
for {set x 0.0} {$x * $micron < [$die xMax]} {set x [expr {$x + $band_pitch}]} {
  set x1 [expr {min(round(($x + $band) * $micron), [$die xMax])}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $micron)}] [$die yMin] $x1 [$die yMax]
}
utl::info FLW 833 "Power grid: M7 bands reserved every $band_pitch um."

# Keep the M5 straps clear of the score store's edges
source $::env(NCS_FLOW)/lib/pdn_offset.tcl
set offset [strap_offset 5.4 0.312]

# Place two M7 pairs in each gap, 3.5 um either side of its middle
set origin [expr {[[$block getCoreArea] xMin] / $micron}]
set gap_middle [expr {$band + ($band_pitch - $band) / 2.0}]
set m7_offset [expr {fmod($gap_middle - 1.0 - $origin + $band_pitch, $band_pitch)}]

# Build the core grid
# M1 and M2 rails and M5 straps serve the top's own cells. M6 crosses the
# partitions and lands on their M5 straps. M7 in the gaps ties M6 to the M8
# and M9 mesh, whose M9 straps are the block's supply pins.
# The partitions draw 198 mW of the top's 210 mW, about 2.5 W/mm2. With M6
# at 0.288 um, one M7 pair a gap and M8 and M9 at a 24 um pitch, the drop
# was 5.75% on VSS and 4.75% on VDD (top-signoff-3); M6 and M7 are at the
# widest width their layers allow, M7 has two pairs a gap, and M8 and M9
# alternate every 4 um, for 2.13% and 1.71% on the same layout
# (runs/top-ir-1.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.912 -pitch $band_pitch -offset [expr {$m7_offset - 3.5}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.912 -pitch $band_pitch -offset [expr {$m7_offset + 3.5}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land M6 on the partitions' M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ncs_slice ncs_feed} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}

# Drop the M5 straps onto the score store's M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
