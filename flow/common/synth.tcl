# Synthesis for both levels: yosys -c flow/common/synth.tcl, settings from the environment
yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
set slow_lib [cell_liberty slow]
file mkdir $reports [file dirname $netlist]

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_view $macro lib slow]
}

# elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}

# A hardened partition stays a black box at the level above it.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Registers declared (* keep *) are copies that placement spreads over their
# loads. Their cells get the attribute too, or opt_merge folds them into one.
yosys proc
setattr -set keep 1 a:keep {%ci1:+[Q]}

# A black box's instances keep no parameters, which OpenSTA's reader refuses
# (STA-0171) on a module that has none in its Liberty view.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    setparam -unset CONTEXTS t:$module
  }
}

# generic synthesis
synth -flatten -top $top
opt_clean -purge

# Registers keep their RTL names, so that equivalence and scan reports can
# match them: split buses and name each flop after the wire it drives.
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# Map for delay. The stock delay script gave slow logic on this kit, so this
# follows its area-recovering mapper with a delay target and sizing passes.
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# clean-up and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $reports/check.txt check -assert -mapped
tee -o $reports/stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
