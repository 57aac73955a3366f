# Global route
source flow/corners.tcl
suppress_message STA 1111
read_stage 4_1_cts
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_backend_rc

# Route signals on M2 to M7, with pins on M1. A route with overflow stops
# the stage here.
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $reports/grt_slack.txt
report_slack $reports/grt_slack.txt "global route"

# Repair with the routed parasitics
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 10

# Legalize and route the changed nets again
global_route -start_incremental
detailed_placement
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
