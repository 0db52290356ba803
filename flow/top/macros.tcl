# Top partitions and score store

# Place the partitions in three columns
# Slices stand two to a column at the west and east, the north ones as drawn
# and the south ones mirrored, so that every slice turns its pin edge to the
# centre channel between them. The feed fills the north of the centre column
# and the top's own logic the south. Every channel is 12 um wide.
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $micron}]
set right [expr {[$core xMax] / $micron}]
set bottom [expr {[$core yMin] / $micron}]
set top [expr {[$core yMax] / $micron}]
set channel 12.0

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  return [list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
}
lassign [master_size ncs_slice] slice_width slice_height
lassign [master_size ncs_feed] feed_width feed_height

set north [expr {$top - $slice_height}]
set centre [expr {$left + $slice_width + $channel}]

# Put the feed on the M4 and M5 track grids
# Its west and east pins are on M4 and its south pins on M5, so its origin
# must fall on both 48 nm track pitches, and on the 54 nm site for x.
source $::env(NCS_FLOW)/lib/macro_grid.tcl
set feed_x [expr {floor($centre / 0.432) * 0.432}]

# Put the east slices one channel east of the feed, on the same grid
# Flush with the core's east edge they stood 12.096 um from the feed, over
# the 12 um channel limit, once the feed was moved onto the track grid.
set east [expr {floor(($feed_x + $feed_width + $channel) / 0.432) * 0.432}]
set feed_y [track_row [expr {$top - $feed_height}] $bottom]

set places [dict create \
  u_slice0 [list $left $north R0] \
  u_slice1 [list $left $bottom MX] \
  u_slice2 [list $east $north R0] \
  u_slice3 [list $east $bottom MX] \
  u_feed [list $feed_x $feed_y R0]]

dict for {name place} $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 824 "Macros: $name at ([format %.3f $x], [format %.3f $y]) $orient."
}

# Put the score store at the west end of the top's own logic
# Its pins face east, into the pairing logic.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    place_macro -macro_name [$inst getName] -location [list $centre $bottom] -orientation MY -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 824 "Macros: [$inst getName] at ([format %.3f $centre], [format %.3f $bottom]) MY."
  }
}
