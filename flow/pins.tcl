# Pin placement
source flow/load.tcl
read_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Find the macro field and the band between the macro rows
set field_x $width
set south_row_top 0.0
set north_row_bottom $height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set field_x [expr {min($field_x, double([$box xMin]) / $dbu)}]
  if {[$box yMin] == [$core yMin]} {
    set south_row_top [expr {max($south_row_top, double([$box yMax]) / $dbu)}]
  } else {
    set north_row_bottom [expr {min($north_row_bottom, double([$box yMin]) / $dbu)}]
  }
}

# Bring the clock in at the center of the south edge, on the M5 track
# nearest the die's center line. That point lies below an SRAM of the
# south row, and the router takes the net round the macro's east edge.
# The track must keep the M5 spacing from the M5 power straps, whose
# pattern (width, spacing, pitch, offset of the first strap's center
# from the core edge) the power grid stage reads from the same variable.
# The floorplan check holds the track against the straps as built.
set strap_pitch [lindex $::env(FLOW_M5_STRAPS) 2]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [lmap x [[$block findTrackGrid $layer] getGridX] {expr {double($x) / $dbu}}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set clearance [expr {double([$layer getSpacing]) / $dbu}]
proc strap_clear {x half_width clearance} {
  lassign $::env(FLOW_M5_STRAPS) width spacing pitch offset
  set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  # Each period holds a pair of straps. The power grid stage's offset
  # places the first strap's center line.
  foreach start [list [expr {$offset - $width / 2}] [expr {$offset + $width / 2 + $spacing}]] {
    set left [expr {$core_x + $start + floor(($x - $core_x - $start) / $pitch) * $pitch}]
    foreach edge [list $left [expr {$left + $pitch}]] {
      if {$x + $half_width + $clearance > $edge && $x - $half_width - $clearance < $edge + $width} {
        return 0
      }
    }
  }
  return 1
}
set center_x [expr {$width / 2}]
set first 0
set index 0
foreach x $tracks {
  if {abs($x - $center_x) < abs([lindex $tracks $first] - $center_x)} {
    set first $index
  }
  incr index
}
set clock_x ""
for {set step 0} {$step < [llength $tracks]} {incr step} {
  foreach index [list [expr {$first - $step}] [expr {$first + $step}]] {
    set x [lindex $tracks $index]
    if {$clock_x eq "" && $x ne "" && abs($x - $center_x) <= $strap_pitch && [strap_clear $x [expr {$pin_width / 2}] $clearance]} {
      set clock_x $x
    }
  }
  if {$clock_x ne "" || $step * [expr {double([$layer getPitch]) / $dbu}] > $strap_pitch} break
}
if {$clock_x eq ""} {
  error "no M5 track within one strap pitch of the center is clear of the straps"
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size [list $pin_width 0.5] -force_to_die_boundary
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
puts [format "clk placed at x = %.3f um, %.3f um from the center" $clock_x [expr {$clock_x - $center_x}]]
if {abs($clock_x - $center_x) > $strap_pitch} {
  error "clk was moved off its track"
}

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
