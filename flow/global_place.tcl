# Global placement
source flow/load.tcl
set_thread_count $::env(FLOW_PLACE_THREADS)
read_stage 2_6_scan
read_constraints $::env(FLOW_SDC)
set_routing_rc

set channels [block_channels]
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven
release_channels $channels

write_stage 3_1_global_place
