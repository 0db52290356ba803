# Feed sample banks

# Find the eight banks by number
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank [$inst getName]
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 822 "Macros: expected eight sample banks, found [dict size $banks]."
}

# Place them in two rows along the north edge
# Bank 4s + 2o + a holds set s, occurrence o and antenna a. Set 0 takes the
# upper row and set 1 the lower one, with the occurrences west and east. The
# two western columns are mirrored, so every pin edge faces the middle of the
# partition, and the outer columns stand on the core edges.
set core [$block getCoreArea]
set left [expr {[$core xMin] / $micron}]
set right [expr {[$core xMax] / $micron}]
set bottom [expr {[$core yMin] / $micron}]
set top [expr {[$core yMax] / $micron}]
set width 16.72
set height 42.0
set site 0.054
set channel 17.28
source $::env(NCS_FLOW)/lib/macro_grid.tcl
set upper [track_row [expr {$top - $height}] $bottom]
set lower [track_row [expr {$upper - $height - 0.54}] $bottom]
set columns [list \
  $left \
  [expr {$left + $width + $channel}] \
  [expr {$left + floor(($right - 2 * $width - $channel - $left) / $site) * $site}] \
  [expr {$left + floor(($right - $width - $left) / $site) * $site}]]
set orients {MY MY R0 R0}

for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set y [expr {$bank < 4 ? $upper : $lower}]
  place_macro -macro_name [dict get $banks $bank] -location [list [lindex $columns $column] $y] \
    -orientation [lindex $orients $column] -exact
  set inst [$block findInst [dict get $banks $bank]]
  $inst setPlacementStatus FIRM
  utl::info FLW 823 "Macros: bank $bank at ([format %.3f [lindex $columns $column]], [format %.3f $y]) [$inst getOrient]."
}
