# Macro placement
source flow/load.tcl
read_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(FLOW_CHANNEL_UM) * $dbu)}]

# Find the SRAMs by master and name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 20} {
  error "expected 20 SRAM macros, found $macro_count"
}

# Each row holds, west to east, the sample pairs of macros 0 and 1, the error
# pair, then the sample pairs of macros 2 and 3. The two macros of a pair face
# each other across a pin channel, and pairs stand back to back.
proc row_pairs {row} {
  return [list \
    [list [find_macro "u_sample_b${row}_even_m0"] [find_macro "u_sample_b${row}_odd_m0"]] \
    [list [find_macro "u_sample_b${row}_even_m1"] [find_macro "u_sample_b${row}_odd_m1"]] \
    [list [find_macro "u_error_b${row}_m0"] [find_macro "u_error_b${row}_m1"]] \
    [list [find_macro "u_sample_b${row}_even_m2"] [find_macro "u_sample_b${row}_odd_m2"]] \
    [list [find_macro "u_sample_b${row}_even_m3"] [find_macro "u_sample_b${row}_odd_m3"]]]
}

# Block 0 fills the south row and block 1 the north row, both flush with the
# east edge. The kit macros have every pin on their west edge, clock and
# address at the north end. South macros stay upright (MY west of a channel,
# R0 east of it) and north macros are mirrored top to bottom (R180 and MX),
# so that clock and address pins face the band between the rows.
foreach row {0 1} {
  set pairs [row_pairs $row]
  set row_width 0
  foreach pair $pairs {
    foreach inst $pair {
      incr row_width [[$inst getMaster] getWidth]
    }
    incr row_width $channel
  }
  set x [expr {[$core xMax] - $row_width}]
  if {$x < [$core xMin]} {
    error "the macro row is wider than the core"
  }

  if {$row == 0} {
    set orientations {MY R0}
  } else {
    set orientations {R180 MX}
  }
  foreach pair $pairs {
    foreach inst $pair orientation $orientations {
      set master [$inst getMaster]
      if {$row == 0} {
        set y [$core yMin]
      } else {
        set y [expr {[$core yMax] - [$master getHeight]}]
      }
      place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orientation
      set x [expr {$x + [$master getWidth]}]
      if {$orientation eq [lindex $orientations 0]} {
        incr x $channel
      }
    }
  }
}

# Lock the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep logic out of the pin channels, which hold only hold buffers and
# straps. A soft blockage stops global placement there but lets later
# buffering use the rows.
set channels 0
foreach row {0 1} {
  foreach pair [row_pairs $row] {
    set west [[lindex $pair 0] getBBox]
    set east [[lindex $pair 1] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
    incr channels
  }
}
puts "placed $macro_count macros with $channels soft-blocked pin channels"

check_macros

write_stage 2_2_macros
