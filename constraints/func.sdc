# Gingham-EQ functional mode

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Port drivers and loads
set west_inputs [get_ports {in_valid in_data[*]}]
set east_outputs [get_ports {out_valid out_data[*]}]
set north_inputs [get_ports {rst_n cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set north_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set south_inputs [get_ports {scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $west_inputs
set_load 4 $west_inputs
set_load 4 $east_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_load 10 $north_inputs
set_load 10 $north_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $south_inputs
set_load 4 $south_inputs
set_load 4 $south_outputs

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West samples
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# East symbols
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# North configuration and reset
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# South scan
# scan_en is left free here, since it switches the clock gates and the
# scan flops and must keep a timed path in this mode. Shift mode holds it at 1.
set_input_delay {*}$outside -max 500 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
