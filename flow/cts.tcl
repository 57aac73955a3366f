# Clock tree
source flow/corners.tcl
suppress_message STA 1111
read_stage 3_3_place
read_constraints $::env(FLOW_SDC)
set_backend_rc
set block [ord::get_db_block]

# Take the SRAM clock pins off the net, so that the tree builder puts
# them on no macro tree of their own. They are hung on the register tree
# below, once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "took [llength $sram_pins] SRAM clock pins off the tree"

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(FLOW_CLOCK_ROOT_BUFFER) \
  -buf_list $::env(FLOW_CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# Walk up a clock net through buffers, and return 1 where it reaches the
# clock port without passing a clock gate
proc on_free_branch {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Hang each SRAM clock pin on the input net of the nearest free leaf buffer.
# That net arrives one buffer ahead of the flops, which puts the SRAM a
# little ahead of the mean flop arrival and eases the hold fix on its
# inputs.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[on_free_branch $input]} {
    lappend leaves [list $inst $input]
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the tree reaches the clock port ungated"
}
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 1]
    }
  }
  $iterm connect $best
  puts [format "%s/clk on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Put the port budgets on the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_arrival $reports/cts_clock.txt
file delete $reports/cts_slack.txt
report_slack $reports/cts_slack.txt "after the tree"

# Repair setup at the slow corner, then hold at the fast one
repair_design
repair_timing -setup -repair_tns 100
report_slack $reports/cts_slack.txt "after setup repair"
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 10
report_slack $reports/cts_slack.txt "after hold repair"

# Legalize the new buffers and sizes
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
estimate_parasitics -placement
report_clock_arrival $reports/cts_clock.txt
report_slack $reports/cts_slack.txt "after legalization"
report_cells $reports/cts_slack.txt hold
check_supplies
check_constrained
report_design_area

write_stage 4_1_cts
