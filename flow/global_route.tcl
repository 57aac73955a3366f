# Global route
source flow/corners.tcl
suppress_message STA 1111
read_stage 4_1_cts
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_backend_rc

# Mirror cells after the tree, on the database as read. See the clock
# tree stage.
optimize_mirroring

# Route signals on M2 to M7, with pins on M1. A route with overflow stops
# the stage here.
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Put the port budgets on the routed estimates
read_port_budgets
report_port_reference $reports/grt_ports.txt
file delete $reports/grt_slack.txt
report_slack $reports/grt_slack.txt "global route"

# Repair with the routed parasitics
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 10

# Delay two classes of hold paths to a wider margin before routing, one
# buffer per endpoint and round:
# - paths from the input ports. An input with a minimum delay of 0 ps from
#   the mean clock arrival reaches a flop late in the tree with almost no
#   delay, and routing moves such short paths by a few ps (scan_in[0] kept
#   0.8 ps at sign-off in run r13).
# - paths into SRAM input pins. Their hold time is the flat 50 ps of the
#   SRAMs' typical-only view, which serves the fast corner too, so these
#   are the least certain hold checks of the block. The margin is 15 ps,
#   30% of that hold time, plus an allowance for the global-route
#   estimate, which reads these short paths slower than extraction: in run
#   r18 the worst one read 15.5 ps here and 4.2 ps at sign-off.
# An endpoint with less than 100 ps of setup slack at the slow corner is
# left alone and named.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
proc sram_pin {pin} {
  string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]
}
set sram_margin [expr {$::env(FLOW_SRAM_HOLD_MARGIN_PS) + $::env(FLOW_SRAM_HOLD_ESTIMATE_PS)}]
foreach class {port sram} margin [list $::env(FLOW_PORT_HOLD_MARGIN_PS) $sram_margin] {
  for {set round 1} {$round <= 4} {incr round} {
    # Collect the endpoints first: a path object does not outlive a new
    # timing query
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes fast \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [$path pin] [get_full_name [get_property $path startpoint]]]
    }
    set pins {}
    foreach end $ends {
      lassign $end pin start
      if {$class eq "port" ? ($start in $inputs) : [sram_pin $pin]} {
        lappend pins $pin
      }
    }
    set delayed 0
    foreach pin $pins {
      # get_property gives the slack in the SDC's unit, ps
      set setup [get_property $pin slack_max]
      if {$setup < 100} {
        puts "$class hold endpoint [get_full_name $pin] left, setup slack $setup ps"
        continue
      }
      incr delayed
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name hold_$class\_$round\_$delayed -net_name hold_$class\_net_$round\_$delayed
    }
    puts "$class hold round $round: $delayed endpoints delayed to $margin ps"
    if {!$delayed} break
  }
}

# Legalize and route the changed nets again
global_route -start_incremental
detailed_placement
clear_pin_channels
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect
check_placement -verbose

# Check the result
estimate_parasitics -global_routing
report_slack $reports/grt_slack.txt "after repair"
report_cells $reports/grt_slack.txt hold
report_clock_arrival $reports/grt_clock.txt
report_wire_length -global_route -summary
check_supplies
check_constrained

write_stage 5_1_grt
