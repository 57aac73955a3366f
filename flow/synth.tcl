# Gingham-EQ synthesis
yosys -import

set top $::env(FLOW_TOP)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Read cells and macros as black boxes
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
set parameters {}
foreach setting $::env(FLOW_PARAMETERS) {
  lappend parameters -G $setting
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$parameters {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Map register arrays and the sine table to flops and logic before
# flattening. Left to the memory passes, the table would absorb its address
# registers and the arrays would be regrouped and renamed.
memory_collect
memory_map

# Keep every register that is read one for one with the RTL. Flat
# optimization would otherwise merge equal registers, such as the write data
# of the macros in a bank, and drop those it finds constant, which the RTL
# proof cannot follow.
flatten
opt_clean
setattr -set keep 1 {t:$*dff*}

# Optimize at word level
synth -top $top -run :fine -noabc {*}$::env(FLOW_SYNTH_ARGS)
synth -top $top -run fine: -noabc {*}$::env(FLOW_SYNTH_ARGS)

# Name each flop after its register bit
renames -wire {t:$_*DFF*}
select -assert-none {t:$_*DFF*} {n:$*} %i
opt -purge

# Map flip-flops to the primary Vt
set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOW_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Map logic across every Vt. ABC's delay target lies below the period to
# leave room for wires, clock uncertainty and derates.
set abc_libs {}
foreach lib $::env(FLOW_LIBS) {
  lappend abc_libs -liberty $lib
}
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(FLOW_ABC_DRIVER)"
puts $file "set_load $::env(FLOW_ABC_LOAD)"
close $file
abc {*}$abc_libs {*}$dont_use -constr $constraints -D $::env(FLOW_ABC_TARGET_PS)

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(FLOW_TIEHI) -locell {*}$::env(FLOW_TIELO)
opt_clean -purge

# Check and report
tee -o $reports/synth_check.txt check -mapped
check -assert -mapped
set stat_libs {}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
