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

# Open the pin edges of the obstructions
# The blocked layers reach the die edge where the M5 straps end, and would
# cover the signal pins there. Pull every obstruction 0.2 um back from the
# edge, so the top reaches each pin from outside the partition.
# This open strip lets the top's router run wires over the partition's own
# wires along its edge: sign-off's LVS found 7 shorts between feed pins
# (top-signoff-5). Keeping the strips covered but for a window at each
# signal pin (on its layer, or on the layers above and below as well) left
# one feed pin, ref_e_addr[0], with no access point for the top's router
# (DRT-0073), so the strip stays open and the shorts are an open item.
if {$corner eq "slow"} {
  set die [[ord::get_db_block] getDieArea]
  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  set right [expr {[$die xMax] / $micron - 0.2}]
  set top [expr {[$die yMax] / $micron - 0.2}]
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set result {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {[string trim $line] eq "END"} {
      set inside 0
    }
    if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {max($x0, 0.2)}] [expr {max($y0, 0.2)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
    }
    lappend result $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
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
