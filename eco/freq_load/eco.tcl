# Frequency load ECO
source flow/corners.tcl
suppress_message STA 1111
read_db $::env(FREQ_START_DB)
set_kit_dont_use
set ::clock_tree_built 1
set_backend_rc
set block [ord::get_db_block]
set db [ord::get_db]
set eco_report $reports/freq_eco.txt
file delete $eco_report

proc note {text} {
  set file [open $::eco_report a]
  puts $file $text
  close $file
  puts $text
}

# Time the start on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FREQ_START_SPEF)
}
read_port_budgets
report_slack $eco_report "release 1.1, routed"

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the start database"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# New cells sit next to the register that they drive, and take part in
# legalization alone. Names keep the freq_ prefix.
set new_cells {}
set touched_pins {}

proc add_gate {master name place inputs} {
  global block db new_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] freq_$name]
  if {$cell eq "NULL"} {
    error "cannot create freq_$name of $master"
  }
  lassign [$place getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block freq_${name}_net]
  [$cell findITerm Y] connect $output
  lappend new_cells $cell
  return $output
}

# Record each routed net's pins and places before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

proc record_signatures {} {
  global block signatures
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set signatures [$net getName] [net_pins $net]
  }
}

record_signatures

remove_fillers
global_route -start_incremental

# Configuration unit: decode WRITE_FREQ with count 1
set word_valid [register u_config.word_valid]
set word_header [register u_config.word_header]
set reset [register u_config.rst2_n]
set control [register u_config.packet_control]
for {set bit 0} {$bit < 32} {incr bit} {
  set word($bit) [pin_net [register u_config.word\[$bit\]] QN]
}

set header [add_gate NOR2x1_ASAP7_75t_R header $word_header \
  [list A [pin_net $word_valid QN] B [pin_net $word_header QN]]]
set opcode_high [add_gate AND4x1_ASAP7_75t_R opcode_high [register u_config.word\[28\]] \
  [list A $word(31) B $word(30) C $word(29) D $word(28)]]
set opcode_low [add_gate NOR2x1_ASAP7_75t_R opcode_low [register u_config.word\[24\]] \
  [list A $word(25) B $word(24)]]
set opcode [add_gate AND4x1_ASAP7_75t_R opcode [register u_config.word\[26\]] \
  [list A $word(27) B $word(26) C $opcode_low D $opcode_high]]
set header_freq_n [add_gate NAND2x1_ASAP7_75t_R header_freq_n $word_header \
  [list A $header B $opcode]]

set count_a [add_gate AND4x1_ASAP7_75t_R count_a [register u_config.word\[12\]] \
  [list A $word(15) B $word(14) C $word(13) D $word(12)]]
set count_b [add_gate AND4x1_ASAP7_75t_R count_b [register u_config.word\[8\]] \
  [list A $word(11) B $word(10) C $word(9) D $word(8)]]
set count_c [add_gate AND4x1_ASAP7_75t_R count_c [register u_config.word\[4\]] \
  [list A $word(7) B $word(6) C $word(5) D $word(4)]]
set count_0 [add_gate INVx1_ASAP7_75t_R count_0 [register u_config.word\[0\]] \
  [list A $word(0)]]
set count_d [add_gate AND4x1_ASAP7_75t_R count_d [register u_config.word\[0\]] \
  [list A $word(3) B $word(2) C $word(1) D $count_0]]
set count_one [add_gate AND4x1_ASAP7_75t_R count_one [register u_config.word\[4\]] \
  [list A $count_a B $count_b C $count_c D $count_d]]

# A good header clears packet_bad and sets the one-word count
set bad [register u_config.packet_bad]
set good_n [add_gate NAND3x1_ASAP7_75t_R good_n $bad \
  [list A $header B $opcode C $count_one]]
set bad_next [add_gate AND2x2_ASAP7_75t_R bad_next $bad \
  [list A [pin_net $bad D] B $good_n]]
[$bad findITerm D] connect $bad_next
lappend touched_pins [$bad findITerm D]

set required [register u_config.packet_required\[0\]]
set required_set [add_gate NOR2x1_ASAP7_75t_R required_set $required \
  [list A $header_freq_n B [pin_net $reset QN]]]
set required_next [add_gate OR2x2_ASAP7_75t_R required_next $required \
  [list A [pin_net $required D] B $required_set]]
[$required findITerm D] connect $required_next
lappend touched_pins [$required findITerm D]

# Packet flag, a scan flop on the configuration unit's gated clock
set flag [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_config.packet_freq$_SDFFE_PN0P_}]
lassign [$control getLocation] x y
$flag setLocation $x $y
$flag setPlacementStatus PLACED
lappend new_cells $flag
set flag_net [odb::dbNet_create $block freq_packet_net]
[$flag findITerm QN] connect $flag_net
[$flag findITerm CLK] connect [pin_net $control CLK]

set hold_n [add_gate OR2x2_ASAP7_75t_R flag_hold_n $control \
  [list A $header B $flag_net]]
set flag_keep_n [add_gate AND2x2_ASAP7_75t_R flag_keep_n $control \
  [list A $hold_n B $header_freq_n]]
set flag_next [add_gate NOR2x1_ASAP7_75t_R flag_next $control \
  [list A $flag_keep_n B [pin_net $reset QN]]]
[$flag findITerm D] connect $flag_next
lappend touched_pins [$flag findITerm D]

# The load strobe is WRITE_CONTROL's execute strobe with the new flag in
# place of packet_control. From packet_control's output the walk follows
# each buffer, inverter and AND, NAND, OR or NOR gate that packet_control
# at 0 holds at a known value. The strobe is the first net of that walk
# whose registers include every register of the strobe's expression:
# word_valid, word_last, word_header, packet_control, packet_bad,
# packet_words and packet_required. The walk's gates that lead to it are
# copied onto the flag, and the copy's value while the flag is 0 gives its
# sense. Other inputs are shared.
proc register_base {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc net_support {net} {
  global support_memo
  set key [$net getName]
  if {[info exists support_memo($key)]} {
    return $support_memo($key)
  }
  set support_memo($key) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    set result [list [register_base $inst]]
  } else {
    set result {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set result [lsort -unique [concat $result [net_support [$iterm getNet]]]]
      }
    }
  }
  set support_memo($key) $result
}

# The value of a gate's output when one input is held, or "" when that
# input does not decide it
proc held_output {master value} {
  if {[regexp {^(BUF|HB)} $master]} {
    return $value
  }
  if {[regexp {^INV} $master]} {
    return [expr {!$value}]
  }
  if {![regexp {^(AND|NAND|OR|NOR)[2-5]x} $master -> kind]} {
    return ""
  }
  set controlling [expr {$kind in {AND NAND} ? 0 : 1}]
  if {$value != $controlling} {
    return ""
  }
  return [expr {$kind in {AND OR} ? $controlling : !$controlling}]
}

set control_qn [pin_net $control QN]
set control_d [pin_net $control D]
set held [dict create [$control_qn getName] 1]
set walk_nets [dict create]
set front [list $control_qn]
set strobe ""
set required {u_config.packet_bad u_config.packet_control u_config.packet_required u_config.packet_words \
  u_config.word_header u_config.word_last u_config.word_valid}
while {[llength $front] && $strobe eq ""} {
  set front [lassign $front net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst]} continue
    set out [output_net $inst]
    if {$out eq $control_d || [dict exists $held [$out getName]]} continue
    set value [held_output [[$inst getMaster] getName] [dict get $held [$net getName]]]
    if {$value eq ""} continue
    dict set held [$out getName] $value
    dict set walk_nets [$out getName] $out
    lappend front $out
    set missing {}
    set support [net_support $out]
    foreach name $required {
      if {[lsearch -exact $support $name] < 0} {
        lappend missing $name
      }
    }
    if {![llength $missing]} {
      set strobe $out
      break
    }
  }
}
if {$strobe eq ""} {
  error "no net after packet_control reads every register of WRITE_CONTROL's execute strobe"
}

# Copy the walk's gates that lead to the strobe
set copied [dict create]
set copies {}
proc copy_net {net} {
  global control_qn flag_net walk_nets copied copies control
  set name [$net getName]
  if {$net eq $control_qn} {
    return $flag_net
  }
  if {![dict exists $walk_nets $name]} {
    return $net
  }
  if {[dict exists $copied $name]} {
    return [dict get $copied $name]
  }
  set gate [[$net getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [copy_net [$iterm getNet]]
    }
  }
  set output [add_gate [[$gate getMaster] getName] strobe_[llength $copies] $control $inputs]
  lappend copies "[$gate getName] ([[$gate getMaster] getName])"
  dict set copied $name $output
  return $output
}
set strobe_copy [copy_net $strobe]
set strobe_idle [dict get $held [$strobe getName]]
if {$strobe_idle} {
  set load_n $strobe_copy
} else {
  set load_n [add_gate INVx2_ASAP7_75t_R load_n $control [list A $strobe_copy]]
}
note "load strobe: [$strobe getName], [expr {$strobe_idle ? {low} : {high}}] when active, copied onto the new flag as [join $copies {, }][expr {$strobe_idle ? {} : {, then inverted}}]"

# Find every start cell whose output reaches only freq's D pins
proc freq_only {inst} {
  global freq_only_memo freq_d_pins
  set name [$inst getName]
  if {[info exists freq_only_memo($name)]} {
    return $freq_only_memo($name)
  }
  set freq_only_memo($name) 0
  set result 1
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_register $load]} {
      set ok [info exists freq_d_pins([$load getName]/[[$iterm getMTerm] getName])]
    } else {
      set ok [freq_only $load]
    }
    if {!$ok} {
      set result 0
      break
    }
  }
  set freq_only_memo($name) $result
}

set freq_bits {}
for {set bit 0} {$bit < 42} {incr bit} {
  set flop [register u_loop.freq\[$bit\]]
  set freq_flop($bit) $flop
  set freq_d_pins([$flop getName]/D) 1
  lappend freq_bits $bit
}

# Phase loop: the load freezes freq against the loop. Each freeze_loop
# input of a gate that feeds only freq takes freeze_loop or the load. A
# gate that feeds freq and other registers is copied, and the copy takes
# over the loads that feed only freq, through copies of the buffers
# between them. An AND gate's copy takes the load strobe as one more
# input, which keeps the strobe's path to freq one gate shorter; another
# gate's copy takes freeze_loop or the load on the freeze input. The load
# strobe reaches these gates without the hold cells' buffer, since its
# path from the packet registers is the ECO's longest.
proc freq_reaches {inst} {
  global freq_reach_memo freq_d_pins
  set name [$inst getName]
  if {[info exists freq_reach_memo($name)]} {
    return $freq_reach_memo($name)
  }
  set freq_reach_memo($name) 0
  set result 0
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_register $load]} {
      set result [info exists freq_d_pins([$load getName]/[[$iterm getMTerm] getName])]
    } else {
      set result [freq_reaches $load]
    }
    if {$result} break
  }
  set freq_reach_memo($name) $result
}

set split_buffers 0
set split_pins 0
proc split_loads {net copy} {
  global new_cells touched_pins split_buffers split_pins
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst] || [lsearch -exact $new_cells $inst] >= 0} continue
    if {[freq_only $inst]} {
      $iterm connect $copy
      lappend touched_pins $iterm
      incr split_pins
    } elseif {[is_buffer $inst] && [freq_reaches $inst]} {
      incr split_buffers
      set out [add_gate [[$inst getMaster] getName] split_$split_buffers $inst [list A $copy]]
      split_loads [output_net $inst] $out
    }
  }
}

set freeze [register u_config.freeze_loop]
set loop_place $freq_flop(26)
set load_local_n [add_gate BUFx4f_ASAP7_75t_R load_local_n $loop_place [list A $load_n]]
set load [add_gate INVx3_ASAP7_75t_R load $loop_place [list A $load_n]]
set freeze_n [add_gate AND2x2_ASAP7_75t_R freeze_n $loop_place \
  [list A [pin_net $freeze QN] B $load_n]]
set rewired {}
set shared {}
foreach iterm [[pin_net $freeze QN] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [lsearch -exact $new_cells $inst] >= 0} continue
  if {[is_register $inst] || ![freq_reaches $inst]} continue
  if {[freq_only $inst]} {
    $iterm connect $freeze_n
    lappend touched_pins $iterm
    lappend rewired [$inst getName]/[[$iterm getMTerm] getName]
    continue
  }
  set inputs {}
  set master [[$inst getMaster] getName]
  if {[regexp {^AND([2-4])x[^_]*(_ASAP7_75t_[A-Z]+)$} $master -> count flavor]} {
    set pins {A B C D E}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs [[$input getMTerm] getName] [$input getNet]
      }
    }
    lappend inputs [lindex $pins $count] $load_n
    set master AND[expr {$count + 1}]x2$flavor
  } else {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs [[$input getMTerm] getName] [expr {$input eq $iterm ? $freeze_n : [$input getNet]}]
      }
    }
  }
  set copy [add_gate $master freeze_[llength $shared] $inst $inputs]
  set before [list $split_pins $split_buffers]
  split_loads [output_net $inst] $copy
  lappend shared "[$inst getName] as $master ([expr {$split_pins - [lindex $before 0]}] loads moved, [expr {$split_buffers - [lindex $before 1]}] buffers copied)"
}
note "freeze inputs on freq's select: [llength $rewired] ([join $rewired {, }])"
note "freeze gates shared with other registers, copied for freq: [llength $shared] ([join $shared {, }])"
if {![llength $rewired] && ![llength $shared]} {
  error "no gate takes freeze_loop into freq"
}

# Each bit holds through one pin near its D pin that reads its own value,
# directly or through an inverter. That pin takes the load value instead
# whenever the load is present.
proc own_nets {flop} {
  set nets [dict create [pin_net $flop QN] 0]
  set front [list [pin_net $flop QN]]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      set inverted [string match INV* [[$inst getMaster] getName]]
      dict set nets [output_net $inst] [expr {[dict get $nets $net] ^ $inverted}]
      lappend front [output_net $inst]
    }
  }
  return $nets
}

proc hold_pins {flop} {
  set own [own_nets $flop]
  set d_gate [[[pin_net $flop D] getFirstOutput] getInst]
  set gates [list $d_gate]
  foreach iterm [$d_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[dict exists $own $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
    set only 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $d_gate} {
        set only 0
      }
    }
    if {$only} {
      lappend gates [$driver getInst]
    }
  }
  set pins {}
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [dict exists $own [$iterm getNet]]} {
        lappend pins [list $iterm [dict get $own [$iterm getNet]]]
      }
    }
  }
  return $pins
}

foreach bit $freq_bits {
  set flop $freq_flop($bit)
  set pins [hold_pins $flop]
  if {[llength $pins] != 1} {
    error "freq\[$bit\] has [llength $pins] hold pins near its D pin, not one"
  }
  lassign [lindex $pins 0] iterm inverted
  set own [pin_net $flop QN]
  if {$bit < 10} {
    # Bits below the word are cleared
    if {$inverted} {
      set value [add_gate NOR2x1_ASAP7_75t_R hold_$bit $flop [list A $own B $load]]
    } else {
      set value [add_gate OR2x2_ASAP7_75t_R hold_$bit $flop [list A $own B $load]]
    }
  } else {
    set data $word([expr {$bit - 10}])
    if {$inverted} {
      set value [add_gate AOI22x1_ASAP7_75t_R hold_$bit $flop \
        [list A1 $load A2 $data B1 $load_local_n B2 $own]]
    } else {
      set value [add_gate AO22x1_ASAP7_75t_R hold_$bit $flop \
        [list A1 $load A2 $data B1 $load_local_n B2 $own]]
    }
  }
  $iterm connect $value
  lappend touched_pins $iterm
  note "freq\[$bit\]: hold pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [expr {$inverted ? {true} : {inverted}}] polarity"
}

# Scan: stitch the flag between two flops of its own clock leaf, on the
# link nearest to it, so that both new links stay inside the leaf
proc scan_successor {flop} {
  set net [pin_net $flop QN]
  for {set hop 0} {$hop < 4} {incr hop} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $net]
      }
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} break
    set net [output_net $buffer]
  }
  return {}
}

set leaf [pin_net $control CLK]
lassign [$control getLocation] flag_x flag_y
set best {}
foreach iterm [$leaf getITerms] {
  set from [$iterm getInst]
  if {$from eq $flag || ![string match SDFH* [[$from getMaster] getName]]} continue
  set link [scan_successor $from]
  if {![llength $link]} continue
  lassign $link scan_in scan_net
  set to [$scan_in getInst]
  if {[pin_net $to CLK] ne $leaf} continue
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  set distance [expr {abs($x0 - $flag_x) + abs($y0 - $flag_y) + abs($x1 - $flag_x) + abs($y1 - $flag_y)}]
  if {![llength $best] || $distance < [lindex $best 0]} {
    set best [list $distance $from $scan_in $scan_net]
  }
}
if {![llength $best]} {
  error "no scan link lies inside the leaf [$leaf getName]"
}
lassign $best distance from scan_in scan_net
[$flag findITerm SI] connect $scan_net
[$flag findITerm SE] connect [pin_net $from SE]
$scan_in connect $flag_net
lappend touched_pins $scan_in [$flag findITerm SI]
note "scan: [$from getName] -> new flag -> [[$scan_in getInst] getName], all on [$leaf getName]"

# Legalize the new cells alone
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
clear_pin_channels
check_placement -verbose
note "new cells: [llength $new_cells]"
write_db $flow_dir/freq_1_edit.odb

# Reroute the nets whose pins changed or moved
proc destroy_changed_wires {} {
  global block signatures
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  return $changed
}

# Route again as the timing ECO stage does, destroying the wires of any
# net whose pin has no access point
proc run_router {} {
  detailed_route \
    -output_drc $::reports/freq_drc.rpt \
    -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) \
    -verbose 1
}

proc route_changed {} {
  global reports
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete $reports/freq_drc.rpt $reports/freq_route.log
    if {![catch {tee -file $reports/freq_route.log run_router} message]} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $reports/freq_route.log]]
    if {![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "detailed route finds no access point at $pin, outside any cell"
      }
      set net [$iterm getNet]
      note "no access point at $pin, rerouting [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$attempt > 3} {
    error "detailed route still finds pins without access points after three attempts"
  }
  set violations 0
  if {[file exists $reports/freq_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/freq_drc.rpt]]]
  }
  note "router violations $violations"
  if {$violations} {
    error "the ECO's route left $violations router violations, listed in $reports/freq_drc.rpt"
  }
}

# Extract a written database in its own session, since extraction rewrites
# the wires that it reads, and time both corners on it
proc read_extracted {odb} {
  set script $::flow_dir/freq_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules"
  puts $file "write_spef $::flow_dir/freq_eco.spef"
  close $file
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/freq_eco.spef
  }
  read_port_budgets
}

set changed [destroy_changed_wires]
note "wires of $changed changed nets destroyed"
global_route -end_incremental -congestion_report_file $reports/freq_congestion.rpt
route_changed
record_signatures
write_db $flow_dir/freq_2_route.odb

# Endpoints that the edit touched: every register input in the fan-out of
# a new cell or a rewired pin
proc touched_endpoints {} {
  global new_cells touched_pins
  set endpoints [dict create]
  set front {}
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  foreach iterm $touched_pins {
    if {[is_register [$iterm getInst]]} {
      dict set endpoints [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    } else {
      lappend front [output_net [$iterm getInst]]
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set endpoints [$inst getName]/[[$iterm getMTerm] getName] 1
      } else {
        lappend front [output_net $inst]
      }
    }
  }
  lsort [dict keys $endpoints]
}

proc report_endpoints {label} {
  global touched
  note "$label"
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name $touched {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    note [format "  %-60s setup %8.1f ps  hold %8.1f ps" $name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  note [format "  worst touched endpoint: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}

read_extracted $flow_dir/freq_2_route.odb
set touched [touched_endpoints]
note "touched endpoints: [llength $touched]"
report_slack $eco_report "edited and routed"
report_endpoints "touched endpoints, routed"

# Delay each touched endpoint under the timing ECO stage's 4 ps hold
# margin, where setup has room for it
set hold_margin 4
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach name $touched {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] < $hold_margin} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} break
  global_route -start_incremental
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if {$setup < 100} {
      note "hold endpoint [get_full_name $pin] left, setup slack $setup ps"
      continue
    }
    incr mended
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name hold_freq_$mended -net_name hold_freq_net_$mended]
    lappend new_cells [$block findInst hold_freq_$mended]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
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
  note "hold round $round: $mended hold buffers, wires of [destroy_changed_wires] nets destroyed"
  global_route -end_incremental -congestion_report_file $reports/freq_congestion.rpt
  route_changed
  record_signatures
  write_db $flow_dir/freq_3_hold.odb
  read_extracted $flow_dir/freq_3_hold.odb
  report_endpoints "touched endpoints, hold round $round"
}

# Check the result
report_slack $eco_report "after the ECO"
report_cells $eco_report hold
set file [open $reports/freq_cells.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach cell $new_cells {
  set box [$cell getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $file
note "cells added: [llength $new_cells], listed in $reports/freq_cells.txt"
check_antennas -report_file $reports/freq_antennas.txt
report_wire_length -detailed_route -summary
check_supplies
check_constrained
write_stage 5_3_eco
