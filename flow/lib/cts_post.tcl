# Clock tree completion and timing repair

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
source /opt/signoff/sdc.tcl

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(NCS_SDC)
estimate_parasitics -placement
report_wns

# Move lone registers off the tree's branch nets
# The tree builder can leave a register on a net that also drives clock
# buffers, and such a net spans a whole branch: in the feed, one free ref_*
# register on a branch net 73 um wide read 80.6 ps of clock slew at TT,
# against 60, and a sample capture register on another was the feed's
# worst hold endpoint. Each such register moves to the leaf net nearest to
# it below the same net, a buffer that drives no other clock buffer, so that
# it stays in its group and is clocked with the registers around it.
proc drives_clock_buffer {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  set branch 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set branch 1
      if {[string match BUF* $master] && ![drives_clock_buffer $inst]} {
        lappend leaves $inst
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend registers $load
    }
  }
  if {!$branch || ![llength $registers]} {
    continue
  }
  if {![llength $leaves]} {
    utl::warn FLW 865 "Clock tree: [llength $registers] registers on branch net [$net getName], which drives no leaf buffer; left there."
    continue
  }
  foreach load $registers {
    lassign [$load getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [[$best getFirstOutput] getNet]
    $load disconnect
    $load connect $leaf_net
    utl::info FLW 866 "Clock tree: [[$load getInst] getName] moved from branch net [$net getName] to leaf net [$leaf_net getName], [format %.1f [expr {$best_distance / $micron}]] um away."
    incr lifted
  }
}
utl::info FLW 867 "Clock tree: $lifted registers moved off branch nets."

# Balance the gated branches against the free-running registers
# The tree builder puts the gates' clock pins on a tree of their own and
# balances it against the register tree with delay buffers, on its own
# estimate, which can be coarse. Each round here times the registers of
# every group (the free ones, and those behind each gate) and either takes
# out one buffer of the single-load chain above the latest group, or, where
# it has none left, puts one BUFx4 in front of the earliest group, until
# every group's mean arrival lies within 8 ps of the others.
source $::env(NCS_FLOW)/lib/clock_gates.tcl
set root [[$block findBTerm clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Group the registers by the gate in front of them
proc register_groups {register_group_name} {
  upvar $register_group_name register_group
  set groups {}
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [clock_gate_of $iterm]
    set group [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $group [sta::get_full_name $pin]
    dict set register_group [[$iterm getInst] getName] $group
  }
  return $groups
}

proc group_means {groups} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  set found {}
  dict for {group names} $groups {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $arrival $name]}]
    }
    dict set found $group [expr {$sum / [llength $names]}]
  }
  return $found
}

# Name the groups that each clock net reaches
proc tree_groups {net register_group below_name} {
  upvar $below_name below
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[dict exists $register_group [$inst getName]]} {
      lappend found [dict get $register_group [$inst getName]]
      continue
    }
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set reached [tree_groups [$output getNet] $register_group below]
    dict set below [$load getName] $reached
    lappend found {*}$reached
  }
  set found [lsort -unique $found]
  dict set below [$net getName] $found
  return $found
}

# Find the pins where a group's own part of the tree starts
proc group_entries {net group below} {
  set entries {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![dict exists $below [$load getName]]} {
      continue
    }
    set reached [dict get $below [$load getName]]
    if {$reached eq [list $group]} {
      lappend entries $load
    } elseif {$group in $reached} {
      lappend entries {*}[group_entries [[[$load getInst] getFirstOutput] getNet] $group $below]
    }
  }
  return $entries
}

set register_group {}
set groups [register_groups register_group]
set removed 0
set added 0
if {[dict size $groups] > 1} {
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set means [group_means $groups]
    set order [lsort -real -stride 2 -index 1 $means]
    lassign [lrange $order 0 1] earliest early_mean
    lassign [lrange $order end-1 end] latest late_mean
    if {$late_mean - $early_mean <= 8.0} {
      break
    }
    set below {}
    tree_groups $root $register_group below

    # Take one buffer out of the latest group's own chain
    # Only a buffer that drives one other clock buffer goes. A leaf buffer
    # with a single register would hang that register on the net above,
    # which spans a whole branch (see the step before).
    set buffer ""
    foreach pin [group_entries $root $latest $below] {
      set inst [$pin getInst]
      set output [[$inst getFirstOutput] getNet]
      if {![string match BUF* [[$inst getMaster] getName]] || [llength [$output getITerms]] != 2} {
        continue
      }
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst && [regexp {^(BUF|INV|CKINV|HB)} [[[$load getInst] getMaster] getName]]} {
          set buffer $inst
        }
      }
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer ne ""} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      continue
    }

    # Delay the earliest group at its own entries
    foreach pin [group_entries $root $earliest $below] {
      set feed [$pin getNet]
      set delay [odb::dbInst_create $block $delay_master clock_balance_$added]
      set net [odb::dbNet_create $block clock_balance_net_$added]
      $net setSigType CLOCK
      $pin disconnect
      $pin connect $net
      [$delay findITerm Y] connect $net
      [$delay findITerm A] connect $feed
      lassign [$pin getAvgXY] found x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr added
    }
  }
  estimate_parasitics -placement
  dict for {group mean} [group_means $groups] {
    utl::info FLW 856 "Clock tree: [llength [dict get $groups $group]] registers [expr {$group eq "free" ? "free-running" : "behind $group"}] at [format %.1f $mean] ps."
  }
  utl::info FLW 857 "Clock tree: gated branches balanced in $removed buffers taken out and $added delay buffers."
}

# Build the trunk from the clk port to the partition pins (top only)
# Every partition pin gets a buffer beside it, fed from its trunk node.
# Branches that arrive early get delay buffers ahead of their pin buffer,
# so that every partition pin is clocked within a few ps of the latest.
set ::ncs_tree_loads [$root getITerms]
set ::ncs_partition_pins {}
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]

proc place_clock_buffer {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max(int($x), [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max(int($y), [$core yMin]), [$core yMax] - 2000)}]
  $inst setPlacementStatus PLACED
}

proc pin_arrival {pin} {
  return [get_property [sta::find_pin [$pin getName]] arrival_max_rise]
}

if {[info exists ::env(NCS_CLOCK_TRUNK_TCL)]} {
  source $::env(NCS_CLOCK_TRUNK_TCL)

  # Estimate clock wires on the trunk's layers
  # The router takes the trunk's long nets to M6 and M7, whose wire has
  # about two thirds of M5's resistance, so M5 figures put the partition
  # pins late and the pad target with them.
  if {[info exists ::env(NCS_CLOCK_TRUNK_LAYERS)]} {
    set_wire_rc -clock -layers $::env(NCS_CLOCK_TRUNK_LAYERS)
    estimate_parasitics -placement
  }

  set trunk_nets [dict create port $root]
  foreach node $::ncs_clock_trunk {
    lassign $node name x y parent
    set inst [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $trunk_nets $parent]
    [$inst findITerm Y] connect $net
    place_clock_buffer $inst [expr {$x * $micron}] [expr {$y * $micron}]
    dict set trunk_nets $name $net
  }

  # Hang each partition pin on its node, through a buffer beside the pin
  # unless the trunk file lists the pin as driven straight from its node
  if {![info exists ::ncs_clock_direct]} {
    set ::ncs_clock_direct {}
  }
  set remaining {}
  foreach entry $::ncs_macro_clocks {
    lassign $entry name held_inst held_pin net_name early
    if {![dict exists $::ncs_clock_taps $name]} {
      lappend remaining $entry
      continue
    }
    set pin [[$block findInst $name] findITerm clk]
    set tap [dict get $trunk_nets [dict get $::ncs_clock_taps $name]]
    if {$name in $::ncs_clock_direct} {
      $pin connect $tap
      set load $pin
    } else {
      lassign [$pin getAvgXY] found pin_x pin_y
      set buffer [odb::dbInst_create $block $trunk_master clock_partition_$name]
      set net [odb::dbNet_create $block clock_partition_net_$name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $pin connect $net
      [$buffer findITerm A] connect $tap
      place_clock_buffer $buffer $pin_x $pin_y
      set load [$buffer findITerm A]
    }
    lappend ::ncs_partition_pins [list $name $pin $load $early]
  }
  set ::ncs_macro_clocks $remaining
  estimate_parasitics -placement

  # Delay the early branches to the latest partition pin
  # Each delay buffer goes in front of the branch's first load, beside it.
  set latest 0.0
  foreach entry $::ncs_partition_pins {
    set latest [expr {max($latest, [pin_arrival [lindex $entry 1]])}]
  }
  set delays 0
  foreach entry $::ncs_partition_pins {
    lassign $entry name pin load early
    set steps 0
    while {[pin_arrival $pin] < $latest - 6.0 && $steps < 8} {
      set feed_net [$load getNet]
      set delay [odb::dbInst_create $block $delay_master clock_delay_$delays]
      set net [odb::dbNet_create $block clock_delay_net_$delays]
      $net setSigType CLOCK
      $load disconnect
      $load connect $net
      [$delay findITerm Y] connect $net
      [$delay findITerm A] connect $feed_net
      lassign [$load getAvgXY] found x y
      place_clock_buffer $delay $x [expr {$y + 1000}]
      set load [$delay findITerm A]
      incr delays
      incr steps
      estimate_parasitics -placement
    }
  }
  foreach entry $::ncs_partition_pins {
    lassign $entry name pin
    utl::info FLW 845 "Clock trunk: $name/clk at [format %.1f [pin_arrival $pin]] ps, latest partition pin [format %.1f $latest] ps."
  }
  utl::info FLW 846 "Clock trunk: [llength $::ncs_clock_trunk] trunk buffers, [expr {[llength $::ncs_partition_pins] - [llength $::ncs_clock_direct]}] pin buffers, $delays delay buffers."
}

# Pad the core clock to the partitions' register arrival
# Buffers go between the clk port and the tree's first stage; the trunk to
# the partitions stays on the port. With partitions, the target is the mean
# arrival of their registers: the estimate at each partition pin plus the
# arrival after the pin that its views recorded, weighted by its register
# count. A level without partitions pads to its own insertion delay.
proc partition_register_arrival {} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach entry $::ncs_partition_pins {
    lassign $entry name pin buffer early
    set master [[[$block findInst $name] getMaster] getName]
    set registers [dict get $::ncs_partition_clocks $master registers]
    set sum [expr {$sum + $registers * ([pin_arrival $pin] + $early)}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}

if {[llength $::ncs_partition_pins] || [info exists ::env(NCS_CLOCK_INSERTION_PS)]} {
  if {[llength $::ncs_partition_pins]} {
    set target [partition_register_arrival]
  } else {
    set target $::env(NCS_CLOCK_INSERTION_PS)
  }
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pads 0
  set latency [mean_clock_arrival clk slow]
  utl::info FLW 841 "Clock tree: clk mean register arrival [format %.1f $latency] ps before padding, target [format %.1f $target] ps."
  set loads $::ncs_tree_loads
  while {$latency < $target - 12.0} {
    set pad [odb::dbInst_create $block $pad_master clock_pad_$pads]
    set net [odb::dbNet_create $block clock_pad_net_$pads]
    $net setSigType CLOCK
    foreach load $loads {
      $load connect $net
    }
    [$pad findITerm A] connect $root
    [$pad findITerm Y] connect $net
    set loads [list [$pad findITerm A]]
    set bterm [lindex [$root getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    place_clock_buffer $pad [$box xMin] [$box yMin]
    incr pads
    estimate_parasitics -placement
    set latency [mean_clock_arrival clk slow]
    if {[llength $::ncs_partition_pins]} {
      set target [partition_register_arrival]
    }
  }
  global_connect
  utl::info FLW 842 "Clock tree: $pads pad buffers, clk mean register arrival [format %.1f $latency] ps, target [format %.1f $target] ps."
  foreach entry $::ncs_partition_pins {
    lassign $entry name pin buffer early
    utl::info FLW 843 "Clock tree: $name/clk at [format %.1f [pin_arrival $pin]] ps, goal [format %.1f [expr {$latency - $early}]] ps."
  }
}

# Collect the tree below a net through its buffers
# The macros' own buffers are left out, so that every macro keeps a path of
# its own from the register tree.
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || ![string match {BUF*} [$master getName]]
        || [regexp {^clock_(macro|tap)_} [[$load getInst] getName]]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Hang each macro clock pin on the register tree, early by its schedule
# The SRAM view asks 50 ps of hold at every corner, against about 30 ps of
# clock to output from a flop at FF. Clocking the SRAM 40 ps early covers
# that without hold buffers on its inputs, and the read path gains the time.
# A partition is clocked early by its own insertion delay, so that its
# registers switch with the top's.
# Each macro gets a buffer of its own next to its pin, because an SRAM's
# 25 fF clock pin would slow a shared leaf. Without a clock gate the
# buffer's input goes to the tree net whose arrival comes closest to the
# goal. Behind a gate the buffer stands between the gate and the pin, since
# ICGx1 alone would give the SRAM pin about 190 ps of slew, and the gate's
# clock pin is fed from that tree net through a tap buffer beside the net's
# driver. Hung on the tree net straight, the four slice gates' wires slowed
# the free registers' branch that they shared by 45 ps. The goal is taken
# at the macro pin in either case. The first choice assumes 25 ps through
# the buffer and 80 ps through tap, wire, gate and buffer, and the next
# tries use the delay that was measured.
set macro_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc place_beside_driver {inst net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  place_clock_buffer $inst $x $y
}

set count 0
foreach entry $::ncs_macro_clocks {
  lassign $entry name held_inst held_pin net_name early
  set pin [[$block findInst $name] findITerm clk]
  set goal [expr {[mean_clock_arrival clk slow] - $early}]
  lassign [$pin getAvgXY] found pin_x pin_y

  set buffer [odb::dbInst_create $block $macro_master clock_macro_$count]
  set macro_net [odb::dbNet_create $block clock_macro_net_$count]
  $macro_net setSigType CLOCK
  set tap ""
  if {$held_inst eq $name} {
    set input [$buffer findITerm A]
    set through 25.0
  } else {
    set gated_net [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    set tap [odb::dbInst_create $block $macro_master clock_tap_$count]
    set tap_net [odb::dbNet_create $block clock_tap_net_$count]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [[$block findInst $held_inst] findITerm $held_pin] connect $tap_net
    set input [$tap findITerm A]
    set through 80.0
  }
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  incr count

  set candidates {}
  foreach net [clock_tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    } elseif {[llength [$net getBTerms]]} {
      set port [lindex [$net getBTerms] 0]
      set box [[lindex [$port getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set arrival 0.0
    } else {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
    lappend candidates [list $net $arrival $distance]
  }

  set tried {}
  set best ""
  set best_error 1e9
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set choice ""
    set choice_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      set cost [expr {abs($arrival + $through - $goal) + 0.05 * $distance}]
      if {$cost < $choice_cost && [lsearch -exact $tried $net] < 0} {
        set choice $candidate
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net arrival distance
    lappend tried $net
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    if {$tap ne ""} {
      place_beside_driver $tap $net
    }
    estimate_parasitics -placement
    set measured [get_property [sta::find_pin [$pin getName]] arrival_max_rise]
    set through [expr {$measured - $arrival}]
    if {abs($measured - $goal) < $best_error} {
      set best $net
      set best_error [expr {abs($measured - $goal)}]
    }
    if {abs($measured - $goal) < 5.0} {
      break
    }
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    if {$tap ne ""} {
      place_beside_driver $tap $best
    }
    estimate_parasitics -placement
  }
  set measured [get_property [sta::find_pin [$pin getName]] arrival_max_rise]
  utl::info FLW 843 "Clock tree: $name/clk from [$best getName] at [format %.1f $measured] ps, goal [format %.1f $goal] ps."
  if {$tap ne ""} {
    set gate_pin [[$block findInst $held_inst] findITerm $held_pin]
    set gate_arrival [get_property [sta::find_pin [$gate_pin getName]] arrival_max_rise]
    utl::info FLW 855 "Clock tree: gate $held_inst clocked at [format %.1f $gate_arrival] ps, [format %.1f [expr {$goal + $early - $gate_arrival}]] ps ahead of the register mean."
  }
}
global_connect

# Re-order the scan chains along the tree
# Placement stitched them before the tree existed, and a link between two
# leaves far apart in the tree needs hold buffers.
source $::env(NCS_FLOW)/lib/scan.tcl
scan_reorder
global_connect

# Read the constraints again on the finished tree
# The port budgets count from the mean register arrival, which the tree has
# just set.
read_sdc $::env(NCS_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_wns
report_worst_slack -min

# Buffer long nets where the level asks for it
# Repair keeps slew under the limit on estimated wires, which read low on
# long nets against the extracted ones; a length bound holds either way.
if {[info exists ::env(NCS_MAX_WIRE_UM)]} {
  repair_design -max_wire_length $::env(NCS_MAX_WIRE_UM) -slew_margin 20 -cap_margin 20
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
}

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# Count hold buffers in front of the SRAMs
set sram_buffers 0
set sram_pins 0
foreach entry $::ncs_macro_clocks {
  if {![string match fakeram_* [[[$block findInst [lindex $entry 0]] getMaster] getName]]} {
    continue
  }
  foreach pin [[$block findInst [lindex $entry 0]] getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    incr sram_pins
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr sram_buffers
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}
set all_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all_buffers
  }
}
utl::info FLW 844 "Hold repair: $sram_buffers buffers on $sram_pins SRAM input pins, $all_buffers in all."
