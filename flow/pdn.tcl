# Power grid
source flow/load.tcl
read_stage 2_4_taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid with the block's supply pins on the M9 straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The mesh joins the M5 straps where M8 crosses them. M6 and M8 run the same
# way and cannot be joined, and a stack from M6 to M9 stops pdngen's channel
# repair. The M8 straps lie in the gaps between M6 pairs, so that no stack
# lands on an M6 strap of the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays from V6 up break the cut spacing rules, so they take a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars, joined by the M5 straps that cross them
define_pdn_grid -name sram -macro -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check every supply
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_5_pdn
