# M5 strap offset clear of SRAM edges

# Return the offset of a VDD and VSS pair of M5 straps that puts no pair
# across the left or right edge of an SRAM. A pair there overlaps the SRAM's
# M4 supply pins only in part and gets no via.
proc strap_offset {pitch span} {
  set block [ord::get_db_block]
  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  set origin [expr {[[$block getCoreArea] xMin] / $micron}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set box [$inst getBBox]
      lappend edges [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]
    }
  }
  for {set offset 0.3} {$offset < $pitch} {set offset [expr {$offset + 0.048}]} {
    set clear 1
    foreach edge $edges {
      set phase [expr {fmod($edge - $origin - $offset + 10 * $pitch, $pitch)}]
      if {$phase < $span + 0.1 || $phase > $pitch - 0.1} {
        set clear 0
      }
    }
    if {$clear} {
      utl::info FLW 831 "Power grid: M5 strap offset [format %.3f $offset] um."
      return $offset
    }
  }
  utl::error FLW 832 "Power grid: no M5 strap offset clears every SRAM edge."
}
