# Slice floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc fail {category text} {
  puts "FAIL $category: $text"
  lappend ::failures $category
}

# Read a setting from a make fragment
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*=\\s*(.*)\$" $text -> value]} {
    error "$name is not set in $file"
  }
  return [string trim $value]
}

# Targets
set config $::env(NCS_CONFIG)
set handle [open $root/rtl/pkg/ncs_pkg.sv]
regexp {SLICE_CHAINS\s*=\s*(\d+)} [read $handle] -> chain_count
close $handle
set handle [open $root/signoff/ncs_slice.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle
set target_utilization 54.0
set utilization_tolerance 3.0
set longest_chain 1000
set halo_x [setting $config MACRO_ROWS_HALO_X]
set halo_y [setting $config MACRO_ROWS_HALO_Y]
set max_layer [setting $config MAX_ROUTING_LAYER]
puts "Targets: utilization $target_utilization%, $chain_count chains of at most $longest_chain flops, keep-out $halo_x x $halo_y um, layers up to $top_layer"

read_db $::env(NCS_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Plant faults for the self-test
# Each one must be caught by its own check below.
if {[info exists ::env(NCS_SELFTEST)]} {
  puts "Self-test: planting one fault for each check"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro $inst
      break
    }
  }
  $macro setPlacementStatus PLACED
  $macro setOrient [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
  foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
      set box [$macro getBBox]
      $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 5000}]
      break
    }
  }
  set bterm [$block findBTerm "smp_data\[0\]"]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 96}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      break
    }
  }
  set max_layer M6
  set target_utilization 70.0
}

# Check utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts "Utilization [format %.1f $utilization]%"
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization "[format %.1f $utilization]% against $target_utilization% +/- $utilization_tolerance"
}

# Check macro orientation and keep-outs
# Each SRAM has its pins on its left edge as drawn, so a macro west of the
# centre must be mirrored (MY) and one east of it unmirrored (R0), with its
# outer edge on the core edge.
set macros {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
  set wanted [expr {$west ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail orientation "$name is [$inst getOrient], its pins must face the centre ($wanted)"
  }
  if {($west && [$box xMin] != [$core xMin]) || (!$west && [$core xMax] - [$box xMax] > 0.06 * $micron)} {
    fail orientation "$name is not on the [expr {$west ? "west" : "east"}] core edge"
  }
}
puts "[llength $macros] macros checked"
if {[llength $macros] != 4} {
  fail orientation "[llength $macros] macros, not 4"
}
set near 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x * $micron + 1 && [$box xMin] < [$keep xMax] + $halo_x * $micron - 1 &&
        [$box yMax] > [$keep yMin] - $halo_y * $micron + 1 && [$box yMin] < [$keep yMax] + $halo_y * $micron - 1} {
      incr near
      if {$near <= 5} {
        fail keepout "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
puts "Keep-outs checked, $near cells inside"

# Check pin sides and layers
set along {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] != [$die yMin] || $layer ne "M5"} {
        fail pins "[$bterm getName] is on $layer at ([expr {[$box xMin] / $micron}], [expr {[$box yMin] / $micron}]), not on the south edge on M5"
      }
      lappend along [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set middle [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2}]
puts "[llength $along] signal pins, centred [format %.2f [expr {($middle - $centre) / $micron}]] um from the middle"
if {abs($middle - $centre) > $micron} {
  fail pins "the pin row is centred [expr {($middle - $centre) / $micron}] um off the middle"
}

# Check routing layers
if {$max_layer ne $top_layer} {
  fail layers "MAX_ROUTING_LAYER is $max_layer, the specification's top layer is $top_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail layers "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
puts "Routing layers checked"

# Find what a chain net reaches through buffers: a scan input or the port
proc chain_next {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set chained 0
set scan_limit 100000
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ended 0
  while {[llength $flops] <= $scan_limit} {
    set next [chain_next $net "scan_out\[$chain\]"]
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap flop $flops {clock_root $flop}]]
  puts "Chain $chain: [llength $flops] flops on [join $clocks {, }]"
  incr chained [llength $flops]
  if {!$ended} {
    fail chains "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[llength $flops] > $longest_chain} {
    fail chains "chain $chain has [llength $flops] flops"
  }
  if {[llength $clocks] != 1} {
    fail chains "chain $chain mixes clocks $clocks"
  }
  if {[llength $flops] && [string match */stage1* [[lindex $flops end] getName]]} {
    fail chains "chain $chain ends on a synchroniser's first stage"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail chains "$chained of $scan_flops scan flops are on a chain"
}

# Report
set caught [lsort -unique $failures]
if {[info exists ::env(NCS_SELFTEST)]} {
  set wanted {chains keepout layers orientation pins utilization}
  foreach category $wanted {
    if {$category ni $caught} {
      puts "SELF-TEST FAIL: the planted $category fault was not caught"
      exit 1
    }
  }
  puts "SELF-TEST PASS: every planted fault was caught ([join $caught {, }])"
  exit 0
}
if {[llength $caught]} {
  puts "FLOORPLAN CHECK FAIL: [join $caught {, }]"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
