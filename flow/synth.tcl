yosys -import
package require json

source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)

# cells as black boxes, slow corner
set libraries [liberty_files SS]
foreach library $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}

# rtl in the order of the design file, hardened blocks below this level as black boxes
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set slang_args {}
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions {*}$slang_args --top $top {*}[dict get $design files]
hierarchy -check -top $top

# generic synthesis, flat
# abc runs once, below, against the libraries; kogge-stone carry lookahead for adders
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# registers named after the signals they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops: the first flavour's sequential library only, so every flop is a DFFHQN of that flavour
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set flop_library [lsearch -inline [liberty_files SS] *SEQ_[lindex $vt_list 0]_SS*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# logic mapped for delay onto the mapped flavours, against four BUFx2 inputs of load
setundef -zero
set constraint_file $run_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_master"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach library [liberty_files SS $mapped_vt_list] {
    lappend liberty_args -liberty $library
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_master H -locell $tie_low_master L

# reports over every flavour, and the netlist
tee -o $run_dir/synth_check.txt check
set stat_args {}
foreach library $libraries {
    lappend stat_args -liberty $library
}
tee -o $run_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $run_dir/synth.v
