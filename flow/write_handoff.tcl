source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
set mode $::env(MODE)
read_libraries SS
read_db $run_dir/final.odb
set ::clock_tree_built 1

# the mode's constraints with every port budget and clock arrival resolved to numbers, for tools
# that cannot source the sign-off helper that the project's constraints use
read_sdc constraints/${top}_$mode.sdc
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_DIR)/${top}_$mode.sdc
