# Detailed route
source flow/corners.tcl
read_stage 5_1_grt

# Route on the guides, M7 at most
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) \
  -verbose 1

# Check the result
check_antennas -report_file $reports/route_antennas.txt
report_wire_length -detailed_route -summary
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "router violations $violations"
if {$violations} {
  error "detailed route left $violations violations, listed in $reports/route_drc.rpt"
}
report_design_area

write_stage 5_2_route
