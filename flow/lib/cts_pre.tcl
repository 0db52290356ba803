# Clock tree preparation

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock nets, nearly three times M5's, and
# the tree builder then adds stages that the routed tree does not need.
set_wire_rc -clock -layer M5

# Take the SRAM and partition clock pins off the clock nets
# The tree builder would put these macros on a tree of their own, clocked
# well apart from the registers. They are hung on the register tree after it
# is built, each at a point chosen for its schedule: an SRAM 40 ps ahead of
# the registers, a partition ahead by its own insertion delay.
set ::ncs_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    set early 40.0
  } elseif {$master in {ncs_slice ncs_feed}} {
    set early $::env(NCS_PARTITION_INSERTION_PS)
  } else {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::ncs_macro_clocks [list [$inst getName] [$net getName] $early]
  $pin disconnect
}
utl::info FLW 840 "Clock tree: [llength $::ncs_macro_clocks] macro clock pins held back."
