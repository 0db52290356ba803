# Flat timing across the partitions and the top

set root [file normalize [file join [file dirname [info script]] ../..]]
set script [file normalize [info script]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set inputs [expr {[info exists ::env(NCS_FLAT_INPUTS)] ? $::env(NCS_FLAT_INPUTS) : "final"}]
set out [expr {[info exists ::env(NCS_OUT)] ? $::env(NCS_OUT) : "$root/build/own/flat_timing/$inputs"}]
set partitions {u_slice0 slice u_slice1 slice u_slice2 slice u_slice3 slice u_feed feed}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc netlist_of {level} {
  if {$::inputs eq "placed"} {
    return $::out/$level.v
  }
  return [setting NCS_[string toupper $level]_NETLIST $::root/build/so/${level}_full/layout/final.v]
}

# Sign-off extracts each level afresh and names the SPEF by its corner
proc spef_of {level corner} {
  set tag [dict get {slow SS fast FF} $corner]
  return [setting NCS_[string toupper $level]_SPEF_[string toupper $corner] \
    $::root/build/so/${level}_full/parasitics/$tag.spef]
}

# The first register or macro clock pin behind a clock gate
# The walk goes through the clock tree's buffers and inverters below the
# gate's GCLK output.
proc gate_sink {gate} {
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        # Into a partition: the net inside has the port's name
        set next [get_nets -quiet [get_full_name $pin]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        return $pin
      }
      # A dummy load's output has no net
      if {$next ne "" && $next ne "NULL" && [get_full_name $next] ni $seen} {
        lappend seen [get_full_name $next]
        lappend nets $next
      }
    }
  }
  return ""
}

# The clock gates whose registers launch no path
proc untimed_gates {} {
  set untimed {}
  set gates [get_cells -hierarchical -quiet -filter "ref_name=~ICG*"]
  foreach gate $gates {
    set sink [gate_sink $gate]
    if {$sink eq "" || ![llength [find_timing_paths -from $sink -path_delay max]]} {
      lappend untimed [get_full_name $gate]
    }
  }
  return [list [llength $gates] $untimed]
}

# Run one mode at one corner
# One corner is loaded in each session, so that the fast corner's checks
# never see the slow corner's Liberty.
if {[info exists ::env(NCS_RUN)]} {
  lassign $::env(NCS_RUN) mode corner check
  set library [dict get {slow SS fast FF} $corner]
  foreach file [lsort [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_${library}_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
  read_liberty $flow_home/platforms/asap7/lib/NLDM/fakeram_256x64.lib

  foreach level {slice feed top} {
    read_verilog [netlist_of $level]
  }
  link_design ncs_top

  if {$inputs eq "final"} {
    # The merged SPEFs join each net that crosses a partition's edge into
    # one network (merge_spef.py); every driver that reaches a load must
    # then be annotated whole.
    if {[setting NCS_FLAT_UNMERGED 0] eq "1"} {
      # Self-test of the annotation check: the SPEFs as extracted
      puts "flat_timing: self-test, the SPEFs read unmerged"
      dict for {instance level} $partitions {
        read_spef -path $instance [spef_of $level $corner]
      }
      read_spef [spef_of top $corner]
    } else {
      dict for {instance level} $partitions {
        read_spef -path $instance $out/spef/$corner/$instance.spef
      }
      read_spef $out/spef/$corner/top.spef
    }
    report_parasitic_annotation -report_unannotated > $out/${mode}_${corner}_${check}_annotation.rpt
    set handle [open $out/${mode}_${corner}_${check}_annotation.rpt]
    set annotation [read $handle]
    close $handle
    set partial -1
    set bare {}
    set listing none
    foreach line [split $annotation \n] {
      if {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing partial
      } elseif {[regexp {Found (\d+) unannotated drivers} $line]} {
        set listing bare
      } elseif {$listing eq "bare" && [regexp {^ (\S+)$} $line -> pin]} {
        # A driver that reaches no load needs no parasitics
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
          lappend bare $pin
          continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
          lappend bare $pin
        }
      }
    }
    if {$partial != 0 || [llength $bare]} {
      puts "flat_timing: parasitics incomplete: $partial partially unannotated drivers, [llength $bare] unannotated drivers with loads ([lrange $bare 0 4])"
      exit 1
    }
    puts "flat_timing: every driver with a load is annotated"
    set ::clock_tree_built 1
  } else {
    puts "flat_timing: no parasitics and ideal clocks on the placed netlists"
  }
  read_sdc $root/constraints/ncs_top_$mode.sdc
  read_sdc $root/constraints/ncs_top_flat.sdc

  # Let the clock through the clock gates in shift mode
  # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
  # 1, and the shift constraints hold test_mode, which every gate's SE
  # takes, at 1: every register behind a gate would go untimed. Shift mode
  # here leaves test_mode free; each gate then passes the clock, as it does
  # with test_mode at 1, and paths through test_mode are timed both ways.
  # NCS_FLAT_HOLD_TEST_MODE=1 keeps the case, for the self-test.
  if {$mode eq "shift" && [setting NCS_FLAT_HOLD_TEST_MODE 0] ne "1"} {
    unset_case_analysis [get_ports test_mode]
  }

  # Every clock gate's registers are timed
  lassign [untimed_gates] gates untimed
  puts "flat_timing: $gates clock gates, [llength $untimed] with untimed registers"
  if {$gates == 0 || [llength $untimed]} {
    puts "flat_timing: registers untimed behind [llength $untimed] of $gates clock gates ([lrange $untimed 0 4])"
    exit 1
  }

  # Tighten one input in the self-test
  if {[setting NCS_SELFTEST 0] eq "1"} {
    puts "flat_timing: self-test, cmd_data arrives 2 ns after clk"
    set_input_delay -clock clk -max 2000 [get_ports cmd_data*]
  }

  set path_delay [dict get {setup max hold min} $check]
  report_checks -path_delay $path_delay -group_path_count 5 -format end > $out/${mode}_${corner}_$check.rpt
  report_checks -path_delay $path_delay -fields {slew capacitance} >> $out/${mode}_${corner}_$check.rpt
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set violations [sta::endpoint_violation_count $path_delay]

  # Judge the self-test by the planted paths alone
  # Other paths may fail on the placed netlists, and must not pass it.
  if {[setting NCS_SELFTEST 0] eq "1"} {
    set paths [find_timing_paths -from [get_ports cmd_data*] -path_delay $path_delay]
    set slack [get_property [lindex $paths 0] slack]
    set violations [llength [find_timing_paths -from [get_ports cmd_data*] -path_delay $path_delay \
      -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
    puts "flat_timing: self-test, worst slack from cmd_data $slack"
  }
  puts "RESULT $mode $corner $check [format %.1f $slack] $violations"
  exit 0
}

# Write the placed netlists for a trial without parasitics
file mkdir $out
set missing {}
if {$inputs eq "placed"} {
  puts "flat_timing: trial on the placed netlists"
  foreach level {slice feed top} {
    set database [setting NCS_[string toupper $level]_DATABASE \
      $root/build/flow/$level/results/asap7/$level/base/3_place.odb]
    if {![file exists $database]} {
      lappend missing $database
      continue
    }
    set writer [open $out/write_$level.tcl w]
    puts $writer "read_db $database\nwrite_verilog $out/$level.v"
    close $writer
    if {[catch {exec openroad -no_init -exit -threads 1 $out/write_$level.tcl > $out/write_$level.log 2>@1} error]} {
      puts "flat_timing: writing the $level netlist failed: $error"
      lappend missing $out/$level.v
    }
  }
}

# Check that every input exists
foreach level {slice feed top} {
  lappend needed [netlist_of $level]
  if {$inputs eq "final"} {
    foreach corner {slow fast} {
      lappend needed [spef_of $level $corner]
    }
  }
}
foreach mode {func shift} {
  lappend needed $root/constraints/ncs_top_$mode.sdc
}
lappend needed $root/constraints/ncs_top_flat.sdc
foreach file $needed {
  if {![file exists $file] && $file ni $missing} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    puts "flat_timing: missing input $file"
  }
  puts "FLAT TIMING FAIL: [llength $missing] inputs are missing"
  exit 1
}

# Join the partitions' parasitics to the top's, one corner at a time
if {$inputs eq "final"} {
  foreach corner {slow fast} {
    set arguments [list $out/spef/$corner [spef_of top $corner]]
    dict for {instance level} $partitions {
      lappend arguments $instance=[spef_of $level $corner]
    }
    if {[catch {exec python3 $root/scripts/signoff/merge_spef.py {*}$arguments 2>@1} message]} {
      puts "flat_timing: merging the $corner parasitics failed: $message"
      puts "FLAT TIMING FAIL"
      exit 1
    }
    puts "flat_timing: $corner: $message"
  }
}

# Time each mode, setup at the slow corner and hold at both
set runs [setting NCS_FLAT_RUNS {func slow setup func slow hold func fast hold shift slow setup shift slow hold shift fast hold}]
set broken 0
set negative 0
foreach {mode corner check} $runs {
  puts "flat_timing: $mode, $check at the $corner corner"
  set log $out/${mode}_${corner}_$check.log
  catch {exec env NCS_RUN=[list $mode $corner $check] NCS_OUT=$out NCS_FLAT_INPUTS=$inputs \
    sta -no_init -exit $script > $log 2>@1}
  set result ""
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[string match "RESULT *" $line]} {
      set result [lrange $line 1 end]
    }
  }
  close $handle
  if {[llength $result] != 5 || ![string is double -strict [lindex $result 3]]} {
    puts "flat_timing: $mode $corner $check could not be timed, see $log"
    set broken 1
    continue
  }
  lassign $result mode corner check slack violations
  puts [format "flat_timing: %-5s %-4s %-5s worst slack %8.1f ps, %d failing endpoints" $mode $corner $check $slack $violations]
  if {$slack < 0} {
    set negative 1
  }
}

if {$inputs eq "placed"} {
  puts "flat_timing: placed netlists without parasitics, not a sign-off result"
}
if {[setting NCS_SELFTEST 0] eq "1"} {
  if {!$broken && $negative} {
    puts "flat_timing: SELF-TEST PASS, the late input was caught"
    exit 0
  }
  puts "flat_timing: SELF-TEST FAIL, the late input was not caught"
  exit 1
}
if {$broken || $negative} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
