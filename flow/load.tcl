# Session setup for every OpenROAD stage

set_thread_count $::env(FLOW_THREADS)
set flow_dir $::env(FLOW_DIR)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# The kit libraries carry timing groups on output pins, which OpenSTA
# ignores with a warning each.
suppress_message STA 1212

foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}

proc read_stage {name} {
  read_db $::env(FLOW_DIR)/$name.odb
  set_kit_dont_use
}

proc set_kit_dont_use {} {
  foreach pattern $::env(FLOW_RESIZE_DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

proc write_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}

proc set_routing_rc {} {
  source $::env(FLOW_RC)
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}

# Cover the soft channel blockages by hard ones while logic is placed and
# repaired. Soft blockages alone let global placement and legalization put
# logic into the channels. The hard copies are removed before the database
# is written, so that later hold buffers can use the channel rows.
proc block_channels {} {
  set block [ord::get_db_block]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "blocked [llength $hard] pin channels"
  return $hard
}

proc release_channels {hard} {
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
}

# Take logic back out of the pin channels, which hold only buffers and
# inverters. The channels' soft blockages end inside a row, so the
# legalizer can slide a gate at a channel's mouth one row into it. Only
# such gates move, with every other cell locked and the channels blocked.
# Every stage that legalizes after the tree calls this after its
# detailed_placement.
proc clear_pin_channels {} {
  set block [ord::get_db_block]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend channels [$blockage getBBox]
    }
  }
  set stray {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(BUF|HB|INV)} [$master getName]]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      if {[$box xMin] < [$channel xMax] && [$channel xMin] < [$box xMax] && [$box yMin] < [$channel yMax] && [$channel yMin] < [$box yMax]} {
        lappend stray $inst
        break
      }
    }
  }
  if {![llength $stray]} {
    return
  }
  set moving [dict create]
  foreach inst $stray {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set hard [block_channels]
  detailed_placement
  release_channels $hard
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "moved [llength $stray] gates out of the pin channels: [lmap inst $stray {$inst getName}]"
}

# Read an SDC, failing on any warning. A name that matches nothing
# is only a warning in OpenSTA, so every warning is raised to an error
# while the file is read.
proc read_constraints {path} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    error "SDC warning STA-$id: $message"
  }
  set failed [catch {source $path} message]
  rename ::sta::sta_warn ""
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "constraints $path: $message"
  }
  puts "constraints $path read without warnings"
}

# Fail on an endpoint that no clock times
proc check_constrained {} {
  set report $::env(FLOW_REPORTS)/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup found problems, listed in $report"
  }
  puts "check_setup clean"
}

# Fail on a supply pin that is not on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  puts "every supply pin is connected"
}

# Fail on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set track_grid [$block findTrackGrid [$tech findLayer M4]]
  set track_ys [$track_grid getGridY]
  set track_start [lindex $track_ys 0]
  set track_pitch [expr {[lindex $track_ys 1] - $track_start}]
  set macros {}
  set problems 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr problems
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr problems
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($center - $track_start) % $track_pitch} {
        puts "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        incr problems
        break
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr problems
      }
    }
  }
  if {$problems} {
    error "$problems illegal macro placements"
  }
  puts "macro placement is legal"
}
