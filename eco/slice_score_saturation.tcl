# Score saturation ECO on the closed slice

# Load both corners
define_corners slow fast
set platform $::env(FLOW_HOME)/platforms/asap7
foreach {corner tag} {slow SS fast FF} {
  foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_*.lib*] [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_*.lib*]] {
    if {![string match *FAKE* $file]} {
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(NCS_EXTRA_LIBS) {
    read_liberty -corner $corner $file
  }
}

read_db $::env(NCS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(NCS_SDC)
set_dont_use $::env(NCS_DONT_USE)

# Keep the change to LVT cells
set_dont_use {*_ASAP7_75t_SL}

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$db getDbuPerMicron]
set out $::env(NCS_ECO)
file mkdir $out

# Time the layout on its extracted wires
proc time_layout {stage spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  puts [format "ECO: %s: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $stage $setup $hold]
  return [list $setup $hold]
}

# Time the closed slice elsewhere
# Its figures come from its sign-off run. extract_parasitics in this session
# would rewrite every routed wire of the database into another form before
# the router reads it, and the router then finds violations all over.

# Record the closed slice's cells
# Fill, decap and tap cells are physical only and are not counted.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE"}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set bound [expr {[dict size $start_cells] / 100}]
puts "ECO: closed slice has [dict size $start_cells] standard cells, 1% is $bound"

# Keep global routing open for the changed nets
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

# Find the closed netlist's objects by name
# Names in the database escape the brackets of bus bits.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 900 "ECO: no cell $name in the closed slice."
  }
  return $inst
}

proc pin_net {cell pin} {
  set net [[[find_cell $cell] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 901 "ECO: $cell/$pin is not connected."
  }
  return $net
}

# Collect the nets that the new logic reads
# Flops give only QN, so the register bits are read inverted.
set nets [dict create]
dict set nets ring_n [pin_net "u_score/ring\[131\]\$_DFFE_PP_" QN]
dict set nets square_n [pin_net "u_score/square_q\[32\]\$_DFF_P_" QN]
dict set nets first_n [pin_net "u_score/sum_first\$_SDFF_PN0_" QN]
dict set nets active_n [pin_net "u_score/sum_active\$_SDFF_PN0_" QN]
dict set nets final_n [pin_net "u_score/sum_final\$_SDFF_PN0_" QN]
dict set nets clock_ring [pin_net "u_score/ring\[131\]\$_DFFE_PP_" CLK]

# Find energy[32]
# The top bit of the sum feeds both ring[0][32] (flat bit 32) and
# score_data[23], each through its enable gate, so it is the one net that
# the two gates share.
proc gate_inputs {cell} {
  set driver [[[find_cell $cell] findITerm D] getNet]
  set gate [[$driver getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return $inputs
}

set shared {}
foreach net [gate_inputs "u_score/ring\[32\]\$_DFFE_PP_"] {
  if {$net in [gate_inputs "u_score/score_data\[23\]\$_DFFE_PP_"]} {
    lappend shared $net
  }
}
if {[llength $shared] != 1} {
  utl::error FLW 902 "ECO: ring\[32\] and score_data\[23\] share [llength $shared] nets, not energy\[32\] alone."
}
dict set nets energy [lindex $shared 0]
puts "ECO: energy\[32\] is [[dict get $nets energy] getName]"

# Add a cell, connecting its pins to nets by symbol
# A symbol that is not yet a net becomes a new net of u_score. Gates take
# the prefix saturation_, because Verilog readers refuse a cell and a net of
# one name.
set added {}
proc add_cell {master name pins} {
  set lib_cell [$::db findMaster ${master}_ASAP7_75t_L]
  set inst [odb::dbInst_create $::block $lib_cell [escaped u_score/$name]]
  foreach {pin symbol} $pins {
    if {![dict exists $::nets $symbol]} {
      set net [odb::dbNet_create $::block [escaped u_score/$symbol]]
      if {$net eq "NULL"} {
        utl::error FLW 905 "ECO: net u_score/$symbol exists already."
      }
      dict set ::nets $symbol $net
    }
    [$inst findITerm $pin] connect [dict get $::nets $symbol]
  }
  lappend ::added $inst
  return $inst
}

# Form energy_over
# The carry out of the 33-bit lane sum is the majority of ring[3][32],
# square_q[32] and !energy[32], taken here on the inverted bits.
add_cell MAJx2 saturation_carry {A ring_n B square_n C energy Y carry_n}
add_cell NAND2x1 saturation_carry_or_ring {A carry_n B ring_over_n3 Y carry_or_ring}
add_cell NAND2x1 saturation_energy_over {A first_n B carry_or_ring Y energy_over_n}

# Shift the lane flags with the ring
add_cell INVx1 saturation_sum_active {A active_n Y sum_active}
add_cell AOI22x1 saturation_ring_over_next0 {A1 sum_active A2 energy_over_n B1 active_n B2 ring_over_n0 Y ring_over_next0}
for {set lane 1} {$lane < 4} {incr lane} {
  set previous [expr {$lane - 1}]
  add_cell AOI22x1 saturation_ring_over_next$lane [list A1 sum_active A2 ring_over_n$previous B1 active_n B2 ring_over_n$lane Y ring_over_next$lane]
}

# Add the lane flag flops
# They are plain flops on the ring's clock leaf, outside the scan chains.
for {set lane 0} {$lane < 4} {incr lane} {
  add_cell DFFHQNx1 "ring_over\[$lane\]\$_DFFE_PP_" [list CLK clock_ring D ring_over_next$lane QN ring_over_n$lane]
}

# Saturate the score
# Each score_data flop loads through an enable gate (sum_active &
# sum_final ? energy : score_data). An OR in front of D adds all ones when
# energy_over is set on the lane's final step.
add_cell NOR3x1 saturation_final_step {A energy_over_n B active_n C final_n Y saturate}
for {set bit 0} {$bit < 24} {incr bit} {
  set flop [find_cell "u_score/score_data\[$bit\]\$_DFFE_PP_"]
  set data [$flop findITerm D]
  dict set nets score_next$bit [$data getNet]
  $data disconnect
  add_cell OR2x2 saturation_score$bit [list A score_next$bit B saturate Y score_saturated$bit]
  $data connect [dict get $nets score_saturated$bit]
}
puts "ECO: [llength $added] cells added"

# Place each new cell at the centre of the cells that it connects to
# Cells joined only to new cells follow them, in later passes.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend result $cell
      }
    }
  }
  return $result
}

set unplaced $added
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set cells [neighbours $inst]
    if {![llength $cells]} {
      lappend left $inst
      continue
    }
    set x 0
    set y 0
    foreach cell $cells {
      set box [$cell getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 903 "ECO: [llength $left] new cells connect to nothing placed."
  }
  set unplaced $left
}

# Free the sites around new cells
# Only fill and decap cells within 1 um across and two rows up or down go.
proc free_sites {cells} {
  set reach_x $::micron
  set reach_y [expr {2 * 270}]
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                       [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set removed 0
  foreach fill [$::block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$fill getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "ECO: $removed fill and decap cells removed"
}

# Legalise the given cells alone
# Every other cell is FIRM for the placer and gets its own status back.
proc legalise {cells} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {$inst ni $cells} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {inst state} $status {
    $inst setPlacementStatus $state
  }
  check_placement -verbose
}

free_sites $added
legalise $added

# Repair what the change broke, ahead of routing
# Placement estimates stand in for the wires here. Every cell of the closed
# slice, and every net that no new cell touches, is held with dont_touch, so
# only the new logic is sized or buffered.
source $platform/setRC.tcl
estimate_parasitics -placement
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "ECO: placed: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup $hold]
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay max -corner slow -format end -group_path_count 10

set new_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [$iterm getNet] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net]} {
    $net setDoNotTouch 1
  }
}
set held [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    $inst setDoNotTouch 1
    dict set held $inst 1
  }
}
repair_design
repair_timing -setup -hold -hold_margin 15 -skip_pin_swap -skip_gate_cloning
set repairs {}
foreach inst [$block getInsts] {
  if {[dict exists $held $inst]} {
    $inst setDoNotTouch 0
  } elseif {$inst ni $added} {
    lappend repairs $inst
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "ECO: [llength $repairs] repair cells added"

# Legalise the new cells again
# Repair may have sized a new gate up over its neighbours.
lappend added {*}$repairs
free_sites $added
legalise $added

# Copy a wire with every path of the given type
# The detailed router takes a net as fixed from the type of its wire's first
# path. A branch, short or virtual path becomes a plain path that starts at
# its junction, which writes the same DEF. The decoder gives a patch
# rectangle only through reference arguments, so its offsets are read from
# the raw opcodes (14 is a rectangle, with three operands).
proc copy_wire {net type} {
  set wire [$net getWire]
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                       [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set junctions [dict create]
  set rect_index 0
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        set path_index [llength $steps]
        lappend steps [list path [$decoder getLayer]]
      }
      1 -
      2 -
      3 {
        set path_index [llength $steps]
        lappend steps [list path [$decoder getLayer]]
        lappend steps [list point {*}[dict get $junctions [$decoder getJunctionValue]]]
      }
      4 {
        set point [$decoder getPoint]
        dict set junctions [$decoder getJunctionId] $point
        lappend steps [list point {*}$point]
      }
      5 {
        set point [$decoder getPoint_ext]
        dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
        lappend steps [list point {*}$point]
      }
      6 {
        dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
        lappend steps [list via [$decoder getVia]]
      }
      7 {
        dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
        lappend steps [list tech_via [$decoder getTechVia]]
      }
      8 {
        lappend steps [list rect {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lset steps $path_index [list path [lindex $steps $path_index 1] [$decoder getRule]] }
      default { utl::error FLW 907 "ECO: wire of [$net getName] has opcode $opcode, which is not copied." }
    }
  }

  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set values [lassign $step kind]
    switch -- $kind {
      path { $encoder newPath [lindex $values 0] $type {*}[lrange $values 1 end] }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia [lindex $values 0] }
      tech_via { $encoder addTechVia [lindex $values 0] }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [lindex $values 0] }
      bterm { $encoder addBTerm [lindex $values 0] }
    }
  }
  $encoder end
  $net setWireType $type
}

# Read a wire as a list of opcodes and operands
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set key {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend key [expr {[$wire getOpcode $index] & 0x1f}] [$wire getData $index]
  }
  return $key
}

# Check whether a wire comes near a new cell on M1 or M2
# New cells carry pins and obstructions on M1, V1 and M2, so a held wire
# there would short with them. Segments and the vias at their ends are taken
# as boxes, each point widened by the margin.
proc crosses_cells {net boxes margin} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  set junctions [dict create]
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set previous [dict get $junctions [$decoder getJunctionValue]]
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set junctions [$decoder getJunctionId] $point
        set from [expr {[llength $previous] ? $previous : $point}]
        if {$layer in {M1 M2} && [near_boxes [concat $from $point] $boxes $margin]} {
          return 1
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
        dict set junctions [$decoder getJunctionId] $previous
        if {[llength $previous] && [[$via getBottomLayer] getName] in {M1 M2} &&
            [near_boxes [concat $previous $previous] $boxes $margin]} {
          return 1
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  return 0
}

proc near_boxes {segment boxes margin} {
  lassign $segment x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {min($x1, $x2) - $margin < $bx2 && max($x1, $x2) + $margin > $bx1 &&
        min($y1, $y2) - $margin < $by2 && max($y1, $y2) + $margin > $by1} {
      return 1
    }
  }
  return 0
}

# Route the changed nets
# Global routing gives new guides to the changed nets alone and removes
# their wires. Every other wire is held as FIXED, so that the detailed router
# routes the open nets around it and rips up nothing else. Two kinds stay
# free: wires near a new cell on M1 or M2, and the clock root with its
# non-default rule, because in a new session the router finds spacing
# markers between it and the supply straps.
global_connect
global_route -end_incremental
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The margin is the longest M2 spacing rule (31 nm end to end) and half a
# via pad (about 20 nm): a wire further off cannot break a rule with a new
# cell's shapes, and holding it leaves the router less to rip up.
set margin [expr {$micron / 20}]
set open 0
set held {}
set free {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
  } elseif {[$net getNonDefaultRule] eq "NULL" && ![crosses_cells $net $boxes $margin]} {
    lappend held $net
  } else {
    lappend free $net
  }
}
puts "ECO: $open changed nets without wires, [llength $held] wires held, [llength $free] free"

# Keep the changed nets a track off other wires on M4
# On the next track a changed wire adds coupling to an untouched neighbour,
# and with it delay on paths that the change does not touch. The rule is
# held to M4, which runs over the cells: on M3 it also reaches the pins, and
# there the router either left spacing violations at a new net's pin or
# moved untouched wires near the new cells to make room
# (runs/slice-eco-5.rst).
create_ndr -name eco_spacing -spacing {M4 *2}
set rule [$block findNonDefaultRule eco_spacing]
set spaced 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    $net setNonDefaultRule $rule
    incr spaced
  }
}
puts "ECO: $spaced changed nets take double spacing on M4"
foreach net $held {
  copy_wire $net FIXED
}
set keys [dict create]
foreach net [concat $held $free] {
  dict set keys $net [wire_key $net]
}
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO: $violations router violations left"

# Count the untouched wires that the router changed
set rewired {}
dict for {net key} $keys {
  if {[wire_key $net] ne $key} {
    lappend rewired [$net getName]
  }
}
puts "ECO: [llength $rewired] wires of untouched nets changed ([join $rewired {, }])"

# Give the held wires back their type
foreach net $held {
  copy_wire $net ROUTED
}

# Fill the freed sites again
# A gap beside an SLVT cell takes the SLVT fillers, as in the flow's own fill.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Count the change against the closed slice
set added_count 0
set resized 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added_count
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_cells [expr {$added_count + $removed + $resized + $moved}]
puts "ECO: cells added $added_count, removed $removed, resized $resized, moved $moved"
puts "ECO: $changed_cells cells changed against a bound of $bound (1% of [dict size $start_cells])"

# Write the ECO'd slice
write_db $out/6_eco.odb
write_def $out/6_eco.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_eco.v
write_sdc $out/6_eco.sdc
lassign [time_layout "ECO'd slice" $out/6_eco.spef] end_setup end_hold
puts [format "ECO: ECO'd slice: setup WNS %.1f ps, hold WNS %.1f ps" $end_setup $end_hold]
if {$changed_cells > $bound} {
  utl::error FLW 904 "ECO: $changed_cells cells changed, over the bound of $bound."
}
if {$violations > 0} {
  utl::error FLW 906 "ECO: the router left $violations violations."
}
