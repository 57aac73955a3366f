# Clock tree construction

# Split points {item x y} into count groups of near-equal size, cutting
# across the wider spread each time
proc split_points {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $first / $count))}]
  return [concat \
    [split_points [lrange $points 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $points $cut end] [expr {$count - $first}]]]
}

# Split sinks into groups of at most size, each within a half perimeter
# of span
proc split_sinks {points size span} {
  set result {}
  foreach group [split_points $points [expr {([llength $points] + $size - 1) / $size}]] {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $extent > $span} {
      foreach part [split_points $group 2] {
        lappend result {*}[split_sinks $part $size $span]
      }
    } else {
      lappend result $group
    }
  }
  return $result
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a point out of every macro and its halo, to the nearest side
proc off_macros {x y} {
  set halo [expr {int(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list \
      [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    set core [[ord::get_db_block] getCoreArea]
    set legal {}
    foreach move $moves {
      lassign $move distance new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        lappend legal $move
      }
    }
    lassign [lindex [lsort -real -index 0 $legal] 0] distance x y
  }
  return [list $x $y]
}

# Create a placed cell centred on a point
proc place_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  lassign [off_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net must not share its name with an instance. SPEF names a net's
# inner nodes NET:N, which a reader takes for the pin N of that instance,
# and the net then loses its parasitics without an error.
proc clock_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "the name $name is taken already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Mean distance from a driver to its sinks
proc cluster_reach {x y points} {
  set total 0.0
  foreach point $points {
    set total [expr {$total + abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
  }
  return [expr {$total / [llength $points]}]
}

# Drive nodes by one tap cell at their centroid
proc make_tap {nodes name {master ""}} {
  if {$master eq ""} {
    set master $::env(FLOW_CLOCK_BUFFERS)
  }
  lassign [centroid $nodes] x y
  set inst [place_cell $master $name $x $y]
  lappend ::clock_taps $inst
  set net [clock_net [regsub {^clk} $name clknet_]]
  [$inst findITerm Y] connect $net
  set reach 0.0
  foreach node $nodes {
    lassign $node input node_x node_y node_reach
    $input connect $net
    set reach [expr {max($reach, abs($node_x - $x) + abs($node_y - $y) + $node_reach)}]
  }
  return [list [$inst findITerm A] $x $y $reach]
}

# Build a binary tree over nodes {input x y reach} down to taps at the
# given depth, and return the root node. Each merge point is placed on the
# path between its two children where their wire reach is equal, so that
# the branches stay balanced where sinks are sparse. Every SRAM clock pin
# gets a leaf buffer of its own some levels above the taps, since its load
# equals some fifty registers and it is meant to lead them.
proc build_tree {nodes depth path} {
  if {$depth == 0} {
    return [make_tap $nodes clktap_$path]
  }

  # Take the SRAMs off the tree some levels above the taps
  set srams {}
  if {$depth == $::env(FLOW_CLOCK_SRAM_LEVELS)} {
    set others {}
    foreach node $nodes {
      if {[[[[lindex $node 0] getInst] getMaster] isBlock]} {
        lappend srams $node
      } else {
        lappend others $node
      }
    }
    set nodes $others
  }
  set inputs {}
  set index 0
  foreach sram $srams {
    lassign [make_tap [list $sram] clktap_${path}_sram$index $::env(FLOW_CLOCK_LEAF_BUFFER)] input x y reach
    lappend inputs $input
    incr index
  }
  if {[llength $nodes] == 0} {
    return [make_node $inputs $x $y $reach $path]
  }
  if {[llength $nodes] == 1} {
    lassign [build_tree $nodes [expr {$depth - 1}] ${path}0] input x y reach
    return [make_node [concat $inputs $input] $x $y $reach $path]
  }

  lassign [split_points $nodes 2] first second
  lassign [build_tree $first [expr {$depth - 1}] ${path}0] first_input first_x first_y first_reach
  lassign [build_tree $second [expr {$depth - 1}] ${path}1] second_input second_x second_y second_reach

  # Walk from the first child along x, then y
  set dx [expr {$second_x - $first_x}]
  set dy [expr {$second_y - $first_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set step [expr {min(max(($length + $second_reach - $first_reach) / 2.0, 0.0), $length)}]
  if {$step <= abs($dx)} {
    set x [expr {$first_x + ($dx < 0 ? -$step : $step)}]
    set y $first_y
  } else {
    set x $second_x
    set y [expr {$first_y + ($dy < 0 ? -1 : 1) * ($step - abs($dx))}]
  }
  set reach [expr {max($first_reach + $step, $second_reach + $length - $step)}]

  return [make_node [concat $inputs $first_input $second_input] $x $y $reach $path]
}

# Drive inputs by one tree cell at a point
proc make_node {inputs x y reach path} {
  set master [expr {$path eq "" ? $::env(FLOW_CLOCK_ROOT_BUFFER) : $::env(FLOW_CLOCK_BUFFERS)}]
  set name [expr {$path eq "" ? "clkroot" : "clknode_$path"}]
  set inst [place_cell $master $name $x $y]
  set net [clock_net [regsub {^clk} $name clknet_]]
  [$inst findITerm Y] connect $net
  foreach input $inputs {
    $input connect $net
  }
  return [list [$inst findITerm A] $x $y $reach]
}

# Input pins driven by a cell, optionally only those of some masters
proc load_pins {inst {pattern *}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || ![string match $pattern [[[$iterm getInst] getMaster] getName]]} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc max_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

proc median {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Move a cell one step along the size ladder that holds its master. Return
# 0 at either end of the ladder.
proc step_size {inst ladders step} {
  set name [[$inst getMaster] getName]
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $name]
    if {$index < 0} continue
    set index [expr {$index + $step}]
    if {$index < 0 || $index >= [llength $ladder]} {
      return 0
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
    return 1
  }
  error "[$inst getName] ($name) is on no size ladder"
}
