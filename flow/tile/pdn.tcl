source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_libraries SS
read_db $run_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, the M6 straps being the tile's supply pins
# the M2 rails and the close M5 pitch hold the drop at row ends beside the macros, which are fed from one side
# VDD and VSS alternate at half the M6 pitch with one strap at mid-height (offsets are to a centre),
# so each net's straps map onto themselves when the tile is mirrored about its x axis
set core [[ord::get_db_block] getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set middle [expr {$die_height / 2}]
set half_pitch [expr {$strap_m6_pitch / 2}]
set lowest [expr {$middle - $half_pitch * floor(($middle - $core_bottom - $strap_m6_width / 2) / $half_pitch)}]
set m6_offset [expr {$lowest - $core_bottom}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] \
    -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing [expr {$half_pitch - $strap_m6_width}] \
    -pitch $strap_m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: M5 straps across each macro down to its M4 supply pins
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] \
    -pitch $strap_m5_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every supply pin on its net, each net in one piece
check_power_grid -net VDD -error_file $run_dir/pdn_vdd.rpt
check_power_grid -net VSS -error_file $run_dir/pdn_vss.rpt

write_db $run_dir/pdn.odb
