# Keep the router's V1 cuts off the corners of the cells' own V1 cuts
#
# The DRC deck asks 23 nm corner to corner between two V1 cuts (V1.S.2).
# The technology LEF gives V1 only its 18 nm spacing, so the detailed
# router may drop a via diagonally 18 to 23 nm from a V1 cut inside a flop
# or clock gate (run r10: 20.6 nm from a cut of an ICGx8DC). This stage
# finds each such via, covers the cell's cut by a V1 obstruction grown by
# the 5 nm that the LEF lacks, reroutes the via's net on its guides, and
# removes the obstructions again.
source flow/corners.tcl
read_stage 5_3_eco
set block [ord::get_db_block]
set corner_nm 23
set dbu_nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set reach [expr {int(ceil($corner_nm * $dbu_nm))}]
set grow [expr {$reach - [[[$block getTech] findLayer V1] getSpacing]}]
set bin 1000

proc cut_layer {box} {
  set layer [$box getTechLayer]
  expr {$layer ne "NULL" && [$layer getName] eq "V1"}
}

# The V1 boxes of each master, from its pins and obstructions
proc master_cuts {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {[cut_layer $box]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[cut_layer $box]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# A master box placed on the die by the instance's orientation
proc place_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  lassign $box x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}] }
    MX { list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}] }
    MY { list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}] }
    R180 { list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}] }
    default { error "instance [$inst getName] has orientation [$inst getOrient], which the cut search does not place" }
  }
}

# Bin every cell cut of the die
proc bin_cell_cuts {} {
  global block bin
  set cuts [dict create]
  set masters [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $masters $name]} {
      dict set masters $name [master_cuts $master]
    }
    foreach box [dict get $masters $name] {
      set placed [place_box $inst $box]
      dict lappend cuts "[expr {[lindex $placed 0] / $bin}],[expr {[lindex $placed 1] / $bin}]" [list $placed [$inst getName]]
      incr count
    }
  }
  puts "cell V1 cuts: $count"
  return $cuts
}

# The V1 boxes of a via, kept by the via's name
proc via_cuts {via} {
  global via_boxes
  set name [$via getName]
  if {![info exists via_boxes($name)]} {
    set via_boxes($name) {}
    foreach box [$via getBoxes] {
      if {[cut_layer $box]} {
        lappend via_boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $via_boxes($name)
}

# The V1 cut boxes of each via that a net's wire drops
proc wire_cuts {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set boxes [via_cuts [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set boxes [via_cuts [$decoder getVia]]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend cuts [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $cuts
}

# Two boxes that lie diagonally apart, closer than the corner rule
proc too_close {a b} {
  global reach
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  expr {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $reach * $reach}
}

# Each routed net with a via too close to a cell cut, with those cell cuts
proc find_conflicts {cuts} {
  global block bin
  set conflicts [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach via [wire_cuts $net] {
      set bx [expr {[lindex $via 0] / $bin}]
      set by [expr {[lindex $via 1] / $bin}]
      foreach ix [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
        foreach iy [list [expr {$by - 1}] $by [expr {$by + 1}]] {
          if {![dict exists $cuts $ix,$iy]} continue
          foreach cut [dict get $cuts $ix,$iy] {
            lassign $cut box inst
            if {[too_close $via $box]} {
              dict lappend conflicts [$net getName] [list $box $inst $via]
            }
          }
        }
      }
    }
  }
  return $conflicts
}

set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set report [open $reports/cuts.txt w]
set cuts [bin_cell_cuts]
set v1 [[$block getTech] findLayer V1]
for {set round 1} {$round <= 3} {incr round} {
  set conflicts [find_conflicts $cuts]
  puts $report "round $round: [dict size $conflicts] nets with a V1 cut under $corner_nm nm corner to corner from a cell's V1 cut"
  puts "round $round: [dict size $conflicts] nets with a V1 cut too close to a cell's V1 cut"
  if {![dict size $conflicts]} break
  set obstructions {}
  dict for {name list} $conflicts {
    foreach conflict $list {
      lassign $conflict box inst via
      lassign $box x1 y1 x2 y2
      puts $report "  $name: via at ([join $via {, }]) beside the cut ([join $box {, }]) of $inst"
      lappend obstructions [odb::dbObstruction_create $block $v1 \
        [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route \
    -output_drc $reports/cuts_drc.rpt \
    -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) \
    -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set violations 0
  if {[file exists $reports/cuts_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/cuts_drc.rpt]]]
  }
  puts "router violations $violations"
  if {$violations} {
    close $report
    error "the cut reroute of round $round left $violations router violations, listed in $reports/cuts_drc.rpt"
  }
}
set left [dict size [find_conflicts $cuts]]
puts $report "left: $left nets"
close $report
if {$left} {
  puts "$left nets keep a V1 cut too close to a cell's V1 cut, listed in $reports/cuts.txt"
}
write_stage 5_4_cuts
