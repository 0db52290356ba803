# Pin rows on the die edge

# Expand bus names into their bits, in the order given
proc pin_bits {names} {
  set terms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend terms [$bterm getName]
    }
  }
  set bits {}
  foreach name $names {
    set found {}
    foreach term $terms {
      if {$term eq $name} {
        lappend found [list 0 $term]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $term -> base bit] && $base eq $name} {
        lappend found [list $bit $term]
      }
    }
    if {![llength $found]} {
      utl::error FLW 810 "Pins: no port matches $name."
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Place pins in a row centred on a point of one die edge
# Pins on the south and north edges sit on M5, on the west and east edges on
# M4, one every spacing tracks.
proc place_pin_row {bits edge centre spacing} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [[ord::get_db] getDbuPerMicron]
  set left [expr {[$die xMin] / double($micron)}]
  set bottom [expr {[$die yMin] / double($micron)}]
  set right [expr {[$die xMax] / double($micron)}]
  set top [expr {[$die yMax] / double($micron)}]
  if {$edge in {south north}} {
    set layer M5
    set size {0.024 0.096}
  } else {
    set layer M4
    set size {0.096 0.024}
  }
  set pitch [expr {0.048 * $spacing}]
  set first [expr {$centre - ([llength $bits] - 1) * $pitch / 2.0}]
  set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]

  set index 0
  foreach bit $bits {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list $along $bottom] }
      north { set location [list $along $top] }
      west { set location [list $left $along] }
      east { set location [list $right $along] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 811 "Pins: [llength $bits] on the $edge edge, $layer, from $first um."
}
