# Scan chain table and netlist of one level

set database $::env(NCS_DATABASE)
set out $::env(NCS_OUT)
file mkdir $out
read_db $database
set block [ord::get_db_block]
puts "scan_chains: [$block getName] from $database"

# Read the chain tables of the partitions
# Each row is: index length inversions clock first last.
set partition_chains {}
if {[info exists ::env(NCS_PARTITION_CHAINS)]} {
  foreach {master file} $::env(NCS_PARTITION_CHAINS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 6} {
        dict set partition_chains $master [lindex $line 0] [lrange $line 1 3]
      }
    }
    close $handle
  }
}

# Find the next chain element behind a net
# Buffers and inverters on the way are followed, and each inverter is
# counted, up to 64 stages (long-net and hold buffers string many on a top
# chain). The result is a list of {kind object inversions} for every scan
# input, partition scan input or port that the net reaches.
proc chain_successors {net} {
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set further {}
    foreach entry $front {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list partition [list $inst $index] $inversions]
          }
        } elseif {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further [list $output $inversions]
          }
        } elseif {[regexp {^INV} [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further [list $output [expr {$inversions + 1}]]
          }
        }
      }
    }
    set front $further
  }
  return $found
}

# Follow a clock net back to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Trace every chain from its scan input to its scan output
set errors 0
set chains {}
set chain_members {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set expected "scan_out\[$index\]"
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set members {}
  set clocks {}
  set ended 0
  set problem ""
  while {$net ne "NULL" && $length < 100000} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] chain elements follow net [$net getName]: [lmap item $next {lindex $item 0}]"
      break
    }
    lassign [lindex $next 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$object ne $expected} {
        set problem "the chain ends at $object"
      } else {
        set ended 1
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
      incr inversions
      lappend members [$object getName]
      lappend clocks [clock_port [[$object findITerm CLK] getNet]]
      set net [[$object findITerm QN] getNet]
      continue
    }
    lassign $object inst part
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_chains $master $part]} {
      set problem "no chain table for $master chain $part"
      break
    }
    lassign [dict get $partition_chains $master $part] part_length part_inversions part_clock
    incr length $part_length
    incr inversions $part_inversions
    lappend members "[$inst getName]/chain$part"
    lappend clocks [clock_port [[$inst findITerm $part_clock] getNet]]
    set net [[$inst findITerm "scan_out\[$part\]"] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {!$ended} {
    puts "scan_chains: chain $index is broken after $length flops: $problem"
    incr errors
  } elseif {$length == 0} {
    puts "scan_chains: chain $index holds no flop"
    incr errors
  } elseif {[llength $clocks] != 1} {
    puts "scan_chains: chain $index mixes clocks $clocks"
    incr errors
  } else {
    puts "scan_chains: chain $index, $length flops on $clocks, $inversions inversions, [lindex $members 0] to [lindex $members end]"
  }
  lappend chains [list $index $length $inversions [lindex $clocks 0] [lindex $members 0] [lindex $members end]]
  dict set chain_members $index $members
  incr index
}
if {$index == 0} {
  puts "scan_chains: the level has no scan_in port"
  incr errors
}

# Count the scan flops that no chain holds
set on_chains 0
dict for {chain members} $chain_members {
  foreach member $members {
    if {[$block findInst $member] ne "NULL"} {
      incr on_chains
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_chains: $on_chains of $scan_flops own scan flops are on a chain"
if {$on_chains != $scan_flops} {
  incr errors
}

# Write the chain table
set handle [open $out/chains.txt w]
foreach chain $chains {
  puts $handle $chain
}
close $handle

# Bypass one flop of the first chain in the self-test
# The table above still holds the intact length, so the shift must fail.
if {[info exists ::env(NCS_SELFTEST)] && $::env(NCS_SELFTEST) eq "1"} {
  set members [dict get $chain_members 0]
  set middle [expr {[llength $members] / 2}]
  set victim [$block findInst [lindex $members $middle]]
  set before [$block findInst [lindex $members [expr {$middle - 1}]]]
  if {$victim eq "NULL" || $before eq "NULL"} {
    puts "scan_chains: the self-test needs two own flops in the middle of chain 0"
    exit 1
  }
  set bypass [[$before findITerm SI] getNet]
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $bypass
  puts "scan_chains: self-test, [$victim getName] now shifts from the scan input of [$before getName]"
}

# Write the netlist
write_verilog $out/netlist.v

# Write the testbench's port declarations and the instance
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [$bterm getIoType]
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
    dict set widths $name [expr {$bit + 1}]
  }
}
set clock_ports {clk fe_clk cfg_clk}
set handle [open $out/ports.svh w]
puts $handle "localparam int CHAINS = [llength $chains];"
puts $handle "function automatic int chain_length(int chain);"
puts $handle "  case (chain)"
foreach chain $chains {
  puts $handle "    [lindex $chain 0]: return [lindex $chain 1];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
puts $handle "function automatic bit chain_inverts(int chain);"
puts $handle "  case (chain)"
foreach chain $chains {
  puts $handle "    [lindex $chain 0]: return [expr {[lindex $chain 2] % 2}];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$name in $clock_ports} {
    puts $handle "wire $name = shift_clock;"
  } elseif {$name eq "scan_en" || $name eq "test_mode"} {
    puts $handle "wire $name = 1'b1;"
  } elseif {$name eq "scan_in"} {
    puts $handle "wire $range$name = shift_in;"
  } elseif {$name eq "scan_out"} {
    puts $handle "wire $range$name;"
    puts $handle "assign shift_out = $name;"
  } elseif {[dict get $directions $name] eq "INPUT"} {
    puts $handle "wire $range$name = '0;"
  } else {
    puts $handle "wire $range$name;"
  }
  lappend connections "    .$name\($name\)"
}
puts $handle "[$block getName] dut (\n[join $connections ,\n]\n);"
close $handle
puts "scan_chains: wrote $out/netlist.v, chains.txt and ports.svh"

if {$errors} {
  puts "scan_chains: FAIL, $errors chain errors"
  exit 1
}
