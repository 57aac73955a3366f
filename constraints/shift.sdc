# Gingham-EQ scan shift mode

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Shift mode is scan_en held high at every scan flop's SE pin. The case
# value sits on the flops and not on the port, because OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1, which would leave
# every gated register untimed. The gates' SE pins stay free and the gates
# are timed with their enables. Before scan insertion there are no scan
# flops and the netlist is timed as in the functional mode.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # Select the scan input of every flop
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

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
set outside [at_mean_arrival scan_clk]

# West samples
set_input_delay {*}$outside -max 4000 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# East symbols
set_output_delay {*}$outside -max 4000 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# North configuration and reset
set_input_delay {*}$outside -max 4000 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 4000 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# South scan
set_input_delay {*}$outside -max 4000 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 4000 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
