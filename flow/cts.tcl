# Clock tree
source flow/corners.tcl
source flow/clock_tree.tcl
suppress_message STA 1111
read_stage 3_3_place

# Mirror cells to shorten the wires. optimize_mirroring repeats exactly
# only on a database read from file. Run after repair in the same session,
# it mirrored 21,839 and 21,840 cells in two runs of equal inputs.
optimize_mirroring
read_constraints $::env(FLOW_SDC)
set_backend_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the clock port's loads
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
set gates {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[dict exists $register_clock_pins $iterm]} {
    lappend free_flops [list $iterm {*}[iterm_location $iterm]]
  } else {
    error "clk reaches [$inst getName]/[[$iterm getMTerm] getName] ([$master getName]), which is neither register, clock gate nor SRAM"
  }
  $iterm disconnect
}
puts "clk drives [llength $free_flops] flops, [llength $gates] clock gates and [llength $sram_pins] SRAMs"

# Split each clock gate into copies by location. Every copy keeps the
# enable and test enable nets, so it gates exactly the same clock.
set leaf_sinks $::env(FLOW_CLOCK_LEAF_SINKS)
set leaf_span [expr {$::env(FLOW_CLOCK_LEAF_SPAN_UM) * $dbu}]
set gate_master $::env(FLOW_CLOCK_GATE)
set leaves {}
set leaf_drivers {}
foreach gate $gates {
  set name [$gate getName]
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set gated {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm eq $output} continue
    if {![dict exists $register_clock_pins $iterm]} {
      error "clock gate $name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no register clock pin"
    }
    lappend gated [list $iterm {*}[iterm_location $iterm]]
  }
  if {![llength $gated]} {
    error "clock gate $name drives no register"
  }
  set groups [split_sinks $gated $leaf_sinks $leaf_span]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set copy 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$copy == 0} {
      $gate swapMaster [[ord::get_db] findMaster $gate_master]
      lassign [off_macros $x $y] x y
      set master [$gate getMaster]
      $gate setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
      set inst $gate
    } else {
      set inst [place_cell $gate_master ${name}_copy$copy $x $y]
      [$inst findITerm ENA] connect $enable
      [$inst findITerm SE] connect $test_enable
      set net [clock_net [$gated_net getName]_copy$copy]
      [$inst findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lappend leaves [list [$inst findITerm CLK] $x $y [cluster_reach $x $y $group]]
    lappend leaf_drivers $inst
    incr copy
  }
  puts [format "%-40s %5d registers on %2d copies of %s" $name [llength $gated] $copy $gate_master]
}

# Drive the free registers by leaf buffers
set groups [split_sinks $free_flops $leaf_sinks $leaf_span]
set index 0
foreach group $groups {
  lassign [centroid $group] x y
  set inst [place_cell $::env(FLOW_CLOCK_LEAF_BUFFER) clkleaf_$index $x $y]
  set net [clock_net clknet_leaf_$index]
  [$inst findITerm Y] connect $net
  foreach sink $group {
    [lindex $sink 0] connect $net
  }
  lappend leaves [list [$inst findITerm A] $x $y [cluster_reach $x $y $group]]
  lappend leaf_drivers $inst
  incr index
}
puts "[llength $free_flops] free registers on $index leaf buffers of $::env(FLOW_CLOCK_LEAF_BUFFER)"

# Put the SRAM clock pins among the leaves. The tree gives each its own
# buffer above the taps, so that the SRAM leads the registers, which eases
# the hold fix at every SRAM input.
foreach iterm $sram_pins {
  lappend leaves [list $iterm {*}[iterm_location $iterm] 0.0]
}

# Build the tree above the leaves. An inverting tree needs an even number
# of stages above the leaves, that is an odd depth below the root.
set depth [expr {int(round(log(double([llength $leaves]) / $::env(FLOW_CLOCK_TAP_FANOUT)) / log(2)))}]
set inverting [regexp {^(INV|CKINV)} $::env(FLOW_CLOCK_BUFFERS)]
if {$inverting != [regexp {^(INV|CKINV)} $::env(FLOW_CLOCK_ROOT_BUFFER)]} {
  error "the root and tree cells must both invert or both buffer"
}
if {$inverting && $depth % 2 == 0} {
  set fanout [expr {double([llength $leaves]) / (1 << $depth)}]
  incr depth [expr {$fanout > $::env(FLOW_CLOCK_TAP_FANOUT) ? 1 : -1}]
}
if {$inverting && $::env(FLOW_CLOCK_SRAM_LEVELS) % 2} {
  error "an inverting tree hangs the SRAM buffers an even number of levels above the taps"
}
if {$depth <= $::env(FLOW_CLOCK_SRAM_LEVELS)} {
  error "the tree has $depth levels, too few to hang the SRAMs $::env(FLOW_CLOCK_SRAM_LEVELS) levels above the taps"
}
if {[regexp {^(INV|CKINV)} $::env(FLOW_CLOCK_TRUNK_BUFFER)]} {
  error "the trunk cell $::env(FLOW_CLOCK_TRUNK_BUFFER) must not invert"
}
set ::clock_taps {}
set root [build_tree $leaves $depth ""]
lassign $root root_input root_x root_y root_reach

# Drive the trunk to the root from a buffer near the clock pin, so that
# the root's input slew does not depend on the pin's outside driver. The
# pin sits at the center of the south edge below an SRAM of the south row,
# so the buffer is placed on the pin's line just north of the macro and its
# halo. The router takes the pin's net round the macro.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set halo [expr {int(2.0 * $dbu)}]
set trunk_master [[ord::get_db] findMaster $::env(FLOW_CLOCK_TRUNK_BUFFER)]
set trunk_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
set trunk_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
set crossed {}
for {set moved 1} {$moved} {} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$trunk_x > [$box xMin] - $halo && $trunk_x < [$box xMax] + $halo &&
        $trunk_y > [$box yMin] - $halo && $trunk_y < [$box yMax] + $halo} {
      set trunk_y [expr {[$box yMax] + $halo + [$trunk_master getHeight] / 2}]
      lappend crossed [$inst getName]
      set moved 1
    }
  }
}
puts [format "clk pin lies under %s; trunk buffer at %.3f %.3f um" [expr {[llength $crossed] ? [join $crossed ", "] : "no macro"}] \
  [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]
set trunk [place_cell $::env(FLOW_CLOCK_TRUNK_BUFFER) clktrunk $trunk_x $trunk_y]
[$trunk findITerm A] connect $clock_net
set trunk_net [clock_net clknet_trunk]
[$trunk findITerm Y] connect $trunk_net
$root_input connect $trunk_net
puts [format "%d leaves under %d taps, %d levels, root at %.1f %.1f um" [llength $leaves] [expr {1 << $depth}] $depth \
  [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]

# Legalize the tree
global_connect
detailed_placement
check_placement -verbose

# Balance the last two stages by size, one step a round. Each leaf driver
# is sized towards the median register arrival at the slow corner, each
# tap towards the median arrival at its leaves, and a tap that drives an
# SRAM towards the SRAM lead ahead of the registers. A cell whose load
# pins are over the slew limit is made larger whatever its arrival, and
# one near the limit is never made smaller.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set ladders [list $::env(FLOW_CLOCK_LEAF_SIZES) $::env(FLOW_CLOCK_GATE_SIZES) $::env(FLOW_CLOCK_TAP_SIZES)]
set tolerance $::env(FLOW_CLOCK_SIZE_TOLERANCE_PS)
set slew_limit $::env(FLOW_CLOCK_SLEW_PS)
for {set round 1} {$round <= $::env(FLOW_CLOCK_SIZE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set leaf_arrivals [lmap inst $leaf_drivers {mean_arrival [load_pins $inst]}]
  set leaf_target [median $leaf_arrivals]
  set plain_taps {}
  set tap_arrivals {}
  set sram_arrivals {}
  foreach tap $::clock_taps {
    set srams [load_pins $tap fakeram*]
    if {[llength $srams]} {
      lappend sram_arrivals [list $tap [mean_arrival $srams]]
    } else {
      lappend plain_taps $tap
      lappend tap_arrivals [mean_arrival [load_pins $tap]]
    }
  }
  set tap_target [median $tap_arrivals]
  set sram_target [expr {$leaf_target - $::env(FLOW_CLOCK_SRAM_LEAD_PS)}]
  set moves [concat \
    [lmap inst $leaf_drivers arrival $leaf_arrivals {list $inst $arrival $leaf_target}] \
    [lmap inst $plain_taps arrival $tap_arrivals {list $inst $arrival $tap_target}] \
    [lmap sram $sram_arrivals {list {*}$sram $sram_target}]]
  set changed 0
  foreach move $moves {
    lassign $move inst arrival target
    set step [expr {$arrival < $target - $tolerance ? -1 : $arrival > $target + $tolerance ? 1 : 0}]
    set slew [max_slew [load_pins $inst]]
    if {$slew > $slew_limit} {
      set step 1
    } elseif {$step < 0 && 1.5 * $slew > $slew_limit} {
      set step 0
    }
    if {$step && [step_size $inst $ladders $step]} {
      incr changed
    }
  }
  puts [format "sizing round %d: leaves %.1f to %.1f ps around %.1f, taps %.1f to %.1f, SRAMs %.1f to %.1f, %d resized" $round \
    [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals] $leaf_target \
    [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals] \
    [tcl::mathfunc::min {*}[lmap sram $sram_arrivals {lindex $sram 1}]] \
    [tcl::mathfunc::max {*}[lmap sram $sram_arrivals {lindex $sram 1}]] $changed]
  if {!$changed} break
}
detailed_placement

# Put the port budgets on the tree. The SDC picks the reference register
# from the arrivals it sees, so it is read once the wires are estimated.
estimate_parasitics -placement
read_port_budgets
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

# Take logic back out of the pin channels
clear_pin_channels
check_placement -verbose

# Check the result
estimate_parasitics -placement
report_clock_arrival $reports/cts_clock.txt
report_slack $reports/cts_slack.txt "after legalization"
report_cells $reports/cts_slack.txt hold
check_supplies
check_constrained
report_design_area

# Space the clock nets above the leaves: the clock port's net, the trunk
# and every net that drives tree cells or clock gates. Sign-off takes
# coupling as a load to ground and computes no crosstalk delta delay, so
# spacing is the protection against a switching neighbour such as the
# sample bus. The width tables of M4 to M7 allow no doubled width (M4 and
# M5 go from 0.024 to 0.12 um, M6 and M7 from 0.032 to 0.16 um), so the
# rule keeps the default width. M1 to M3 keep the default spacing: the
# tree cells' pins are on M1 and are reached by short stubs on M2 and M3.
# Nets that reach a register or an SRAM clock pin stay on the default rule.
create_ndr -name $::env(FLOW_CLOCK_NDR) -spacing {M1:M3 *1 M4:M7 *2} -width {*1}
set ndr [$block findNonDefaultRule $::env(FLOW_CLOCK_NDR)]
set spaced 0
foreach net [sta::find_all_clk_nets] {
  set tree 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [$iterm getInst]
    set master [$master getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|ICG)} [$master getName]]} {
      incr tree
    } else {
      incr sinks
    }
  }
  if {$tree && $sinks} {
    error "clock net [$net getName] drives both tree cells and sinks"
  }
  if {$tree} {
    $net setNonDefaultRule $ndr
    incr spaced
  }
}
puts "$spaced clock nets above the leaves on rule $::env(FLOW_CLOCK_NDR)"

write_stage 4_1_cts
