# Floorplan
source flow/load.tcl

# Read the kit and the netlist
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $::env(FLOW_TOP)
set_kit_dont_use
read_constraints $::env(FLOW_SDC)

# Sum cell and macro areas
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 outline for the target utilization, unless the size is frozen.
# The width snaps to both the site (0.054) and the M5 pitch (0.048). The
# height is a whole number of rows (0.27) that is 0.024 off the M4 pitch
# (0.048), which keeps the pins of mirrored macros flush with the north edge
# on M4 tracks.
set utilization $::env(FLOW_CORE_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
if {$::env(FLOW_CORE_SIZE) ne ""} {
  lassign $::env(FLOW_CORE_SIZE) width height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set height [expr {sqrt($core_area / $aspect)}]
  set height [expr {round(($height - 1.08) / 2.16) * 2.16 + 1.08}]
  set width [expr {ceil($height * $aspect / 0.432) * 0.432}]
}

# Keep a margin of eight rows between die and core, so that the vias of the
# outermost rails and of macros flush with the core stay inside the die.
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(FLOW_TRACKS)

# Report the outline
set file [open $reports/floorplan.txt w]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_width_um %.3f" $width]
puts $file [format "core_height_um %.3f" $height]
puts $file [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
close $file
puts [format "outline %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros" $width $height $cell_area $macro_area]

write_stage 2_1_floorplan
