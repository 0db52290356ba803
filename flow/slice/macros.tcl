# Slice reference macros

# Find the four reference macros by their lane
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict set macros $lane [$inst getName]
  }
}
if {[dict size $macros] != 4} {
  utl::error FLW 820 "Macros: expected four reference macros, found [dict size $macros]."
}

# Stack them against the west and east core edges, flush with the north edge
# Lanes 0 and 1 read from the west stack and lanes 2 and 3 from the east one.
# The west macros are mirrored so that every pin edge faces the lanes in the
# middle, and the rows south of the stacks keep the input and score logic.
set core [$block getCoreArea]
set left [expr {[$core xMin] / $micron}]
set right [expr {[$core xMax] / $micron}]
set bottom [expr {[$core yMin] / $micron}]
set top [expr {[$core yMax] / $micron}]
set width 16.72
set height 42.0
set site 0.054
source $::env(NCS_FLOW)/lib/macro_grid.tcl
set upper [track_row [expr {$top - $height}] $bottom]
set lower [track_row [expr {$upper - $height}] $bottom]
set east [expr {$left + floor(($right - $width - $left) / $site) * $site}]

place_macro -macro_name [dict get $macros 0] -location [list $left $lower] -orientation MY -exact
place_macro -macro_name [dict get $macros 1] -location [list $left $upper] -orientation MY -exact
place_macro -macro_name [dict get $macros 2] -location [list $east $lower] -orientation R0 -exact
place_macro -macro_name [dict get $macros 3] -location [list $east $upper] -orientation R0 -exact

foreach lane [lsort [dict keys $macros]] {
  set inst [$block findInst [dict get $macros $lane]]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  utl::info FLW 821 "Macros: lane $lane at ([expr {$x / $micron}], [expr {$y / $micron}]) [$inst getOrient]."
}
