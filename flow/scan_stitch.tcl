# Scan stitching
source flow/load.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(FLOW_SCAN_CHAINS)

# Collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# Snake across bands of ten rows, west to east in even bands
proc snake {flops band upward} {
  set order {}
  set banded {}
  foreach flop $flops {
    lappend banded [list {*}$flop [expr {[lindex $flop 2] / $band}]]
  }
  set bands [lsort -integer -unique [lmap flop $banded {lindex $flop 3}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  foreach index $bands {
    set members [lsearch -all -inline -index 3 -integer $banded $index]
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Cut the core into vertical strips of equal flop count, one per chain. Each
# chain runs north through the west half of its strip and back south through
# the east half, so that both ends lie at the south edge with the scan pins.
proc connect_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set band [expr {round(2.7 * $dbu)}]
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] [snake [lrange $strip $half end] $band 0]]

  # Join the scan input port to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Join each flop's output to the next flop's scan input
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [connect_output $inst]
  }

  # Move the scan output port from its tie cell to the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  puts "chain $chain: [llength $order] flops"
}

# Trace every chain back from its ports
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    if {$length > $count} {
      error "chain $chain loops"
    }
    set net [[$next findITerm QN] getNet]
  }
  set end [lindex [$net getBTerms] 0]
  if {$end eq "" || [$end getName] ne "scan_out\[$chain\]"} {
    error "chain $chain does not end at scan_out\[$chain\]"
  }
  incr seen $length
}
if {$seen != $count} {
  error "the chains hold $seen of $count scan flops"
}
puts "stitched $count scan flops into $chains chains"

# Buffer the ports and join new cells to the supplies
read_constraints $::env(FLOW_SDC)
set_routing_rc
buffer_ports -inputs -outputs
global_connect
check_supplies

write_stage 3_2_stitch
