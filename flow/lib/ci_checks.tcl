# Placement checks for CI

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
foreach file $::env(NCS_EXTRA_LIBS) {
  read_liberty $file
}
read_db $::env(NCS_DATABASE)

set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

# Read the constraints and catch names that match nothing
sta::redirect_string_begin
read_sdc $::env(NCS_SDC)
set log [sta::redirect_string_end]
foreach line [split $log "\n"] {
  if {[regexp {STA-03(49|50|51)|not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}
puts "Constraints read from $::env(NCS_SDC)"

# Run check_setup and keep only what no exception bounds
# An asynchronous input and the first stage behind it carry a set_max_delay,
# which check_setup does not count, so a listed pin passes when a constrained
# path still reaches it.
sta::redirect_string_begin
check_setup -verbose
set log [sta::redirect_string_end]
set section ""
foreach line [split $log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $section]} {
    if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
      fail "input $name has no input delay and no bounded path"
    }
  } elseif {[string match "*unconstrained endpoint*" $section]} {
    if {![llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
      fail "unconstrained endpoint $name"
    }
  } else {
    fail "check_setup: $section $name"
  }
}
puts "check_setup reviewed"

# Check macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# Check supply connections
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open
        if {$open <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}
puts "Supplies checked, $open open supply pins"

if {$failures} {
  puts "CI placement checks: $failures failures"
  exit 1
}
puts "CI placement checks passed"
