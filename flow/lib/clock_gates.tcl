# Clock gate placement and tracing

# List the clock gates of the block
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Return the macro clock pin that a gate drives, through buffers, or an
# empty string
proc clock_gate_macro_pin {gate} {
  set nets [list [[$gate getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        return $load
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

# Follow a clock pin back through buffers to the clock gate that drives it
# Returns the gate instance, or an empty string for a free-running pin.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Place each clock gate beside its loads
# A macro's gate goes beside the macro's clock pin, just outside its row
# halo on the pin edge, so that the gated net stays a few um long. A gate in
# front of registers goes to the centre of its registers, so that its gated
# tree is short and the long wire falls on the enable path, which has most
# of the cycle. Legalisation then moves each gate to the nearest free site.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  set core [$block getCoreArea]
  set halo [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 0.0}]
  set gap [expr {int(($halo + 0.5) * $micron)}]

  set macros 0
  set registers 0
  foreach gate [clock_gates] {
    set name [$gate getName]
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      utl::warn FLW 861 "Clock gates: $name drives nothing."
      continue
    }

    set macro_pin [clock_gate_macro_pin $gate]
    if {$macro_pin ne ""} {
      lassign [$macro_pin getAvgXY] found pin_x pin_y
      set box [[$macro_pin getInst] getBBox]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      set y $pin_y
      set where "beside [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
      incr macros
    } else {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
      }
      if {!$count} {
        utl::warn FLW 861 "Clock gates: $name drives nothing."
        continue
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set where "at the centre of its $count loads"
      incr registers
    }

    set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth]))}]
    set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 860 "Clock gates: $name $where, at ([format %.2f [expr {$x / $micron}]], [format %.2f [expr {$y / $micron}]])."
  }
  utl::info FLW 862 "Clock gates: $macros beside macro clock pins, $registers at the centre of their registers."
}
