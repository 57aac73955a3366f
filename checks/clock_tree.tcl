# Clock tree insertion, skew and slew

set database $::env(CHECKS_DB)
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set sdc $::env(CHECKS_SDC)
set max_insertion 350.0
set max_skew 80.0
puts "clock tree of $database at the $corner corner in $mode mode"
if {![file exists $database]} {
  puts "FAIL no database '$database' after clock tree synthesis"
  exit 1
}

# Read the corner's libraries. The SRAMs have a typical view only, which
# serves both corners under the SDC's wider derate.
suppress_message STA 1212
foreach lib $::env(FLOW_LIBS) {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  if {![file exists $lib]} {
    puts "FAIL no library $lib"
    exit 1
  }
  read_liberty $lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $database
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "FAIL the libraries do not give time in ps"
  exit 1
}

# Walk the tree from the clock port to the register and SRAM clock pins
set tree_pins {}
set flop_pins {}
set sram_pins {}
set buffers 0
set gates 0
set unexpected {}
set clock_port [sta::get_port_pin_error port [get_ports clk]]
set nets [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match fakeram* $master]} {
        lappend sram_pins $pin
        continue
      }
      if {[regexp {^(SDF|DFF)} $master]} {
        if {[get_property $pin name] eq "CLK"} {
          lappend flop_pins $pin
        } else {
          lappend unexpected [get_full_name $pin]
        }
        continue
      }
      if {[string match ICG* $master]} {
        incr gates
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
      } else {
        lappend unexpected [get_full_name $pin]
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree_pins $output
        set load_net [get_nets -quiet -of_objects $output]
        if {[llength $load_net] && $load_net ne "NULL"} {
          lappend next $load_net
        }
      }
    }
  }
  set nets $next
}
set all_flops [llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]]
incr all_flops [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
set all_srams [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
puts "tree: $buffers buffers and inverters, $gates clock gates, [llength $flop_pins] of $all_flops flops, [llength $sram_pins] of $all_srams SRAM clock pins"

# Stop on a database without a tree
if {[llength $flop_pins] + [llength $sram_pins] == 0} {
  puts "FAIL clk reaches no flop and no SRAM in $database"
  exit 1
}
if {$buffers == 0} {
  puts "FAIL no clock tree in $database: clk reaches [llength $flop_pins] flops and [llength $sram_pins] SRAMs with no clock buffer. Run this on a database after clock tree synthesis (4_1_cts.odb or 6_final.odb)."
  exit 1
}
set problems {}
if {[llength $unexpected]} {
  lappend problems "the clock reaches [llength $unexpected] pins that are neither tree nor sink, such as [lindex $unexpected 0]"
}
if {[llength $flop_pins] != $all_flops || [llength $sram_pins] != $all_srams} {
  lappend problems "the tree misses [expr {$all_flops - [llength $flop_pins]}] flops and [expr {$all_srams - [llength $sram_pins]}] SRAMs"
}

# Read the mode's constraints, recording a clock-path slew limit
set clock_slew_limit ""
rename set_max_transition checks_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  }
  checks_set_max_transition {*}$args
}
set ::clock_tree_built 1
source $sdc

# Extract a routed database and estimate one from the tree stage. The
# platform's clock wire figure (51 ohm/um) is close to M1, but the tree runs
# mostly on M5, so clock wires are estimated as M5.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(CHECKS_OUT)/[file rootname [file tail $database]]_${corner}_$mode.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "parasitics extracted from the routing into $spef"
} else {
  source $::env(FLOW_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wires as M5"
}

# Measure the late rising arrival at each sink from the clock port
set source [get_property $clock_port arrival_max_rise]
proc insertion {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
      lappend ::problems "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend values [expr {$arrival - $::source}]
  }
  return $values
}

proc summary {label values} {
  if {![llength $values]} {
    puts [format "%-16s none" $label]
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-16s %5d pins, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

set flop_values [insertion $flop_pins]
set sram_values [insertion $sram_pins]
set all_values [concat $flop_values $sram_values]
summary flops $flop_values
summary "SRAM clock pins" $sram_values
summary together $all_values
if {[llength $all_values]} {
  set insertion [tcl::mathfunc::max {*}$all_values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_values]}]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $corner $mode $insertion]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $corner $mode $skew]
  if {$insertion > $max_insertion} {
    lappend problems [format "insertion %.1f ps is over %.0f ps" $insertion $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend problems [format "skew %.1f ps is over %.0f ps" $skew $max_skew]
  }
}

# Slew at every pin of the tree
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
    incr over
  }
}
puts [format "clock slew       worst %.1f ps of [llength $tree_pins] tree pins, at %s" $worst_slew $worst_pin]
puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $corner $mode $worst_slew]
if {$clock_slew_limit eq ""} {
  puts "clock slew       the SDC sets no set_max_transition -clock_path, so none is judged"
} elseif {$over} {
  lappend problems "$over clock tree pins are over the SDC's clock slew limit of $clock_slew_limit ps"
} else {
  puts "clock slew       every tree pin within the SDC's limit of $clock_slew_limit ps"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "FAIL $problem"
  }
  puts "CLOCK TREE CHECK FAILED at $corner in $mode"
  exit 1
}
puts "CLOCK TREE CHECK PASSED at $corner in $mode"
