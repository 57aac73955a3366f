# Tap and end cells
source flow/load.tcl
read_stage 2_3_pins

# Cut the rows around the macros by the halo, then place taps
set tap TAPCELL_ASAP7_75t_L
tapcell -distance $::env(FLOW_TAP_DISTANCE_UM) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(FLOW_MACRO_HALO_UM) -halo_width_y $::env(FLOW_MACRO_HALO_UM)

write_stage 2_4_taps
