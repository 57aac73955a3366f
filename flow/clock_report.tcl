# Clock note figures

set step $::env(CLOCK_NOTE_STEP)
set output $::env(CLOCK_NOTE_OUT)
file mkdir [file dirname $output]

# Sort a cell of the clock network as the own clock check does
proc cell_kind {master} {
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return buffer
  }
  return other
}

proc require_file {path} {
  if {![file exists $path]} {
    error "no file $path; build the block first or point FLOW_DIR at a build's flow folder"
  }
}

proc summary {values} {
  if {![llength $values]} {
    error "no clock arrivals to summarize"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [dict create count [llength $values] min $low mean $mean max $high skew [expr {$high - $low}]]
}

# Structure, wires and hold buffers from the database alone
proc report_tree {database output} {
  require_file $database
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the port clk in $database"
  }

  # Walk the tree level by level from the clock port
  set levels [dict create]
  set sinks [dict create]
  set tree_nets {}
  set nets [list [$port getNet]]
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set class [expr {$depth <= 1 ? "trunk" : "inner"}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        switch [cell_kind $master] {
          sram {
            dict incr sinks [list sram $depth]
            set class leaf
          }
          flop {
            if {$pin ne "CLK"} {
              error "the clock reaches [$inst getName]/$pin, which is no clock pin"
            }
            dict incr sinks [list flop $depth]
            set class leaf
          }
          gate - buffer {
            dict incr levels [list [expr {$depth + 1}] $master]
            foreach output_term [$inst getITerms] {
              if {[$output_term isOutputSignal] && [$output_term getNet] ne "NULL"} {
                lappend next [$output_term getNet]
              }
            }
          }
          default {
            error "the clock reaches [$inst getName]/$pin ($master), which is neither tree nor sink"
          }
        }
      }
      lappend tree_nets [list $net $class]
    }
    set nets $next
    incr depth
  }
  if {![dict size [dict filter $levels key {* BUF*} {* INV*}]]} {
    error "clk reaches the sinks of $database through no clock buffer; give a database after clock tree synthesis"
  }
  set flops 0
  set srams 0
  foreach inst [$block getInsts] {
    switch [cell_kind [[$inst getMaster] getName]] {
      flop { incr flops }
      sram { incr srams }
    }
  }
  set reached_flops [tcl::mathop::+ 0 {*}[dict values [dict filter $sinks key {flop *}]]]
  set reached_srams [tcl::mathop::+ 0 {*}[dict values [dict filter $sinks key {sram *}]]]
  if {$reached_flops != $flops || $reached_srams != $srams} {
    error "the tree reaches $reached_flops of $flops flops and $reached_srams of $srams SRAMs"
  }
  puts "tree: [llength $tree_nets] nets, $reached_flops flops and $reached_srams SRAM clock pins reached"

  # Add up the routed length per layer and look for non-default rules.
  # The router writes one path per segment, so consecutive points on one
  # layer make a segment and a via keeps the point.
  set lengths [dict create]
  set rule_lengths [dict create]
  set rule_classes [dict create]
  set rule_nets {}
  set rule_segments 0
  set unrouted 0
  set classes [dict create]
  foreach item $tree_nets {
    lassign $item net class
    dict incr classes $class
    set rule default
    if {[$net getNonDefaultRule] ne "NULL"} {
      set rule [[$net getNonDefaultRule] getName]
      lappend rule_nets "[$net getName] ($rule)"
    }
    dict lappend rule_classes $rule $class
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set layer [[$decoder getLayer] getName]
        lassign [$decoder getPoint] x y
        if {[llength $previous] && [lindex $previous 0] eq $layer} {
          set step [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
          dict incr lengths [list $class $layer] $step
          dict incr rule_lengths [list $rule $layer] $step
        }
        set previous [list $layer $x $y]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {[llength $previous]} {
          set previous [list [[$decoder getLayer] getName] {*}[lrange $previous 1 2]]
        }
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        incr rule_segments
      } elseif {$opcode != $odb::dbWireDecoder_RECT} {
        set previous {}
      }
    }
  }
  set layer_lengths {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    set row {}
    foreach class {trunk inner leaf} {
      set length 0.0
      if {[dict exists $lengths [list $class $name]]} {
        set length [expr {double([dict get $lengths [list $class $name]]) / $dbu}]
      }
      lappend row $length
    }
    if {[tcl::mathop::+ {*}$row] > 0} {
      lappend layer_lengths $name $row
    }
  }
  puts "clock wires, trunk, inner and leaf nets: $layer_lengths"

  # The same wires by routing rule
  set rule_names [lsort [dict keys $rule_classes]]
  set rule_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    set row [lmap rule $rule_names {expr {[dict exists $rule_lengths [list $rule $name]] ? double([dict get $rule_lengths [list $rule $name]]) / $dbu : 0.0}}]
    if {[tcl::mathop::+ 0 {*}$row] > 0} {
      lappend rule_layers $name $row
    }
  }
  set rule_counts {}
  foreach rule $rule_names {
    set counts [dict create trunk 0 inner 0 leaf 0]
    foreach class [dict get $rule_classes $rule] {
      dict incr counts $class
    }
    lappend rule_counts $rule $counts
  }

  # Find the hold buffers, as the repair stages name them, and the
  # standard-cell area as the own cell check counts it
  set cell_area 0.0
  set holds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      lappend holds [list $inst repair $area]
    } elseif {[string match hold_eco_* $name]} {
      lappend holds [list $inst eco $area]
    } elseif {[string match hold_port_* $name]} {
      lappend holds [list $inst port $area]
    } elseif {[string match hold_sram_* $name]} {
      lappend holds [list $inst sram $area]
    }
  }

  # Follow each hold buffer through later hold buffers to its loads, to
  # tell the buffers in front of an SRAM input from the rest
  set hold_names [dict create]
  foreach hold $holds {
    dict set hold_names [[lindex $hold 0] getName] 1
  }
  set groups [dict create]
  foreach hold $holds {
    lassign $hold inst source area
    set side logic
    set stack [list $inst]
    set seen {}
    while {[llength $stack]} {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock]} {
            set side sram
          } elseif {[dict exists $hold_names [$load_inst getName]]} {
            lappend stack $load_inst
          }
        }
      }
    }
    dict update groups [list $source $side] group {
      if {![info exists group]} {
        set group {0 0.0}
      }
      lassign $group count total
      set group [list [expr {$count + 1}] [expr {$total + $area}]]
    }
  }
  puts [format "hold buffers: %d of %.1f um2 standard cells" [llength $holds] $cell_area]

  set file [open $output w]
  puts $file [list database $database levels $levels sinks $sinks nets $classes unrouted $unrouted \
    layers $layer_lengths rule_names $rule_names rule_layers $rule_layers rule_counts $rule_counts \
    rule_nets $rule_nets rule_segments $rule_segments \
    rules [llength [$block getNonDefaultRules]] cell_area $cell_area holds $groups]
  close $file
}

# Insertion, skew and slew at one corner in one mode
proc report_timing {database spef corner mode sdc output} {
  require_file $database
  require_file $spef
  require_file $sdc

  # Read the corner's libraries. The SRAMs have a typical view only, which
  # serves every corner under the SDC's wider derate.
  suppress_message STA 1212
  foreach lib $::env(FLOW_LIBS) {
    set lib [string map [list _SS_ _${corner}_] $lib]
    require_file $lib
    read_liberty $lib
  }
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $database
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the libraries do not give time in ps"
  }
  read_spef $spef
  puts "parasitics read from $spef"
  set ::clock_tree_built 1
  source $sdc

  # Walk the tree from the clock port to the flop and SRAM clock pins
  set tree_pins {}
  set flop_pins {}
  set sram_pins {}
  set buffers 0
  set clock_port [sta::get_port_pin_error port [get_ports clk]]
  set nets [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        switch [cell_kind [get_property $cell ref_name]] {
          sram {
            lappend sram_pins $pin
          }
          flop {
            lappend flop_pins $pin
          }
          buffer - gate {
            if {[cell_kind [get_property $cell ref_name]] eq "buffer"} {
              incr buffers
            }
            lappend tree_pins $pin
            foreach output_pin [get_pins -of_objects $cell -filter "direction == output"] {
              lappend tree_pins $output_pin
              set load_net [get_nets -quiet -of_objects $output_pin]
              if {[llength $load_net] && $load_net ne "NULL"} {
                lappend next $load_net
              }
            }
          }
          default {
            error "the clock reaches [get_full_name $pin], which is neither tree nor sink"
          }
        }
      }
    }
    set nets $next
  }
  puts "tree: $buffers buffers, [llength $flop_pins] flop and [llength $sram_pins] SRAM clock pins"
  if {!$buffers} {
    error "clk reaches the sinks of $database through no clock buffer; give a database after clock tree synthesis"
  }

  # Measure late and early rising arrivals from the clock port
  set late_source [get_property $clock_port arrival_max_rise]
  set early_source [get_property $clock_port arrival_min_rise]
  foreach kind {flop sram} {
    set late($kind) {}
    set early($kind) {}
    foreach pin [set ${kind}_pins] {
      set late_arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]
          || [string match -nocase *inf* "$late_arrival $early_arrival"]} {
        error "[get_full_name $pin] has no clock arrival"
      }
      lappend late($kind) [expr {$late_arrival - $late_source}]
      lappend early($kind) [expr {$early_arrival - $early_source}]
    }
  }
  set flops [summary $late(flop)]
  set srams [summary $late(sram)]
  set together [summary [concat $late(flop) $late(sram)]]
  set early_flops [summary $early(flop)]
  set middle [expr {([dict get $flops mean] + [dict get $early_flops mean]) / 2}]
  set leads [lmap value $late(sram) {expr {[dict get $flops mean] - $value}}]
  puts [format "insertion %.1f to %.1f ps, skew %.1f ps" [dict get $together min] [dict get $together max] [dict get $together skew]]

  # Find the worst slew on the tree and at each kind of sink
  foreach group {tree flop sram} {
    set worst 0.0
    set worst_pin ""
    foreach pin [set ${group}_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set slews($group) [list $worst $worst_pin]
  }

  set file [open $output w]
  puts $file [list corner $corner mode $mode sdc $sdc spef $spef \
    flops $flops srams $srams together $together \
    early_mean [dict get $early_flops mean] middle $middle \
    lead [dict create mean [expr {[dict get $flops mean] - [dict get $srams mean]}] \
      least [tcl::mathfunc::min {*}$leads] most [tcl::mathfunc::max {*}$leads]] \
    tree_slew $slews(tree) flop_slew $slews(flop) sram_slew $slews(sram)]
  close $file
}

# Table of every corner and mode
proc write_table {parts output} {
  set corners {}
  foreach path $parts {
    require_file $path
    set file [open $path]
    set part [read $file]
    close $file
    if {[dict exists $part levels]} {
      set tree $part
    } else {
      lappend corners $part
    }
  }
  if {![info exists tree] || ![llength $corners]} {
    error "the table needs the tree part and at least one corner"
  }
  set corners [lsort -command {apply {{a b} {
    set order {SS 0 TT 1 FF 2 func 0 shift 1}
    set by_corner [expr {[dict get $order [dict get $a corner]] - [dict get $order [dict get $b corner]]}]
    expr {$by_corner ? $by_corner : [dict get $order [dict get $a mode]] - [dict get $order [dict get $b mode]]}
  }}} $corners]
  set lines {}

  if {[info exists ::env(CLOCK_NOTE_RUN)] && $::env(CLOCK_NOTE_RUN) ne ""} {
    lappend lines "Clock note figures, run $::env(CLOCK_NOTE_RUN)"
  } else {
    lappend lines "Clock note figures"
  }
  lappend lines "Written by flow/clock_report.tcl (make clock-note) from [dict get $tree database]"
  lappend lines "and its extracted parasitics. One set of RC rules serves every corner."
  lappend lines "est.: rests on the SRAMs' typical-only Liberty view, which serves every corner under a 10% derate."
  lappend lines ""

  lappend lines "Insertion delay: late rising arrival from clk, with the SDC's derates (ps)"
  lappend lines [format "%-6s %-6s %-16s %5s %7s %7s %7s %7s" corner mode sinks pins min mean max skew]
  foreach part $corners {
    foreach {key label mark} {flops flops "" srams "SRAM clock pins" est. together together est.} {
      set figures [dict get $part $key]
      lappend lines [string trimright [format "%-6s %-6s %-16s %5d %7.1f %7.1f %7.1f %7.1f  %s" \
        [dict get $part corner] [dict get $part mode] $label [dict get $figures count] \
        [dict get $figures min] [dict get $figures mean] [dict get $figures max] [dict get $figures skew] $mark]]
    }
  }
  lappend lines ""

  lappend lines "SRAM clock pins ahead of the flop mean, late arrivals (ps)"
  lappend lines [format "%-6s %-6s %7s %7s %7s" corner mode mean least most]
  foreach part $corners {
    set lead [dict get $part lead]
    lappend lines [format "%-6s %-6s %7.1f %7.1f %7.1f  est." [dict get $part corner] [dict get $part mode] \
      [dict get $lead mean] [dict get $lead least] [dict get $lead most]]
  }
  lappend lines ""

  lappend lines "Mean flop clock arrival from clk (ps)"
  lappend lines [format "%-6s %-6s %7s %7s %9s" corner mode early late midpoint]
  foreach part $corners {
    lappend lines [format "%-6s %-6s %7.1f %7.1f %9.1f" [dict get $part corner] [dict get $part mode] \
      [dict get $part early_mean] [dict get $part flops mean] [dict get $part middle]]
  }
  lappend lines ""

  lappend lines "Worst late clock slew (ps)"
  lappend lines [format "%-6s %-6s %10s %10s %10s" corner mode "tree cells" "flop pins" "SRAM pins"]
  set worst_pins {}
  foreach part $corners {
    set slews {}
    set pins {}
    foreach key {tree_slew flop_slew sram_slew} {
      lassign [dict get $part $key] slew pin
      lappend slews $slew
      lappend pins $pin
    }
    lappend lines [format "%-6s %-6s %10.1f %10.1f %10.1f  est." [dict get $part corner] [dict get $part mode] {*}$slews]
    lappend worst_pins "[dict get $part corner] [dict get $part mode]: [join $pins {, }]"
  }
  lappend lines "The worst pins, in the same order:"
  lappend lines {*}$worst_pins
  lappend lines ""

  lappend lines "Tree levels from the clock port; a sink at level N is driven by a cell of level N-1"
  lappend lines [format "%5s  %-24s %6s" level cell count]
  set levels [dict get $tree levels]
  set sinks [dict get $tree sinks]
  set deepest 0
  foreach key [dict keys $levels] {
    set deepest [expr {max($deepest, [lindex $key 0])}]
  }
  foreach key [dict keys $sinks] {
    set deepest [expr {max($deepest, [lindex $key 1] + 1)}]
  }
  for {set level 1} {$level <= $deepest} {incr level} {
    set cells {}
    dict for {key count} $levels {
      if {[lindex $key 0] == $level} {
        lappend cells [list [lindex $key 1] $count]
      }
    }
    foreach {kind label} {sram "SRAM clock pins" flop "flop clock pins"} {
      set key [list $kind [expr {$level - 1}]]
      if {[dict exists $sinks $key]} {
        lappend cells [list $label [dict get $sinks $key]]
      }
    }
    foreach cell [lsort -dictionary -index 0 $cells] {
      lappend lines [format "%5d  %-24s %6d" $level {*}$cell]
    }
  }
  lappend lines ""

  set nets [dict get $tree nets]
  set totals {0.0 0.0 0.0}
  foreach {layer row} [dict get $tree layers] {
    set totals [lmap total $totals length $row {expr {$total + $length}}]
  }
  set total [tcl::mathop::+ {*}$totals]
  lappend lines [format "Clock net wires (um): %d nets, %.1f um, %d unrouted" [tcl::mathop::+ {*}[dict values $nets]] $total [dict get $tree unrouted]]
  lappend lines "trunk: the clock port's net and the trunk buffer's net to the root; leaf: nets that reach a sink"
  lappend lines [format "%-6s %10s %10s %10s %10s %6s" layer trunk inner leaf all share]
  foreach {layer row} [dict get $tree layers] {
    set all [tcl::mathop::+ {*}$row]
    lappend lines [format "%-6s %10.1f %10.1f %10.1f %10.1f %5.1f%%" $layer {*}$row $all [expr {100.0 * $all / $total}]]
  }
  lappend lines [format "%-6s %10.1f %10.1f %10.1f %10.1f" all {*}$totals $total]
  lappend lines [format "%-6s %10d %10d %10d %10d" nets \
    {*}[lmap class {trunk inner leaf} {expr {[dict exists $nets $class] ? [dict get $nets $class] : 0}}] \
    [tcl::mathop::+ {*}[dict values $nets]]]
  lappend lines ""
  set rule_names [dict get $tree rule_names]
  lappend lines "Clock net wires by routing rule (um)"
  lappend lines [format "%-6s[string repeat { %10s} [llength $rule_names]] %10s" layer {*}$rule_names all]
  set rule_totals [lmap rule $rule_names {expr {0.0}}]
  foreach {layer row} [dict get $tree rule_layers] {
    set rule_totals [lmap total $rule_totals length $row {expr {$total + $length}}]
    lappend lines [format "%-6s[string repeat { %10.1f} [llength $rule_names]] %10.1f" $layer {*}$row [tcl::mathop::+ {*}$row]]
  }
  lappend lines [format "%-6s[string repeat { %10.1f} [llength $rule_names]] %10.1f" all {*}$rule_totals [tcl::mathop::+ {*}$rule_totals]]
  foreach {rule counts} [dict get $tree rule_counts] {
    lappend lines [format "%s: %d trunk, %d inner and %d leaf nets" $rule \
      [dict get $counts trunk] [dict get $counts inner] [dict get $counts leaf]]
  }
  set rule_nets [dict get $tree rule_nets]
  if {[llength $rule_nets] || [dict get $tree rule_segments]} {
    lappend lines "Non-default rules: [llength $rule_nets] clock nets ([join [lrange $rule_nets 0 4] {, }]), [dict get $tree rule_segments] wire segments"
  } else {
    lappend lines "Non-default rules: none on any clock net or clock wire ([dict get $tree rules] rules in the database)"
  }
  lappend lines ""

  set cell_area [dict get $tree cell_area]
  lappend lines [format "Hold buffers, share of %.1f um2 of standard cells" $cell_area]
  lappend lines [format "%-42s %6s %8s %7s" buffers count um2 share]
  set sides [dict create sram {0 0.0} logic {0 0.0}]
  foreach {source label} {
    repair "hold<N> (repair_timing, every stage)"
    port "hold_port_* (input ports, global route)"
    sram "hold_sram_* (SRAM inputs, global route)"
    eco "hold_eco_* (ECO stage, one more each)"
  } {
    set count 0
    set area 0.0
    foreach side {sram logic} {
      if {[dict exists $tree holds [list $source $side]]} {
        lassign [dict get $tree holds [list $source $side]] some some_area
        incr count $some
        set area [expr {$area + $some_area}]
        lassign [dict get $sides $side] side_count side_area
        dict set sides $side [list [expr {$side_count + $some}] [expr {$side_area + $some_area}]]
      }
    }
    lappend lines [format "%-42s %6d %8.1f %6.2f%%" $label $count $area [expr {100.0 * $area / $cell_area}]]
  }
  lassign [dict get $sides logic] logic_count logic_area
  lassign [dict get $sides sram] sram_count sram_area
  lappend lines [format "%-42s %6d %8.1f %6.2f%%" "on register and port paths" $logic_count $logic_area \
    [expr {100.0 * $logic_area / $cell_area}]]
  lappend lines [format "%-42s %6d %8.1f %6.2f%%  est." "in front of an SRAM input" $sram_count $sram_area \
    [expr {100.0 * $sram_area / $cell_area}]]
  lappend lines [format "%-42s %6d %8.1f %6.2f%%  est." "all hold buffers" [expr {$logic_count + $sram_count}] \
    [expr {$logic_area + $sram_area}] [expr {100.0 * ($logic_area + $sram_area) / $cell_area}]]

  set file [open $output w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

switch $step {
  tree {
    report_tree $::env(CLOCK_NOTE_DB) $output
  }
  timing {
    set_thread_count $::env(FLOW_THREADS)
    report_timing $::env(CLOCK_NOTE_DB) $::env(CLOCK_NOTE_SPEF) $::env(CLOCK_NOTE_CORNER) $::env(CLOCK_NOTE_MODE) \
      $::env(CLOCK_NOTE_SDC) $output
  }
  table {
    write_table $::env(CLOCK_NOTE_PARTS) $output
  }
  default {
    error "CLOCK_NOTE_STEP must be tree, timing or table, not $step"
  }
}
puts "wrote $output"
