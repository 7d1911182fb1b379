source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries
read_db $run_dir/detail_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

# fill every free site, every supply pin on the grid
# a gap between cells of one flavour takes only that flavour's fillers
set fillers {}
foreach tag $vt_tags {
    foreach master $filler_masters {
        lappend fillers [regsub {_[A-Z]+$} $master _$tag]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# database, layout and netlist before extraction, which drops the router's patches
write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $run_dir/final.v

# extracted parasitics, one rule set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/final.spef
}
set stage_name final
source flow/report_corners.tcl
source flow/report_paths.tcl
