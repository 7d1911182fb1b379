source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
set mode $::env(MODE)
read_libraries SS
read_db $run_dir/final.odb
set ::clock_tree_built 1

# the extracted parasitics come before the constraints, as in sign-off, so that every port budget is written
# against the register clock pin nearest the mean arrival of the routed tree
read_spef $run_dir/final.spef

# the mode's constraints with every port budget and clock arrival resolved to numbers, for tools
# that cannot source the sign-off helper that the project's constraints use
# a revision may give its own constraints for a mode (the ECO revision's func constraints are a patched copy)
set sdc_file constraints/${top}_$mode.sdc
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
    set sdc_file $::env(HANDOFF_SDC)
}
read_sdc $sdc_file
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_DIR)/${top}_$mode.sdc
