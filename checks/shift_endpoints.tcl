# Scan flops with setup and hold checks in shift mode

set database $::env(CHECKS_DB)
set sdc $::env(CHECKS_SDC)
puts "shift-mode checks of $database with $sdc"
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    puts "FAIL no file '$path'"
    exit 1
  }
}

# Read the slow libraries and the design with its tree built
suppress_message STA 1212
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
source $sdc

# Count the scan flops whose scan input has a finite setup and hold slack
set flops [get_cells -filter "ref_name =~ SDFH*"]
if {![llength $flops]} {
  puts "FAIL no scan flop in $database"
  exit 1
}
set gated 0
set checked 0
set unchecked {}
foreach flop $flops {
  set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    incr gated
  }
  set scan_input [get_pins -of_objects $flop -filter "name == SI"]
  set setup [get_property $scan_input slack_max]
  set hold [get_property $scan_input slack_min]
  if {[string is double -strict $setup] && [string is double -strict $hold]
      && abs($setup) < 1e6 && abs($hold) < 1e6} {
    incr checked
  } else {
    lappend unchecked [get_full_name $flop]
  }
}

# Report the counts and fail on any flop left without a check
puts "[llength $flops] scan flops, $gated clocked straight from a clock gate"
puts "$checked scan inputs have a setup and a hold check, [llength $unchecked] have none"
foreach name [lrange $unchecked 0 4] {
  puts "  no check at $name/SI"
}
if {[llength $unchecked]} {
  puts "FAIL [llength $unchecked] scan flops have no setup or hold check in shift mode"
  exit 1
}
puts "PASS every scan flop has a setup and a hold check in shift mode"
