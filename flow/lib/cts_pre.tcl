# Clock tree preparation

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock nets, nearly three times M5's, and
# the tree builder then adds stages that the routed tree does not need.
set_wire_rc -clock -layer M5

# Read the partitions' register arrival from their views
# Each partition's views step records the mean arrival of its registers
# after its clk pin, on its extracted wires at the slow corner.
set ::ncs_partition_clocks {}
if {[info exists ::env(NCS_PARTITION_CLOCKS)]} {
  foreach file $::env(NCS_PARTITION_CLOCKS) {
    if {![file exists $file]} {
      utl::error FLW 847 "Clock tree: $file is missing; write the partition's views first."
    }
    set handle [open $file]
    set record {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\w+)\s+(\S+)\s*$} $line -> key value]} {
        dict set record $key $value
      }
    }
    close $handle
    foreach key {design registers arrival_ps} {
      if {![dict exists $record $key]} {
        utl::error FLW 847 "Clock tree: $file gives no $key."
      }
    }
    dict set ::ncs_partition_clocks [dict get $record design] $record
    utl::info FLW 839 "Clock tree: [dict get $record design] clocks [dict get $record registers] registers at [dict get $record arrival_ps] ps after its pin."
  }
}

# Take the SRAM and partition clock pins off the clock nets
# The tree builder would put these macros on a tree of their own, clocked
# well apart from the registers. They are hung on the register tree after it
# is built, each at a point chosen for its schedule: an SRAM 40 ps ahead of
# the registers, a partition ahead by its own insertion delay.
# An SRAM behind a clock gate keeps its pin on the gate, and the gate's
# clock pin is held back instead. Balanced as an ordinary sink, the gate
# would put the SRAM pin after the registers, since the only tree net near
# the SRAM's goal would then be the gate's own output.
source $::env(NCS_FLOW)/lib/clock_gates.tcl
set ::ncs_macro_clocks {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    set early 40.0
  } elseif {[[$inst getMaster] isBlock]} {
    if {![dict exists $::ncs_partition_clocks $master]} {
      utl::error FLW 848 "Clock tree: no register arrival for $master (NCS_PARTITION_CLOCKS)."
    }
    set early [dict get $::ncs_partition_clocks $master arrival_ps]
  } else {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [clock_gate_of $pin]
  if {$gate ne ""} {
    set loads [llength [[[$gate getFirstOutput] getNet] getITerms]]
    if {$loads != 2 || [[$gate getFirstOutput] getNet] ne [$pin getNet]} {
      utl::error FLW 849 "Clock tree: [$inst getName] shares its clock gate [$gate getName] with other loads."
    }
    set pin [$gate findITerm CLK]
    incr gated
  }
  set net [$pin getNet]
  lappend ::ncs_macro_clocks [list [$inst getName] [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] $early]
  $pin disconnect
}
utl::info FLW 840 "Clock tree: [llength $::ncs_macro_clocks] macro clock pins held back, $gated of them at their clock gate."
