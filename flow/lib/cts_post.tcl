# Clock tree completion and timing repair

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
source /opt/signoff/sdc.tcl

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(NCS_SDC)
estimate_parasitics -placement
report_wns

# Pad the core clock to the shared insertion delay
# Every partition clocks its registers at the same mean delay after its clk
# pin, so that the top can balance all five partition pins at one latency.
# Buffers go between the clk port and the tree's first stage.
if {[info exists ::env(NCS_CLOCK_INSERTION_PS)]} {
  set target $::env(NCS_CLOCK_INSERTION_PS)
  set root [[$block findBTerm clk] getNet]
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pads 0
  set latency [mean_clock_arrival clk slow]
  utl::info FLW 841 "Clock tree: clk mean register arrival [format %.1f $latency] ps before padding, target $target ps."
  while {$latency < $target - 12.0} {
    set loads [$root getITerms]
    set pad [odb::dbInst_create $block $pad_master clock_pad_$pads]
    set net [odb::dbNet_create $block clock_pad_net_$pads]
    $net setSigType CLOCK
    foreach load $loads {
      $load connect $net
    }
    [$pad findITerm A] connect $root
    [$pad findITerm Y] connect $net
    set bterm [lindex [$root getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
    set y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $pad setLocation [expr {min($x, [[$block getCoreArea] xMax] - 2000)}] [expr {min($y, [[$block getCoreArea] yMax] - 2000)}]
    $pad setPlacementStatus PLACED
    incr pads
    estimate_parasitics -placement
    set latency [mean_clock_arrival clk slow]
  }
  global_connect
  utl::info FLW 842 "Clock tree: $pads pad buffers, clk mean register arrival [format %.1f $latency] ps."
}

# Collect the tree below a net through its buffers
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || ![string match {BUF*} [$master getName]]} {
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
# 25 fF clock pin would slow a shared leaf, and the buffer's input goes to
# the tree net whose arrival comes closest to the goal. The first choice
# assumes 25 ps through the buffer, and the next tries use the delay that
# was measured.
set macro_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach entry $::ncs_macro_clocks {
  lassign $entry name net_name early
  set pin [[$block findInst $name] findITerm clk]
  set goal [expr {[mean_clock_arrival clk slow] - $early}]
  lassign [$pin getAvgXY] found pin_x pin_y

  set buffer [odb::dbInst_create $block $macro_master clock_macro_$count]
  set macro_net [odb::dbNet_create $block clock_macro_net_$count]
  $macro_net setSigType CLOCK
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

  set through 25.0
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
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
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
  set input [$buffer findITerm A]
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
  set measured [get_property [sta::find_pin [$pin getName]] arrival_max_rise]
  utl::info FLW 843 "Clock tree: $name/clk from [$best getName] at [format %.1f $measured] ps, goal [format %.1f $goal] ps."
}
global_connect

# Read the constraints again on the finished tree
# The port budgets count from the mean register arrival, which the tree has
# just set.
read_sdc $::env(NCS_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_wns
report_worst_slack -min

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
