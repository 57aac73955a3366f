# Timing ECO on the routed block

# Run each round in a session of its own. A second round in the first
# round's session stopped in repair_timing (RSZ-0074), because the
# incremental global routes missed pins of nets that the first round made.
# The stage's session reads no database and runs the rounds one after
# another, each to its end: a round that leaves misses writes the next
# round's number to 5_3_eco.next. When each round started the next from
# its own session, three rounds held three databases of about 12 GB at
# once, and in run r42 the kernel's out-of-memory killer stopped the third
# round's session with nothing but the derivative's sign-off beside it.
if {![info exists ::env(FLOW_ECO_ROUND)]} {
  set next $::env(FLOW_DIR)/5_3_eco.next
  set round 1
  while {$round} {
    file delete $next
    set ::env(FLOW_ECO_ROUND) $round
    exec openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
    if {[file exists $next]} {
      set round [string trim [read [set file [open $next]]]]
      close $file
      file delete $next
    } else {
      set round 0
    }
  }
  exit 0
}

source flow/corners.tcl
suppress_message STA 1111
set round $::env(FLOW_ECO_ROUND)
set start_stage [expr {$round == 1 ? "5_2_route" : "5_3_eco"}]
read_stage $start_stage
set ::clock_tree_built 1
set_backend_rc
set block [ord::get_db_block]
remove_fillers

# Extract a written database in a separate session, and read its
# parasitics at both corners as the final stage does. Extraction rewrites
# the wires it reads and drops the router's patches, after which the
# router finds violations all over the block.
proc read_extracted {odb} {
  set script $::flow_dir/5_3_eco_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules"
  puts $file "write_spef $::flow_dir/5_3_eco.spef"
  close $file
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/5_3_eco.spef
  }
}

# Count the setup, hold and slew misses
proc count_misses {} {
  set misses 0
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    incr misses
  }
  foreach corner {slow fast} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
      incr misses
    }
  }
  set slews [sta::max_slew_violation_count]
  puts "max slew violations $slews"
  return [expr {$misses + $slews}]
}

# Key each net by its pins' cells, footprints and places. A change of
# threshold voltage keeps the footprint, so its wires can stay.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

proc routed_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

proc worst_slack_ps {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Give each hold endpoint that repair left one more hold buffer, where
# setup has room for it
proc mend_hold {} {
  set mended 0
  # Collect the endpoints first: a path object does not outlive a new
  # timing query
  set pins [lmap path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    $path pin
  }]
  foreach pin $pins {
    # get_property gives the slack in the SDC's unit, ps
    set setup [get_property $pin slack_max]
    if {$setup < 100} {
      puts "hold endpoint [get_full_name $pin] left, setup slack $setup ps"
      continue
    }
    incr mended
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name hold_eco_$::round\_$mended -net_name hold_eco_net_$::round\_$mended
  }
  puts "mended $mended hold endpoints"
}

# Route again, destroying the wires of any net whose pin has no access
# point. The router stops on such pins (DRT-1231) even on nets that no
# edit touched.
proc run_router {} {
  detailed_route \
    -output_drc $::reports/eco_drc.rpt \
    -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) \
    -verbose 1
}

proc route_changed {} {
  global reports
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete $reports/eco_drc.rpt $reports/eco_route.log
    if {![catch {tee -file $reports/eco_route.log run_router} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $reports/eco_route.log]]
    if {![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "detailed route finds no access point at $pin, outside any cell"
      }
      set net [$iterm getNet]
      puts "no access point at $pin, rerouting [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed route still finds pins without access points after three attempts"
}

read_extracted $flow_dir/$start_stage.odb

# Read the SDC on the extracted parasitics, as sign-off does. Read before
# them, the port budgets counted from a register picked on bare pin loads,
# 5.1 ps late at the fast corner in run r13, and port hold read that much
# better here than at sign-off.
read_port_budgets
report_port_reference $reports/eco_ports.txt
if {$round == 1} {
  file delete $reports/eco_slack.txt
  report_slack $reports/eco_slack.txt "routed, before the ECO"
}

# Repair hold to a 4 ps margin. This extraction read the same fast-corner
# hold as sign-off in run r10 (-5.2 ps), so the margin only covers the
# coupling of the rerouted nets. In r10 a 12 ps margin took 1,360 hold
# buffers (1,341 endpoints lay under 12 ps, 80 under 4 ps), and the router
# then stopped on pins without access points among them.
set setup_margin 5
set hold_margin 4
if {[count_misses]} {
  puts "ECO round $round"
  set signatures [dict create]
  foreach net [routed_nets] {
    dict set signatures [$net getName] [net_pins $net]
  }
  set footprints [dict create]
  foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [footprint [$inst getMaster]]
  }

  # Repair slew, setup and hold. From the second round on, repair times
  # the block on parasitics estimated from placement, because it stops
  # (RSZ-0074) on global routes that the first round left with pins
  # missing. The margins then grow by what the estimate reads better than
  # the extraction.
  global_route -start_incremental
  set round_setup_margin $setup_margin
  set round_hold_margin $hold_margin
  if {$round > 1} {
    set extracted_setup [worst_slack_ps slow max]
    set extracted_hold [worst_slack_ps fast min]
    estimate_parasitics -placement
    set round_setup_margin [expr {$setup_margin + max(0.0, [worst_slack_ps slow max] - $extracted_setup)}]
    set round_hold_margin [expr {$hold_margin + max(0.0, [worst_slack_ps fast min] - $extracted_hold)}]
    puts [format "round %d: setup margin %.1f ps, hold margin %.1f ps on placement estimates" \
      $round $round_setup_margin $round_hold_margin]
  }
  repair_design
  if {$round > 1} {
    # Size cells only. Buffer removal crashed on placement estimates.
    repair_timing -setup -setup_margin $round_setup_margin -repair_tns 100 \
      -skip_buffer_removal -skip_buffering -skip_gate_cloning
  } else {
    repair_timing -setup -setup_margin $round_setup_margin -repair_tns 100
  }
  repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent 10
  mend_hold
  report_slack $reports/eco_slack.txt "round $round, repaired"

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  clear_pin_channels
  global_connect
  check_placement -verbose

  # Reroute the nets whose pins changed or moved
  set changed 0
  foreach net [routed_nets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "round $round: [llength $locked] cells held, wires of $changed nets destroyed"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  route_changed

  # Stop on any router violation
  set violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/eco_drc.rpt]]]
  }
  puts "router violations $violations"
  if {$violations} {
    error "ECO round $round left $violations router violations, listed in $reports/eco_drc.rpt"
  }

  write_stage 5_3_eco
  read_extracted $flow_dir/5_3_eco.odb
  report_slack $reports/eco_slack.txt "round $round, routed"

  # Start the next round from the written database, up to three rounds.
  # In run r39 release 1.1 read -15.4 ps after the first round and -0.4 ps
  # after the second; a third round on that database, run alone, reached
  # +3.4 ps.
  if {$round < 3 && [count_misses]} {
    set file [open $flow_dir/5_3_eco.next w]
    puts $file [expr {$round + 1}]
    close $file
    exit 0
  }
}

# Check the result
set misses [count_misses]
if {$misses} {
  puts "the ECO leaves timing or slew misses, reported in $reports/eco_slack.txt"
}
report_cells $reports/eco_slack.txt hold
check_antennas -report_file $reports/eco_antennas.txt
report_wire_length -detailed_route -summary
check_supplies
check_constrained
report_design_area

write_stage 5_3_eco
