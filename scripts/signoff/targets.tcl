# Specification targets outside the sign-off command

set root [file normalize [file join [file dirname [info script]] ../..]]
set selftest [expr {[info exists ::env(NCS_SELFTEST)] && $::env(NCS_SELFTEST) eq "1"}]
set flow_build [expr {[info exists ::env(NCS_FLOW_BUILD)] ? $::env(NCS_FLOW_BUILD) : "$root/build/flow"}]
set failures {}

proc fail {check text} {
  puts "FAIL $check: $text"
  lappend ::failures $check
}

proc pass {check text} {
  puts "pass $check: $text"
}

# Find a level's database
# NCS_<LEVEL>_DATABASE names it. Otherwise the first of the stages that
# exists is taken (NCS_STAGE, by default the final and then the placed one).
proc level_path {level stages variable} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  foreach stage $stages {
    set path $::flow_build/$level/results/asap7/$level/base/$stage.odb
    if {[file exists $path]} {
      return $path
    }
  }
  return $::flow_build/$level/results/asap7/$level/base/[lindex $stages 0].odb
}

# Open a database once for each use
# The self-test plants different faults in the placed and the current
# database, so it opens the file twice when both are the same.
set loaded {}
proc open_block {path use} {
  if {!$::selftest} {
    set use any
  }
  if {[dict exists $::loaded "$use $path"]} {
    return [dict get $::loaded "$use $path"]
  }
  if {![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  dict set ::loaded "$use $path" $block
  return $block
}

# Load every level
set stages [expr {[info exists ::env(NCS_STAGE)] ? $::env(NCS_STAGE) : {6_final 3_place}}]
set levels {slice ncs_slice feed ncs_feed top ncs_top}
set blocks {}
set placed {}
foreach {level design} $levels {
  set upper [string toupper $level]
  set path [level_path $level $stages NCS_${upper}_DATABASE]
  set block [open_block $path current]
  if {$block eq ""} {
    puts "FAIL load: no database for $level at $path"
    exit 1
  }
  if {[$block getName] ne $design} {
    puts "FAIL load: $path holds [$block getName], not $design"
    exit 1
  }
  dict set blocks $level $block
  puts "$level: $path"
  if {$level ne "top"} {
    set path [level_path $level 3_place NCS_${upper}_PLACED]
    set block [open_block $path placed]
    if {$block eq ""} {
      puts "FAIL load: no placed database for $level at $path"
      exit 1
    }
    dict set placed $level $block
    puts "$level placed: $path"
  }
}

proc micron {block} {
  return [expr {double([[[$block getDataBase] getTech] getDbUnitsPerMicron])}]
}

# Cells that are only physical
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Plant one fault for every check in the self-test
if {$selftest} {
  puts "Self-test: planting one fault for every check"
  set slice [dict get $blocks slice]
  set feed [dict get $blocks feed]
  set top [dict get $blocks top]

  # Turn 40% of the top's cells into SLVT
  set count 0
  set cells [lsearch -all -inline -not [lmap inst [$top getInsts] {expr {[[$inst getMaster] isBlock] ? "" : $inst}}] {}]
  foreach inst [lrange $cells 0 [expr {[llength $cells] * 2 / 5}]] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
      set master [[$top getDataBase] findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr count
      }
    }
  }
  puts "Self-test: $count top cells swapped to SLVT"

  # Add 20,000 unconnected cells to the feed
  set inverter [[$feed getDataBase] findMaster INVx1_ASAP7_75t_L]
  for {set index 0} {$index < 20000} {incr index} {
    odb::dbInst_create $feed $inverter selftest_spare_$index
  }
  puts "Self-test: 20000 cells added to the feed"

  # Remove half of the placed slice's cells
  set count 0
  set visit 0
  set slice_placed [dict get $placed slice]
  foreach inst [$slice_placed getInsts] {
    if {![[$inst getMaster] isBlock] && [incr visit] % 2} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "Self-test: $count placed slice cells removed"

  # Widen a channel and make the outline taller
  set slice2 [$top findInst u_slice2]
  lassign [$slice2 getLocation] x y
  $slice2 setPlacementStatus PLACED
  $slice2 setLocation [expr {$x + round(5 * [micron $top])}] $y
  set die [$top getDieArea]
  set taller [odb::new_Rect]
  odb::Rect_init $taller [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(10 * [micron $top])}]
  $top setDieArea $taller
  puts "Self-test: u_slice2 moved 5 um east, die 10 um taller"

  # Move one pin of each level to a wrong edge
  foreach {level name} {slice {smp_data[0]} feed {smp_w_data[0]} top {scan_in[0]}} {
    set block [dict get $blocks $level]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $middle [expr {[$die yMax] - 96}] [expr {$middle + 24}] [$die yMax]
  }
  puts "Self-test: slice smp_data\[0\], feed smp_w_data\[0\] and top scan_in\[0\] moved to the north edge"

  # Route a signal on M7 through the first band
  set tech [[$top getDataBase] getTech]
  set net [$top findNet cmd_valid]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M7] ROUTED
  $encoder addPoint [expr {round(4 * [micron $top])}] [expr {round(10 * [micron $top])}]
  $encoder addPoint [expr {round(4 * [micron $top])}] [expr {round(30 * [micron $top])}]
  $encoder end
  puts "Self-test: cmd_valid routed on M7 at x = 4 um"

  # Remove one SRAM of the feed
  foreach inst [$feed getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      puts "Self-test: [$inst getName] removed"
      odb::dbInst_destroy $inst
      break
    }
  }

  # Add a register in front of one sample pin of u_slice3
  set pin [[$top findInst u_slice3] findITerm {smp_data[0]}]
  set clock [[[$top findInst u_slice3] findITerm clk] getNet]
  set source [$pin getNet]
  set retimed [odb::dbNet_create $top selftest_retimed]
  set flop [odb::dbInst_create $top [[$top getDataBase] findMaster DFFHQNx1_ASAP7_75t_L] selftest_flop]
  $pin disconnect
  $pin connect $retimed
  [$flop findITerm D] connect $source
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $retimed
  puts "Self-test: a register added before u_slice3 smp_data\[0\]"

  # Read the IR figures from the bad reports
  set ::env(NCS_IR_REPORTS) [list \
    slice $root/tests/cases/signoff_targets/slice_report.json \
    feed $root/tests/cases/signoff_targets/feed_report.json \
    top $root/tests/cases/signoff_targets/top_report.json]
}

# Count standard cells, SLVT cells and SRAMs of one level
proc census {block} {
  set cells 0
  set slvt 0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "fakeram_256x64"} {
        incr srams
      }
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $srams]
}

# Check the SLVT share
set slvt_limit 25.0
foreach {level design} $levels {
  lassign [census [dict get $blocks $level]] cells slvt srams
  dict set census $level [list $cells $srams]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  set text "$level has $slvt SLVT cells of $cells ([format %.1f $share]%, at most $slvt_limit%)"
  if {$cells == 0 || $share > $slvt_limit} {
    fail slvt $text
  } else {
    pass slvt $text
  }
}

# Check the placed utilization of each partition
# Cells, taps and macros over the core area, as the flow's placement report
# counts them. The tolerance of 2 points is derived in doc/specification.rst.
set utilization_tolerance 2.0
foreach {level target} {slice 54.0 feed 52.0} {
  set block [dict get $placed $level]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  set text "$level placed at [format %.1f $utilization]%, target $target% +/- $utilization_tolerance"
  if {abs($utilization - $target) > $utilization_tolerance} {
    fail utilization $text
  } else {
    pass utilization $text
  }
}

# Check the channels between partitions
# Two partitions that face each other across a gap with no third one in it
# form a channel.
set top [dict get $blocks top]
set scale [micron $top]
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] in {ncs_slice ncs_feed}} {
    lappend partitions $inst
  }
}
proc overlap {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) - max($low1, $low2)}]
}
set channel_limit 12.0
set channels 0
foreach first $partitions {
  foreach second $partitions {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
      set gap [expr {-[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]]}]
      set region [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0} {
      set gap [expr {-[overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]]}]
      set region [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    } else {
      continue
    }
    if {$gap <= 0} {
      continue
    }
    lassign $region x0 y0 x1 y1
    set blocked 0
    foreach third $partitions {
      set c [$third getBBox]
      if {$third ne $first && $third ne $second &&
          [overlap $x0 $x1 [$c xMin] [$c xMax]] > 0 && [overlap $y0 $y1 [$c yMin] [$c yMax]] > 0} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    set width [expr {$gap / $scale}]
    set text "[$first getName] to [$second getName], [format %.3f $width] um (at most $channel_limit)"
    if {$width > $channel_limit + 1e-6} {
      fail channels $text
    } else {
      pass channels $text
    }
  }
}
if {[llength $partitions] != 5 || $channels == 0} {
  fail channels "[llength $partitions] partitions and $channels channels found at the top"
}

# Check the top outline
set die [$top getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set text "top outline [format %.2f [expr {[$die dx] / $scale}]] x [format %.2f [expr {[$die dy] / $scale}]] um, [format %.4f $ratio]:1 (2:1 within 1%)"
if {abs($ratio / 2.0 - 1.0) > 0.01} {
  fail outline $text
} else {
  pass outline $text
}

# Check pin sides
# The first pattern that matches a port gives its edge.
set sides {
  slice {* south}
  feed {smp_w_* west ref_w_* west smp_e_* east ref_e_* east s_axis_* west cap_* south gen_* south rd_* south * south}
  top {s_axis_* west {scan_in\[[0-7]\]} west {scan_out\[[0-7]\]} west scan_* east test_mode east * south}
}
foreach {level rules} $sides {
  set block [dict get $blocks $level]
  set die [$block getDieArea]
  set wrong 0
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern wanted} $rules {
      if {[string match $pattern $name]} {
        break
      }
    }
    set edges {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          lappend edges south
        } elseif {[$box yMax] == [$die yMax]} {
          lappend edges north
        } elseif {[$box xMin] == [$die xMin]} {
          lappend edges west
        } elseif {[$box xMax] == [$die xMax]} {
          lappend edges east
        } else {
          lappend edges inside
        }
      }
    }
    incr checked
    set edges [lsort -unique $edges]
    if {$edges ne $wanted} {
      incr wrong
      if {$wrong <= 5} {
        fail pins "$level $name is on [expr {[llength $edges] ? [join $edges {, }] : {no edge}}], not $wanted"
      }
    }
  }
  if {$wrong} {
    fail pins "$level has $wrong of $checked signal pins on a wrong edge"
  } else {
    pass pins "$level has all $checked signal pins on their edges"
  }
}

# Check the reserved M7 bands
# Band n covers x = 24n to 24n + 8 um from the west die edge. Special
# wires, routed wires and pins count, vias by their whole outline.
set band 8.0
set band_pitch 24.0
set tech [[$top getDataBase] getTech]
set m7 [$tech findLayer M7]
set origin [[$top getDieArea] xMin]
set m7_shapes 0
set in_band 0
proc band_hit {x0 x1} {
  set low [expr {($x0 - $::origin) / $::scale}]
  set high [expr {($x1 - $::origin) / $::scale}]
  for {set n [expr {int(floor($low / $::band_pitch))}]} {$n * $::band_pitch < $high} {incr n} {
    if {[overlap $low $high [expr {$n * $::band_pitch}] [expr {$n * $::band_pitch + $::band}]] > 1e-6} {
      return $n
    }
  }
  return ""
}
proc band_shape {owner x0 x1} {
  incr ::m7_shapes
  set n [band_hit $x0 $x1]
  if {$n ne ""} {
    incr ::in_band
    if {$::in_band <= 5} {
      fail m7_bands "$owner has an M7 shape at x = [format %.3f [expr {$x0 / $::scale}]] to [format %.3f [expr {$x1 / $::scale}]] um in band $n"
    }
  }
}
proc via_on_m7 {via} {
  return [expr {$via ne "NULL" && ([$via getTopLayer] eq $::m7 || [$via getBottomLayer] eq $::m7)}]
}
foreach net [$top getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[via_on_m7 $via]} {
          band_shape [$net getName] [$box xMin] [$box xMax]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        band_shape [$net getName] [$box xMin] [$box xMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[via_on_m7 $via]} {
            band_shape [$net getName] [$shape xMin] [$shape xMax]
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          band_shape [$net getName] [$shape xMin] [$shape xMax]
        }
      }
    }
  }
}
foreach bterm [$top getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        band_shape [$bterm getName] [$box xMin] [$box xMax]
      }
    }
  }
}
if {$in_band} {
  fail m7_bands "$in_band of $m7_shapes top-level M7 shapes lie in a reserved band"
} else {
  pass m7_bands "none of $m7_shapes top-level M7 shapes lies in a reserved band"
}

# Check the cell count and the SRAMs over the hierarchy
# Each partition counts once for every instance at the top.
# The plan is the first estimate of 113,000 with the feed raised from 20,000
# to 28,500 after its first synthesis (doc/specification.rst).
set estimate 113000
set plan 121500
set cell_tolerance 15.0
set total_cells [lindex [dict get $census top] 0]
set total_srams [lindex [dict get $census top] 1]
foreach {level design} {slice ncs_slice feed ncs_feed} {
  set copies 0
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $design} {
      incr copies
    }
  }
  lassign [dict get $census $level] cells srams
  puts "cells: $copies x $level with $cells cells and $srams SRAMs"
  incr total_cells [expr {$copies * $cells}]
  incr total_srams [expr {$copies * $srams}]
}
set deviation [expr {100.0 * ($total_cells - $plan) / $plan}]
set first [expr {100.0 * ($total_cells - $estimate) / $estimate}]
set text "$total_cells placed cells over all levels, [format %+.1f $deviation]% from the plan of $plan (within $cell_tolerance%), [format %+.1f $first]% from the first estimate of $estimate"
if {abs($deviation) > $cell_tolerance} {
  fail cells $text
} else {
  pass cells $text
}
if {$total_srams != 25} {
  fail srams "$total_srams SRAMs over all levels, not 25"
} else {
  pass srams "25 SRAMs over all levels"
}

# Trace register stages forward from a set of nets
# A net reached through logic alone keeps its stage, and the output of a flop
# whose D input it reaches is one stage later. Ports and macro inputs are
# end points. The result holds the earliest stage of each flop and end point.
proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}
proc trace_stages {block nets} {
  array set seen {}
  set result {}
  set front {}
  foreach net $nets {
    set seen($net) 0
    lappend front $net
  }
  for {set stage 0} {$stage < 12 && [llength $front]} {incr stage} {
    set queue $front
    set front {}
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![dict exists $result port [$bterm getName]]} {
          dict set result port [$bterm getName] $stage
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
          set key "[$inst getName] $pin"
          if {![dict exists $result macro $key]} {
            dict set result macro $key $stage
          }
          continue
        }
        if {[is_flop $master]} {
          if {$pin ne "D" || [dict exists $result flop [$inst getName]]} {
            continue
          }
          dict set result flop [$inst getName] [expr {$stage + 1}]
          foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen($next)]} {
              set seen($next) [expr {$stage + 1}]
              lappend front $next
            }
          }
          continue
        }
        if {[regexp {^(ICG|DLL|TIE)} [$master getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen($next)]} {
            set seen($next) $stage
            lappend queue $next
          }
        }
      }
    }
  }
  return $result
}

# Check the sample path from bank read to lane inputs
# The bank's SRAM output is cycle 0. The feed's stages run to its broadcast
# pins, the top's from those pins to each slice's smp_data pins, and the
# slice's from smp_data to the first register of each lane.
set path_limit 6
set feed [dict get $blocks feed]
set starts {}
foreach inst [$feed getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend starts [$iterm getNet]
      }
    }
  }
}
set trace [trace_stages $feed $starts]
set feed_stages {}
set missing 0
foreach bterm [$feed getBTerms] {
  set name [$bterm getName]
  if {![regexp {^smp_([we])_data\[} $name -> side]} {
    continue
  }
  if {[dict exists $trace port $name]} {
    dict lappend feed_stages $side [dict get $trace port $name]
  } else {
    incr missing
  }
}
set feed_stage ""
dict for {side values} $feed_stages {
  set values [lsort -unique -integer $values]
  puts "sample path: feed, bank read to smp_${side}_data in $values cycles"
  if {[llength $values] != 1} {
    fail sample_path "the feed's smp_${side}_data bits are $values cycles from the banks"
  }
  lappend feed_stage {*}$values
}
set feed_stage [lsort -unique -integer $feed_stage]
if {$missing || [llength $feed_stage] != 1} {
  fail sample_path "$missing broadcast bits are not reached from a bank, or the copies differ ($feed_stage cycles)"
}
set feed_stage [lindex $feed_stage end]

set slice [dict get $blocks slice]
set starts {}
foreach bterm [$slice getBTerms] {
  if {[string match {smp_data\[*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend starts [$bterm getNet]
  }
}
set trace [trace_stages $slice $starts]
set lane_stages {}
if {[dict exists $trace flop]} {
  dict for {name stage} [dict get $trace flop] {
    if {[regexp {^(g_lane\\?\[\d+\\?\])[^/]*/} $name -> lane]} {
      set lane [string map {\\ {}} $lane]
      if {![dict exists $lane_stages $lane] || [dict get $lane_stages $lane] > $stage} {
        dict set lane_stages $lane $stage
      }
    }
  }
}
set slice_stage [lsort -unique -integer [dict values $lane_stages]]
puts "sample path: slice, smp_data to the lane input registers of [dict size $lane_stages] lanes in $slice_stage cycles"
if {[dict size $lane_stages] == 0 || [llength $slice_stage] != 1} {
  fail sample_path "the slice's lanes are reached in [expr {[llength $slice_stage] ? $slice_stage : {no}}] cycles: $lane_stages"
}
set slice_stage [lindex $slice_stage end]

set starts {}
foreach name {smp_w_data smp_e_data} {
  foreach iterm [[$top findInst u_feed] getITerms] {
    if {[string match "$name\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend starts [$iterm getNet]
    }
  }
}
set trace [trace_stages $top $starts]
set counts {}
foreach inst [lsort [lmap inst $partitions {$inst getName}]] {
  if {![string match u_slice* $inst]} {
    continue
  }
  set stages {}
  set reached 0
  foreach iterm [[$top findInst $inst] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {smp_data\[*} $pin] && [dict exists $trace macro "$inst $pin"]} {
      lappend stages [dict get $trace macro "$inst $pin"]
      incr reached
    }
  }
  set stages [lsort -unique -integer $stages]
  if {$reached != 128 || [llength $stages] != 1 || $feed_stage eq "" || $slice_stage eq ""} {
    fail sample_path "$inst: $reached of 128 smp_data pins reached from the feed, through [join $stages { and }] top registers"
    continue
  }
  set cycles [expr {$feed_stage + [lindex $stages 0] + $slice_stage}]
  dict set counts $inst $cycles
  set text "$inst, bank read to lane inputs in $cycles cycles ($feed_stage feed, [lindex $stages 0] top, $slice_stage slice; at most $path_limit)"
  if {$cycles > $path_limit} {
    fail sample_path $text
  } else {
    pass sample_path $text
  }
}
if {[dict size $counts] != 4 || [llength [lsort -unique [dict values $counts]]] != 1} {
  fail sample_path "the four slices differ or are incomplete: $counts"
}

# Check static IR drop over the levels
# The report's figure is the worst supply net of its level, so the sum of the
# figures bounds the drop of every rail from the top's pins to a cell.
set ir_limits {top 2.25 slice 0.75 feed 0.75}
set ir_total_limit 3.0
set reports {}
foreach level {slice feed top} {
  dict set reports $level $root/build/so/${level}_full/report.json
}
if {[info exists ::env(NCS_IR_REPORTS)]} {
  set reports [dict merge $reports $::env(NCS_IR_REPORTS)]
}
set figures {}
dict for {level report} $reports {
  if {![file exists $report]} {
    fail ir "$level has no sign-off report at $report"
    continue
  }
  set script {
import json, sys
report = json.load(open(sys.argv[1]))
value = report.get("figures", {}).get("ir_drop_pct")
if value is None:
    value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
print("missing" if value is None else float(value))
}
  if {[catch {exec python3 -c $script $report} value]} {
    fail ir "$report could not be read: $value"
    continue
  }
  if {![string is double -strict $value]} {
    fail ir "$report gives no ir_drop_pct"
    continue
  }
  dict set figures $level $value
  set text "$level drops $value% (at most [dict get $ir_limits $level]%)"
  if {$value > [dict get $ir_limits $level]} {
    fail ir $text
  } else {
    pass ir $text
  }
}
if {[dict size $figures] == 3} {
  set total [expr {[dict get $figures top] + max([dict get $figures slice], [dict get $figures feed])}]
  set text "top and partition together drop [format %.3f $total]% (at most $ir_total_limit%)"
  if {$total > $ir_total_limit} {
    fail ir $text
  } else {
    pass ir $text
  }
}

# Report
set caught [lsort -unique $failures]
if {$selftest} {
  set wanted {cells channels ir m7_bands outline pins sample_path slvt srams utilization}
  set missed {}
  foreach check $wanted {
    if {$check ni $caught} {
      lappend missed $check
    }
  }
  if {[llength $missed]} {
    puts "SELF-TEST FAIL: the planted faults of [join $missed {, }] were not caught"
    exit 1
  }
  puts "SELF-TEST PASS: every planted fault was caught ([join $caught {, }])"
  exit 0
}
if {[llength $caught]} {
  puts "TARGETS FAIL: [join $caught {, }]"
  exit 1
}
puts "TARGETS PASS"
