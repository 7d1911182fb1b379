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
write_db $run_dir/extract.odb
write_def $run_dir/extract.def
write_verilog -remove_cells [concat $fillers $tap_master] $run_dir/extract.v

# extracted parasitics, one rule set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/extract.spef
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/extract.spef
}
set stage_name extract
source flow/report_corners.tcl
source flow/report_paths.tcl
