# Scan insertion on ASAP7 scan flops

# Follow a clock net back through clock gates and buffers to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the net on an instance pin, making one if the pin is open
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Swap functional flops for scan flops
# Run this on the synthesised database before any constraint is read.
# OpenSTA drops a deleted instance from the pin lists of the exceptions that
# name it, and an exception whose list becomes empty then covers every path.
# Synchroniser first stages stay plain flops, so no chain ends on one and the
# constraints can name them.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive tail]} {
      continue
    }
    if {[string match */stage1* $name]} {
      incr kept
      continue
    }
    set master [$db findMaster SDFH${drive}_$tail]
    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 801 "Scan: $swapped flops swapped for SDFH, $kept synchroniser first stages kept."
  return $swapped
}

# Map a location to (along the scan pin edge, away from it)
proc scan_edge_frame {edge x y die} {
  lassign $die left bottom right top
  switch $edge {
    south { return [list $x [expr {$y - $bottom}]] }
    north { return [list $x [expr {$top - $y}]] }
    west { return [list $y [expr {$x - $left}]] }
    east { return [list $y [expr {$right - $x}]] }
  }
}

# Order flops into chains
# Each chain takes one strip at right angles to the pin edge and snakes
# through columns about 4 um wide, out from the edge and back, so that it
# starts and ends near its ports.
proc scan_order {flops count edge die} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lassign [scan_edge_frame $edge $x $y $die] along away
    lappend placed [list $along $away $inst]
  }
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    set width [expr {([lindex $strip end 0] - [lindex $strip 0 0]) / 1000.0}]
    set columns [expr {2 * max(1, round($width / 8.0))}]
    set size [llength $strip]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $strip [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2} {
        set part [lsort -real -decreasing -index 1 $part]
      } else {
        set part [lsort -real -increasing -index 1 $part]
      }
      foreach entry $part {
        lappend order [lindex $entry 2]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Place a new cell next to a port
proc scan_near_port {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Return the net after the input port's buffer, adding the buffer if needed
proc scan_input_start {bterm index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [scan_pin_net $inst Y]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $net
  scan_near_port $buffer $bterm
  return [scan_pin_net $buffer Y]
}

# Drive the output port through a buffer, dropping its tie cell
proc scan_output_end {bterm index net} {
  set block [ord::get_db_block]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set outer [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $outer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  scan_near_port $buffer $bterm
}

# Stitch the chains by location
# chain_clocks names the clock of each chain in port order, for example
# {clk clk clk clk clk fe_clk}, from scan port first on. Flops on other
# clocks are left out.
proc scan_stitch {chain_clocks {first 0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set frame [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Group scan flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
  }
  dict for {clock flops} $domains {
    if {$clock ni $chain_clocks} {
      utl::warn FLW 802 "Scan: [llength $flops] flops on clock '$clock' have no chain."
    }
  }

  # Find the pin edge and the ports of each clock, in order along the edge
  set ports {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set box [$scan_in getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
      [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    lassign [scan_edge_frame $edge $x $y $frame] along
    dict lappend ports $clock [list $along $index $edge]
  }

  # Order and connect each clock's chains
  set longest 0
  dict for {clock entries} $ports {
    set entries [lsort -real -index 0 $entries]
    set edge [lindex $entries 0 2]
    set flops {}
    if {[dict exists $domains $clock]} {
      set flops [dict get $domains $clock]
    }
    set chains [scan_order $flops [llength $entries] $edge $frame]
    foreach entry $entries chain $chains {
      set index [lindex $entry 1]

      set previous [scan_input_start [$block findBTerm "scan_in\[$index\]"] $index]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [scan_pin_net $inst QN]
      }
      scan_output_end [$block findBTerm "scan_out\[$index\]"] $index $previous

      set longest [expr {max($longest, [llength $chain])}]
      utl::info FLW 803 "Scan: chain $index on $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]."
    }
  }
  if {$longest > 1000} {
    utl::warn FLW 804 "Scan: the longest chain has $longest flops."
  }
}

# Follow a scan net through buffers to the scan inputs and ports it reaches
# Returns {kind object} pairs (flop, block, port or end) and appends every
# buffer passed to the list named by passed.
proc scan_reach {net passed_name ends} {
  upvar $passed_name passed
  set found {}
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set further {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$inst in $ends} {
          lappend found [list end $inst]
        } elseif {[$master isBlock]} {
          lappend found [list block $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend passed $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set front $further
  }
  return $found
}

# Order a clock subtree's leaves for the scan chains
# Below a node whose flops span less than span_um, the leaves are taken
# latest first, so that every link there goes from a later-clocked leaf to
# an earlier one. Above it, children follow the tree, latest first. The walk
# goes on through clock gates, whose flops share the chains of their clock.
proc scan_tree_leaves {net leaves span_um visited_name} {
  upvar $visited_name visited
  if {[info exists visited([$net getName])]} {
    return {}
  }
  set visited([$net getName]) 1
  set children {}
  if {[dict exists $leaves [$net getName]]} {
    lappend children [list [$net getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {[[$inst getMaster] isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && !$gate)} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set below [scan_tree_leaves [$output getNet] $leaves $span_um visited]
        if {[llength $below]} {
          lappend children $below
        }
      }
    }
  }

  # Find the subtree's span and mean arrival
  set all [concat {*}$children]
  if {![llength $all]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach leaf $all {
    lassign [dict get $leaves $leaf box] left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 2.0}]
  if {$span <= $span_um} {
    return [lsort -decreasing -command [list scan_leaf_compare $leaves] $all]
  }
  set keyed {}
  foreach child $children {
    set sum 0.0
    foreach leaf $child {
      set sum [expr {$sum + [dict get $leaves $leaf arrival]}]
    }
    lappend keyed [list [expr {$sum / [llength $child]}] $child]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

# Compare two leaves by arrival
proc scan_leaf_compare {leaves first second} {
  set a [dict get $leaves $first arrival]
  set b [dict get $leaves $second arrival]
  expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

# Distance between an instance and a point, in um
proc scan_distance {inst x y} {
  lassign [$inst getLocation] at_x at_y
  expr {(abs($at_x - $x) + abs($at_y - $y)) / 1000.0}
}

# Best assignment of parts to chains by port distance, for a few chains
proc scan_assign {costs} {
  set count [llength $costs]
  set best_cost 1e18
  set best {}
  set stack [list [list {} 0.0]]
  while {[llength $stack]} {
    set top [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign $top taken cost
    if {$cost >= $best_cost} {
      continue
    }
    set part [llength $taken]
    if {$part == $count} {
      set best $taken
      set best_cost $cost
      continue
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      if {$chain ni $taken} {
        lappend stack [list [concat $taken $chain] [expr {$cost + [lindex $costs $part $chain]}]]
      }
    }
  }
  return $best
}

# Order flops by a nearest-neighbour walk from a point
proc scan_walk {insts x y} {
  set order {}
  while {[llength $insts]} {
    set nearest 0
    set nearest_distance 1e18
    for {set i 0} {$i < [llength $insts]} {incr i} {
      set distance [scan_distance [lindex $insts $i] $x $y]
      if {$distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    set inst [lindex $insts $nearest]
    set insts [lreplace $insts $nearest $nearest]
    lassign [$inst getLocation] x y
    lappend order $inst
  }
  return $order
}

# Start and end a chain on the leaves nearest its port buffers
# The scan ports have 700 ps of external delay in functional mode, so a
# chain that ends far from its output buffer can miss setup there. The leaf
# nearest each buffer moves to that end of the chain, which costs up to two
# links between leaves that are not neighbours in the tree.
proc scan_port_ends {part leaf_of in_x in_y out_x out_y} {
  set runs {}
  set run {}
  foreach inst $part {
    if {[llength $run] && [dict get $leaf_of [lindex $run 0]] ne [dict get $leaf_of $inst]} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
  }
  lappend runs $run
  if {[llength $runs] < 3} {
    return $part
  }

  foreach end {last first} {
    if {$end eq "last"} {
      lassign [list $out_x $out_y] x y
    } else {
      lassign [list $in_x $in_y] x y
    }
    set best 0
    set best_distance 1e18
    set candidates [expr {$end eq "last" ? [llength $runs] : [llength $runs] - 1}]
    for {set i 0} {$i < $candidates} {incr i} {
      foreach inst [lindex $runs $i] {
        set distance [scan_distance $inst $x $y]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
    }
    set chosen [lindex $runs $best]
    set runs [lreplace $runs $best $best]
    if {$end eq "last"} {
      lappend runs [lreverse [scan_walk $chosen $x $y]]
    } else {
      set runs [linsert $runs 0 [scan_walk $chosen $x $y]]
    }
  }
  return [concat {*}$runs]
}

# Re-order the chains along the built clock tree
# Flops of one clock leaf stay together, in a short path, and the leaves
# follow the tree. Each clock's flops are shared out again over its chains
# in equal parts, each given to the chain whose ports are closest. The port
# buffers stay, and buffers left without a load on the old links are removed.
proc scan_reorder {{span_um 30.0}} {
  set block [ord::get_db_block]

  # Trace every chain of this level's own flops
  set chains {}
  set passed {}
  set index 0
  while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set input_buffer ""
    if {[$scan_in getNet] ne "NULL"} {
      foreach iterm [[$scan_in getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set input_buffer [$iterm getInst]
        }
      }
    }
    set output_buffer ""
    if {$scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
      set driver [[$scan_out getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set output_buffer [$driver getInst]
      }
    }
    if {$input_buffer eq "" || $output_buffer eq ""} {
      incr index
      continue
    }
    set head [[$input_buffer findITerm Y] getNet]
    set net $head
    set flops {}
    set problem ""
    set trail {}
    while {1} {
      set next [scan_reach $net trail [list $output_buffer]]
      if {[llength $next] != 1} {
        set problem "[llength $next] elements follow [$net getName]"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "end"} {
        break
      }
      if {$kind ne "flop" || [llength $flops] > 100000} {
        set problem "the chain reaches a $kind"
        break
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    if {$problem ne "" || ![llength $flops]} {
      utl::info FLW 805 "Scan: chain $index left as it is: $problem."
      incr index
      continue
    }
    lappend passed {*}$trail
    set clock [scan_clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
    dict set chains $index [dict create clock $clock head $head output $output_buffer \
      input $input_buffer flops $flops]
    incr index
  }

  # Group the chains by clock
  set domains {}
  dict for {index chain} $chains {
    dict lappend domains [dict get $chain clock] $index
  }

  dict for {clock indices} $domains {
    # Collect the leaves with their flops, box and fast corner arrival
    set leaves {}
    set members {}
    set total 0
    foreach index $indices {
      foreach inst [dict get $chains $index flops] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend members $leaf $inst
        incr total
      }
    }
    dict for {leaf insts} $members {
      set sum 0.0
      set xs {}
      set ys {}
      foreach inst $insts {
        set pin [sta::find_pin [$inst getName]/CLK]
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / 1000.0}]
        lappend ys [expr {$y / 1000.0}]
      }
      dict set leaves $leaf [dict create insts $insts arrival [expr {$sum / [llength $insts]}] \
        box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
    }

    # Walk the tree from the clock port
    array unset visited
    set order [scan_tree_leaves [[$block findBTerm $clock] getNet] $leaves $span_um visited]
    set missing {}
    foreach leaf [dict keys $leaves] {
      if {$leaf ni $order} {
        lappend missing $leaf
      }
    }
    lappend order {*}[lsort -decreasing -command [list scan_leaf_compare $leaves] $missing]

    # Snake through each leaf from the flop nearest the one before
    set sequence {}
    set leaf_of {}
    lassign [[dict get $chains [lindex $indices 0] input] getLocation] x y
    foreach leaf $order {
      foreach inst [scan_walk [dict get $leaves $leaf insts] $x $y] {
        lappend sequence $inst
        dict set leaf_of $inst $leaf
      }
      lassign [[lindex $sequence end] getLocation] x y
    }

    # Cut the sequence into equal parts and give each to a chain
    set count [llength $indices]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
      lappend parts [lrange $sequence [expr {$part * $total / $count}] \
        [expr {($part + 1) * $total / $count - 1}]]
    }
    set costs {}
    foreach part $parts {
      set row {}
      foreach index $indices {
        lassign [[dict get $chains $index input] getLocation] in_x in_y
        lassign [[dict get $chains $index output] getLocation] out_x out_y
        lappend row [expr {[scan_distance [lindex $part 0] $in_x $in_y] + [scan_distance [lindex $part end] $out_x $out_y]}]
      }
      lappend costs $row
    }
    set assignment [scan_assign $costs]

    # Stitch each chain through its QN outputs
    foreach part $parts chain_slot $assignment {
      set index [lindex $indices $chain_slot]
      lassign [[dict get $chains $index input] getLocation] in_x in_y
      lassign [[dict get $chains $index output] getLocation] out_x out_y
      set part [scan_port_ends $part $leaf_of $in_x $in_y $out_x $out_y]
      set previous [dict get $chains $index head]
      foreach inst $part {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [scan_pin_net $inst QN]
      }
      set end [[dict get $chains $index output] findITerm A]
      $end disconnect
      $end connect $previous

      # Count the links between leaves and the worst arrival step
      set links 0
      set worst -1e9
      for {set i 1} {$i < [llength $part]} {incr i} {
        set from [dict get $leaf_of [lindex $part [expr {$i - 1}]]]
        set to [dict get $leaf_of [lindex $part $i]]
        if {$from ne $to} {
          incr links
          set step [expr {[dict get $leaves $to arrival] - [dict get $leaves $from arrival]}]
          set worst [expr {max($worst, $step)}]
        }
      }
      set used [llength [lsort -unique [lmap inst $part {dict get $leaf_of $inst}]]]
      if {!$links} {
        set worst 0.0
      }
      utl::info FLW 806 "Scan: chain $index on $clock, [llength $part] flops on $used leaves, $links links between leaves, worst arrival step [format %+.1f $worst] ps."
    }
  }

  # Remove buffers that the old links leave without a load
  # Remove them through the resizer, not odb. The resizer keeps the list of
  # drivers that the tree's own repair made, and only its own edits renew it,
  # so a buffer destroyed in the database stays on that list, and the next
  # repair_design can crash with signal 11 on its freed pin.
  # The resizer stops (EST-0104) on nets that the new links left without
  # parasitics, so the wires are estimated first.
  estimate_parasitics -placement
  set removed 0
  while {1} {
    set dead {}
    set kept {}
    foreach inst [lsort -unique $passed] {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        lappend kept $inst
      } else {
        lappend dead [$inst getName]
      }
    }
    if {![llength $dead]} {
      break
    }

    # Match every name first
    # Given no cell, remove_buffers strips every buffer, the clock tree too.
    set cells [get_cells $dead]
    if {[llength $cells] != [llength $dead]} {
      utl::error FLW 808 "Scan: [llength $dead] buffers to remove, but [llength $cells] cells found."
    }
    remove_buffers {*}$dead
    foreach name $dead {
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        utl::error FLW 809 "Scan: buffer $name was not removed."
      }
    }
    incr removed [llength $dead]
    set passed $kept
  }
  utl::info FLW 807 "Scan: $removed buffers removed from the old links."
}
