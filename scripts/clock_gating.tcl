# Clock gating report

set script [file normalize [info script]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set session [expr {[info exists ::env(NCS_GATING_SESSION)] ? $::env(NCS_GATING_SESSION) : ""}]
set modes {func shift}
set corners {SS FF}

proc fail {text} {
  puts "clock_gating: FAIL, $text"
  exit 1
}

# Check the inputs
foreach name {NCS_DATABASE NCS_LEVEL NCS_CONSTRAINTS NCS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set extra_libs [expr {[info exists ::env(NCS_EXTRA_LIBS)] ? $::env(NCS_EXTRA_LIBS) : ""}]
set spef_dir [expr {[info exists ::env(NCS_SPEF_DIR)] ? $::env(NCS_SPEF_DIR) : ""}]
set files [list $::env(NCS_DATABASE) {*}$extra_libs]
foreach mode $modes {
  lappend files $::env(NCS_CONSTRAINTS)/ncs_$::env(NCS_LEVEL)_$mode.sdc
}
foreach corner $corners {
  if {$spef_dir ne ""} {
    lappend files $spef_dir/$corner.spef
  }
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
set out $::env(NCS_OUT)
file mkdir $out

# Time each mode and corner in a session of its own
if {$session eq ""} {
  foreach mode $modes {
    foreach corner $corners {
      puts "clock_gating: $::env(NCS_LEVEL) in $mode at $corner"
      file delete $out/$mode.$corner.tsv
      set ::env(NCS_GATING_SESSION) "$mode $corner"
      if {[catch {exec openroad -no_init -exit -threads 2 $script >@ stdout 2>@ stderr}]} {
        fail "the session for $mode at $corner stopped"
      }
      if {![file exists $out/$mode.$corner.tsv]} {
        fail "the session for $mode at $corner wrote no figures"
      }
    }
  }
  unset ::env(NCS_GATING_SESSION)
} else {
  lassign $session mode corner
  source $platform/liberty_suppressions.tcl

  # Mend the clock gate's arcs for a gate held open
  # With the test enable held at 1 by case analysis, the condition on the
  # gate's falling-only arc disables its default arc in OpenSTA, and no
  # rising edge passes, so the gated registers would go untimed in shift
  # mode. A copy of the sequential views without that condition serves here.
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_*.lib*]] {
    if {[string match *FAKE* $file]} {
      continue
    }
    if {[string match *_SEQ_* $file] && $mode eq "shift"} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
      set copy $out/[file tail $file]
      set handle [open $copy w]
      puts -nonewline $handle $mended
      close $handle
      set file $copy
    }
    read_liberty $file
  }
  set view [dict get {SS slow FF fast} $corner]
  foreach file $extra_libs {
    read_liberty [string map [list _slow.lib _$view.lib] $file]
  }
  read_db $::env(NCS_DATABASE)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(NCS_CONSTRAINTS)/ncs_$::env(NCS_LEVEL)_$mode.sdc
  if {$spef_dir ne ""} {
    read_spef $spef_dir/$corner.spef
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  source $::env(NCS_FLOW)/lib/clock_gates.tcl

  set handle [open $out/$mode.$corner.tsv w]

  # Time the gates' enables
  # The shift constraints hold test_mode at 1, so the test enables have no
  # check in that mode. In functional mode test_mode is bounded and its hold
  # check cut, so only the bound is timed there.
  proc pin_slacks {pin} {
    set found {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend found [expr {abs($slack) > 1e6 ? "untimed" : [format %.1f $slack]}]
    }
    return $found
  }
  set gates [clock_gates]
  set registers [all_registers]
  foreach gate $gates {
    set name [$gate getName]
    set macro_pin [clock_gate_macro_pin $gate]
    set kind [expr {$macro_pin eq "" ? "registers" : [[$macro_pin getInst] getName]}]
    set clock_pin [get_pins $name/CLK]
    set tap [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
    set enable [pin_slacks [get_pins $name/ENA]]
    set test [pin_slacks [get_pins $name/SE]]
    if {$mode eq "shift" && $test eq {untimed untimed}} {
      set test {held held}
    } elseif {[lindex $test 0] ne "untimed" && [lindex $test 1] eq "untimed"} {
      lset test 1 cut
    }

    # Name the start of the worst enable path, and the worst from registers
    set worst [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
    set start [expr {$worst eq "" ? "-" : [get_full_name [get_property $worst startpoint]]}]
    set worst [lindex [find_timing_paths -from $registers -to [get_pins $name/ENA] -path_delay max] 0]
    set from_registers [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    puts $handle [join [list gate $name $kind [format %.1f $tap] {*}$enable {*}$test $from_registers $start] \t]
  }

  # Group the registers by the gate in front of them
  # Each register counts at the mean of its early and late arrival, as the
  # port budgets do.
  lassign [::clock_arrival::measure clk] clock pins means
  if {![dict size $pins]} {
    fail "clk reaches no register ($mode, $corner)"
  }
  set groups {}
  dict for {pin times} $pins {
    set time [sta::time_sta_ui [lindex [dict values $times] 0]]
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    set group [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $group $time
  }
  set all [sta::time_sta_ui [lindex [dict values $means] 0]]
  puts $handle [join [list registers [dict size $pins] [format %.1f $all]] \t]
  dict for {group times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [join [list group $group [llength $times] [format %.1f $mean] \
      [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]] \t]
  }

  # Time the SRAM clock pins against the register mean
  foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts $handle [join [list sram [$inst getName] [format %.1f $arrival] [format %.1f [expr {$arrival - $all}]]] \t]
  }

  # Time the level as a whole
  # Take the worst reported path. In the top's shift mode worst_slack gave
  # -4240 ps at a ring register whose reported path meets by 5783 ps.
  set worst {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    lappend worst [format %.1f [get_property $path slack]]
  }
  puts $handle [join [list timing {*}$worst] \t]
  close $handle
  puts "clock_gating: $mode at $corner, [llength $gates] gates and [dict size $pins] registers timed"
  exit 0
}

# Read every session
set records {}
foreach mode $modes {
  foreach corner $corners {
    set handle [open $out/$mode.$corner.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      dict lappend records "$mode $corner" [split $line \t]
    }
    close $handle
  }
}
proc rows {session kind} {
  set found {}
  foreach record [dict get $::records $session] {
    if {[lindex $record 0] eq $kind} {
      lappend found [lrange $record 1 end]
    }
  }
  return $found
}

# Write the tables
set lines {}
set failed {}
set source [expr {$spef_dir eq "" ? "wires estimated from placement" : "$spef_dir"}]
lappend lines "Clock gating of ncs_$::env(NCS_LEVEL), [file tail $::env(NCS_DATABASE)], $source"
lappend lines "Times in ps, each the mean of early and late arrival after the clock edge at the clk port"

lappend lines ""
lappend lines "Gating checks: slack at the enable (ENA) and test enable (SE), the worst ENA setup over paths"
lappend lines "from registers alone, and the start of the worst ENA setup path"
lappend lines [format "%-44s %-5s %-2s %6s %7s %8s %7s %7s %8s  %s" Gate Mode At Tap "ENA set" "ENA hold" \
  "SE set" "SE hold" "ENA regs" "Worst ENA path from"]
set gate_count 0
foreach mode $modes {
  foreach corner $corners {
    foreach row [rows "$mode $corner" gate] {
      lassign $row name kind tap enable_setup enable_hold test_setup test_hold from_registers start
      lappend lines [format "%-44s %-5s %-2s %6.1f %7s %8s %7s %7s %8s  %s" $name $mode $corner $tap \
        $enable_setup $enable_hold $test_setup $test_hold $from_registers $start]
      foreach slack [list $enable_setup $enable_hold $test_setup $test_hold] {
        if {$slack eq "untimed" || ($slack ni {held cut} && $slack < 0)} {
          lappend failed "$name $mode $corner"
        }
      }
      incr gate_count
    }
  }
}
if {!$gate_count} {
  lappend lines "(no clock gate)"
}

lappend lines ""
lappend lines "Insertion delay of the registers behind each gate and of the free-running ones (func)"
lappend lines [format "%-52s %-3s %6s %8s %8s %8s %8s" Group At Count Mean Earliest Latest "To mean"]
foreach corner $corners {
  lassign [lindex [rows "func $corner" registers] 0] count all
  foreach row [lsort -index 0 [rows "func $corner" group]] {
    lassign $row group count mean lowest highest
    lappend lines [format "%-52s %-3s %6d %8.1f %8.1f %8.1f %+8.1f" $group $corner $count $mean $lowest $highest \
      [expr {$mean - $all}]]
  }
  lassign [lindex [rows "func $corner" registers] 0] count all
  lappend lines [format "%-52s %-3s %6d %8.1f" "all registers" $corner $count $all]
}

lappend lines ""
lappend lines "SRAM clock pins against the register mean (func)"
lappend lines [format "%-52s %-3s %8s %8s %8s" SRAM At Arrival "To mean" "Gate tap"]
foreach corner $corners {
  set taps {}
  foreach row [rows "func $corner" gate] {
    lassign $row name kind tap
    dict set taps $kind $tap
  }
  lassign [lindex [rows "func $corner" registers] 0] count all
  foreach row [rows "func $corner" sram] {
    lassign $row name arrival offset
    set tap [expr {[dict exists $taps $name] ? [format %+.1f [expr {[dict get $taps $name] - $all}]] : "none"}]
    lappend lines [format "%-52s %-3s %8.1f %+8.1f %8s" $name $corner $arrival $offset $tap]
  }
}

lappend lines ""
lappend lines "Worst slack of the level, and the registers that clk reaches"
lappend lines [format "%-6s %-3s %8s %8s %10s" Mode At Setup Hold Registers]
foreach mode $modes {
  foreach corner $corners {
    lassign [lindex [rows "$mode $corner" timing] 0] setup hold
    lassign [lindex [rows "$mode $corner" registers] 0] count
    lappend lines [format "%-6s %-3s %8.1f %8.1f %10d" $mode $corner $setup $hold $count]
  }
}

set handle [open $out/clock_gating.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "clock_gating: table written to $out/clock_gating.txt"
if {[llength $failed]} {
  fail "[llength $failed] gating checks negative or untimed: [lrange $failed 0 4]"
}
puts "clock_gating: PASS, $gate_count gating checks met"
