# Partition views for the top level

# Load one corner only
# With several corners loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the top.
set corner $::env(NCS_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_*.lib*] [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
# Macros' views: a partition's view named for the slow corner stands for
# the view of this corner beside it
foreach file $::env(NCS_EXTRA_LIBS) {
  read_liberty [string map [list _slow.lib _$corner.lib] $file]
}
read_db $::env(NCS_DATABASE)
set design [[ord::get_db_block] getName]

# Read the constraints without the clock ports' driver
# write_timing_model counts that driver into every arc of the view.
set ::ncs_timing_views 1

# Time the clock tree as built, so that every arc of the view counts the
# partition's own insertion delay from its clk pin. With an ideal clock the
# arcs leave it out, and the top, timing with propagated clocks, would take
# the partition's registers to switch at its clk pin.
set ::clock_tree_built 1
read_sdc $::env(NCS_SDC)

# Time a routed database on its extracted wires
if {[info exists ::env(NCS_SPEF)]} {
  read_spef $::env(NCS_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Write the Liberty view of this corner, and the abstract once
write_timing_model -library_name ${design}_$corner $::env(NCS_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(NCS_VIEWS)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
}

# Open the obstructions only in front of the signal pins
# write_abstract_lef covers each layer over the whole die, over the pins on
# the die edge too. Each layer's cover becomes an inner part, 0.2 um back
# from every edge, and four edge strips with a window at each signal pin on
# that layer, so the top reaches a pin only from outside and only at the
# pin. Strips left open along the whole edge let the top's wires run over
# the partition's own wires there, which shorted partition pins in the top.
# The window reaches 0.08 um past each side of the pin. An obstruction
# piece wider than 25 nm counts as wide metal on M4 and M5, which must stand
# 72 nm from other metal, so windows of 0.05 and 0.07 um left every pin
# without a legal access point (DRT-0073).
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / $micron}]
  set height [expr {[$die yMax] / $micron}]
  set depth 0.2
  set margin 0.08

  # Windows along each edge of each layer, as intervals along the edge
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x0 [expr {[$box xMin] / $micron}]
        set y0 [expr {[$box yMin] / $micron}]
        set x1 [expr {[$box xMax] / $micron}]
        set y1 [expr {[$box yMax] / $micron}]
        if {$x0 < $depth} {
          dict lappend windows $layer,left [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
        }
        if {$x1 > $width - $depth} {
          dict lappend windows $layer,right [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
        }
        if {$y0 < $depth} {
          dict lappend windows $layer,bottom [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
        }
        if {$y1 > $height - $depth} {
          dict lappend windows $layer,top [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
        }
      }
    }
  }

  # The parts of [from, to] outside the windows
  proc outside_windows {from to intervals} {
    set parts {}
    set start $from
    foreach interval [lsort -real -index 0 $intervals] {
      lassign $interval low high
      if {$low > $start} {
        lappend parts [list $start [expr {min($low, $to)}]]
      }
      set start [expr {max($start, $high)}]
      if {$start >= $to} {
        break
      }
    }
    if {$start < $to} {
      lappend parts [list $start $to]
    }
    return $parts
  }

  proc rect_line {indent x0 y0 x1 y1} {
    return [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
  }

  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set layer ""
  set result {}
  set cut 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {[string trim $line] eq "END"} {
      set inside 0
    }
    if {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend result $line
      continue
    }
    if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > $width / 2 && $y1 - $y0 > $height / 2} {
      incr cut
      lappend result [rect_line $indent $depth $depth [expr {$width - $depth}] [expr {$height - $depth}]]
      foreach {edge along} [list left $height right $height bottom $width top $width] {
        set intervals [expr {[dict exists $windows $layer,$edge] ? [dict get $windows $layer,$edge] : {}}]
        if {$edge in {left right}} {
          set parts [outside_windows 0.0 $height $intervals]
        } else {
          set parts [outside_windows $depth [expr {$width - $depth}] $intervals]
        }
        foreach part $parts {
          lassign $part low high
          switch $edge {
            left { lappend result [rect_line $indent 0.0 $low $depth $high] }
            right { lappend result [rect_line $indent [expr {$width - $depth}] $low $width $high] }
            bottom { lappend result [rect_line $indent $low 0.0 $high $depth] }
            top { lappend result [rect_line $indent $low [expr {$height - $depth}] $high $height] }
          }
        }
      }
      continue
    }
    lappend result $line
  }
  if {!$cut} {
    utl::error FLW 850 "Views: no obstruction of $lef covers most of the partition; the pin windows were not cut."
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  utl::info FLW 851 "Views: $cut layer covers cut into an inner part and edge strips with pin windows."
}
# Split the supply pins into pieces along their straps
# A partition draws its current all along its straps, from the rows under
# them, but the static drop analysis of the top injects an instance's
# current at one point for each shape of its supply pins. A whole-length
# strap as one shape puts the feed's 95 mA into 26 points at mid-strap; in
# pieces of one M6 pitch (5.4 um) the points follow the rows. The metal is
# the same.
if {$corner eq "slow"} {
  set piece 5.4
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set result {}
  set supply 0
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $y1 - $y0 > 2 * $piece && $y1 - $y0 > 4 * ($x1 - $x0)} {
      for {set y $y0} {$y < $y1 - 1e-6} {set y [expr {$y + $piece}]} {
        lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y $x1 [expr {min($y + $piece, $y1)}]]
      }
      incr split
      continue
    }
    lappend result $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  utl::info FLW 852 "Views: $split supply straps split into pieces of $piece um."
}
puts "Views of $design written for the $corner corner"
