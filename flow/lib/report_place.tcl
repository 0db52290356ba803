# Placed timing and area report

# Load the slow corner only
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
foreach file $::env(NCS_EXTRA_LIBS) {
  read_liberty $file
}
read_db $::env(NCS_DATABASE)
read_sdc $::env(NCS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(NCS_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Count cells
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set cells 0
set flops 0
set scan 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
say "cells $cells"
say "flops $flops"
say "scan_flops $scan"
say "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
say "cell_area_um2 [format %.0f $cell_area]"
say "macro_area_um2 [format %.0f $macro_area]"
say "core_area_um2 [format %.0f $core_area]"
say "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

# Report setup at the slow corner
set wns [sta::worst_slack_cmd max]
say "wns_ps [format %.1f [expr {min(0.0, [sta::time_sta_ui $wns])}]]"
say "worst_slack_ps [format %.1f [sta::time_sta_ui $wns]]"
say "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
say "failing_endpoints [sta::endpoint_violation_count max]"

# Summarise the worst path of each group and the worst one between registers
proc summary {label path} {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [$pin is_top_level_port] == 0} {
      incr stages
    }
  }
  say "$label [format %.1f [get_property $path slack]] ps, $stages cells, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  summary path $path
}
set inner [find_timing_paths -path_delay max -from [all_registers] -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
summary register_path [lindex $inner 0]
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
