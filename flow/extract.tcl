source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
# the routed database (detail_route, or the post-route repair's repair_route) and the name of the
# databases, layout, netlist and parasitics written here (extract, or final after the repair)
set from_stage [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "detail_route"}]
set to_stage [expr {[info exists ::env(EXTRACT_TO)] ? $::env(EXTRACT_TO) : "extract"}]
read_corner_libraries
read_db $run_dir/$from_stage.odb
source $platform_dir/setRC.tcl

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

# Verilog keeps nets and instances in one name space, and the gated clock balancing of the global route
# stage names a delay buffer and its output net alike: such a net takes a suffix
set block [ord::get_db_block]
set cell_names [dict create]
foreach inst [$block getInsts] {
    dict set cell_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $cell_names $name]} {
        set new ${name}_net
        if {[$block findNet $new] ne "NULL" || [dict exists $cell_names $new] || ![$net rename $new]} {
            error "extract: net $name is named like a cell and cannot be renamed to $new"
        }
        incr renamed
    }
}
puts "extract: $renamed nets named like cells renamed"

# database, layout and netlist before extraction, which drops the router's patches
write_db $run_dir/$to_stage.odb
write_def $run_dir/$to_stage.def
write_verilog -remove_cells [concat $fillers $tap_master] $run_dir/$to_stage.v

# extracted parasitics, one rule set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/$to_stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/$to_stage.spef
}
# the constraints after the parasitics, as sign-off reads them: the port budgets take the register nearest
# the mean clock arrival as their reference, and one picked before extraction made top-route-7's report read
# the ready inputs 59.7 ps short of setup, where the same database read -13.5 ps with the parasitics first
set ::clock_tree_built 1
source flow/read_constraints.tcl
set stage_name $to_stage
source flow/report_corners.tcl
source flow/report_paths.tcl
