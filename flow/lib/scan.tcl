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
