# Timing at placement
source flow/load.tcl
read_stage 3_3_place
read_constraints $::env(FLOW_SDC)
set_routing_rc
estimate_parasitics -placement
check_constrained

# Name a path's register, bits and the synthesis suffix aside
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Setup at the slow corner with ideal clocks
set report $reports/place_timing.rpt
report_tns -digits 1 > $report
report_worst_slack -max -digits 1 >> $report

# Sum up the violating endpoints by start and end register
set groups {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach path_end $ends {
  set pins [[$path_end path] pins]
  set start [lindex $pins end]
  foreach pin $pins {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      set start $pin
      break
    }
  }
  set key "[register_group $start] -> [register_group [lindex $pins 0]]"
  set slack [sta::time_sta_ui [$path_end slack]]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set file [open $report a]
puts $file "\nviolating endpoints [llength $ends] in [dict size $groups] register groups"
puts $file [format "%8s %6s  %s" "worst ps" "count" "start -> end"]
set rows {}
dict for {key value} $groups {
  lappend rows [list {*}$value $key]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 59] {
  lassign $row count worst key
  puts $file [format "%8.1f %6d  %s" $worst $count $key]
}
close $file

# Count cells by kind and Vt
set counts [dict create total 0 buffer 0 flop 0 SL 0 L 0 R 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  dict incr counts total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  }
  if {[string match SDF* $name]} {
    dict incr counts flop
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set file [open $report a]
puts $file [format "\ncells %d (buffers %d, scan flops %d), area %.0f um2, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
  [dict get $counts total] [dict get $counts buffer] [dict get $counts flop] $area \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts total]}] \
  [expr {100.0 * [dict get $counts L] / [dict get $counts total]}] \
  [expr {100.0 * [dict get $counts R] / [dict get $counts total]}]]
close $file

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -2 $report]
