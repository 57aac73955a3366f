# Pin placement
source flow/load.tcl
read_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Find the macro field and the pin channels of the south row
set field_x $width
set south_row_top 0.0
set north_row_bottom $height
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set field_x [expr {min($field_x, double([$box xMin]) / $dbu)}]
  if {[$box yMin] == [$core yMin]} {
    set south_row_top [expr {max($south_row_top, double([$box yMax]) / $dbu)}]
    lappend macros $box
  } else {
    set north_row_bottom [expr {min($north_row_bottom, double([$box yMin]) / $dbu)}]
  }
}
set channels {}
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap > 0 && $gap <= 1.5 * $::env(FLOW_CHANNEL_UM) * $dbu} {
      lappend channels [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
    }
  }
}

# Bring the clock in at the south pin channel nearest the center of the edge
set clock_x [lindex $channels 0]
foreach x $channels {
  if {abs($x - $width / 2) < abs($clock_x - $width / 2)} {
    set clock_x $x
  }
}
# Put it on an M5 track
set clock_x [expr {round($clock_x / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.5} -force_to_die_boundary
puts [format "clk placed at x = %.3f um, %.1f um from the center" $clock_x [expr {$clock_x - $width / 2}]]

# West samples on the full west edge
set_io_pin_constraint -pin_names [get_ports {in_valid in_data[*]}] -region left:*

# East symbols in the band between the macro rows
set_io_pin_constraint -pin_names [get_ports {out_valid out_data[*]}] \
  -region [format "right:%.2f-%.2f" [expr {$south_row_top + 2}] [expr {$north_row_bottom - 2}]]

# North configuration and reset over the west region
set_io_pin_constraint -pin_names [get_ports {rst_n cfg_*}] -region [format "top:2-%.2f" [expr {$field_x - 2}]]

# South scan west of the clock, each chain's input beside its output
set scan_pins {scan_en}
for {set chain 0} {$chain < $::env(FLOW_SCAN_CHAINS)} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_end [expr {min($clock_x, $field_x) - 2}]
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.2f-%.2f" [expr {$scan_end - 2 * [llength $scan_pins]}] $scan_end] -group -order

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_stage 2_3_pins
