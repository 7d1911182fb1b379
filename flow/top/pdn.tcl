source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_libraries SS
read_db $run_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supplies, the tiles' own pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the tiles' m6 straps, in die coordinates: the south row as drawn, the north row mirrored about its own middle
set tile_straps {VDD {} VSS {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni [dict keys $block_views]} {
        continue
    }
    set box [$inst getBBox]
    foreach mterm [$master getMTerms] {
        set net_name [$mterm getName]
        if {$net_name ni {VDD VSS}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                if {[$inst getOrient] eq "MX"} {
                    set y0 [expr {[$box yMax] - [$shape yMax]}]
                    set y1 [expr {[$box yMax] - [$shape yMin]}]
                } else {
                    set y0 [expr {[$box yMin] + [$shape yMin]}]
                    set y1 [expr {[$box yMin] + [$shape yMax]}]
                }
                dict lappend tile_straps $net_name [list [expr {[$box xMin] + [$shape xMin]}] $y0 [expr {[$box xMin] + [$shape xMax]}] $y1]
            }
        }
    }
}
if {[llength [dict get $tile_straps VDD]] == 0 || [llength [dict get $tile_straps VSS]] == 0} {
    error "pdn: no tile M6 straps found"
}

# one lattice for the top's m6 and m8 straps, set by the tiles' vdd straps, vss half a pitch above
set core [$block getCoreArea]
set core_bottom [$core yMin]
set first_vdd [lindex [dict get $tile_straps VDD] 0]
set vdd_centre [expr {([lindex $first_vdd 1] + [lindex $first_vdd 3]) / 2}]
set m6_pitch [expr {round($strap_m6_pitch * $dbu)}]
set m8_pitch [expr {round($strap_m8_pitch * $dbu)}]
set m6_offset [ord::dbu_to_microns [expr {($vdd_centre - $core_bottom) % $m6_pitch}]]
set m8_offset [ord::dbu_to_microns [expr {($vdd_centre - $core_bottom) % $m8_pitch}]]
set half_m6 [expr {$strap_m6_pitch / 2}]

# core grid: m1 and m2 rails, m5 and m6 straps in the spine and channels, m8 and m9 over the whole die
# m7 carries no straps, because any strap wider than a track would cover a chip track
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] \
    -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing [expr {$half_m6 - $strap_m6_width}] \
    -pitch $strap_m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$half_m6 - $strap_m8_width}] \
    -pitch $strap_m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] \
    -pitch $strap_m9_pitch -offset 2.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cuts 114 nm apart, or the m8 to m9 arrays break the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# m6 to m8: single via stacks on the top's own m7 tracks wherever an m8 strap lies over an m6 strap
# or tile pin of its net, one every stack_spacing; the m7 landing is one track wide, and a stack has stack_cuts
# cuts in a column 78 nm apart, the v6 and v7 spacing rules
set m7 [$tech findLayer M7]
set m7_grid [[$block findTrackGrid $m7] getGridX]
set m7_half [expr {[$m7 getWidth] / 2}]
set cut_pitch [expr {round(0.078 * $dbu)}]
set cut_first [expr {-($stack_cuts - 1) * $cut_pitch / 2}]
set landing_half [expr {round(0.040 * $dbu) - $cut_first}]
set track_step [expr {round($stack_spacing * $dbu) / [$m7 getPitchX]}]
if {$track_step % 3 != 0} {
    error "pdn: stack spacing must be a multiple of three m7 tracks"
}
set stack_first [lindex $m7_grid [expr {($chip_track_phase + 1) % 3}]]
set stack_pitch [expr {$track_step * [$m7 getPitchX]}]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set margin [expr {round(0.1 * $dbu)}]

proc shapes {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

set stacks {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set lower [concat [shapes $net M6] [dict get $tile_straps $net_name]]
    foreach upper [shapes $net M8] {
        lassign $upper ux0 uy0 ux1 uy1
        foreach strap $lower {
            lassign $strap lx0 ly0 lx1 ly1
            if {$ly0 < $uy0 || $ly1 > $uy1} {
                continue
            }
            set y [expr {($ly0 + $ly1) / 2}]
            set x0 [expr {max($lx0, $ux0) + $margin}]
            set x1 [expr {min($lx1, $ux1) - $margin}]
            set first [expr {max(0, ($x0 - $stack_first + $stack_pitch - 1) / $stack_pitch)}]
            for {set x [expr {$stack_first + $first * $stack_pitch}]} {$x <= $x1} {incr x $stack_pitch} {
                for {set cut 0} {$cut < $stack_cuts} {incr cut} {
                    set cut_y [expr {$y + $cut_first + $cut * $cut_pitch}]
                    odb::dbSBox_create $swire $via67 $x $cut_y STRIPE
                    odb::dbSBox_create $swire $via78 $x $cut_y STRIPE
                }
                odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] [expr {$y - $landing_half}] \
                    [expr {$x + $m7_half}] [expr {$y + $landing_half}] STRIPE
                lappend stacks [list $x $y]
            }
        }
    }
}
puts "pdn: [llength $stacks] m6 to m8 via stacks"

# base revision: no top signal on m7 over the north row, blocked everywhere but round the stacks
if {$north_m7_blocked} {
    set north_bottom {}
    set north_top {}
    foreach inst [$block getInsts] {
        if {[$inst getOrient] eq "MX" && [[$inst getMaster] isBlock]} {
            lappend north_bottom [[$inst getBBox] yMin]
            lappend north_top [[$inst getBBox] yMax]
        }
    }
    set band_bottom [tcl::mathfunc::min {*}$north_bottom]
    set band_top [tcl::mathfunc::max {*}$north_top]
    set die_right [[$block getDieArea] xMax]
    set clear_x [expr {$m7_half + [$m7 getSpacing]}]
    set clear_y [expr {$landing_half + round(0.040 * $dbu)}]
    set rows {}
    foreach stack $stacks {
        lassign $stack x y
        if {$y > $band_bottom && $y < $band_top} {
            dict lappend rows $y $x
        }
    }
    set obstructions 0
    set y_low $band_bottom
    foreach y [lsort -integer [dict keys $rows]] {
        odb::dbObstruction_create $block $m7 0 $y_low $die_right [expr {$y - $clear_y}]
        set x_low 0
        foreach x [lsort -integer [dict get $rows $y]] {
            odb::dbObstruction_create $block $m7 $x_low [expr {$y - $clear_y}] [expr {$x - $clear_x}] [expr {$y + $clear_y}]
            set x_low [expr {$x + $clear_x}]
            incr obstructions
        }
        odb::dbObstruction_create $block $m7 $x_low [expr {$y - $clear_y}] $die_right [expr {$y + $clear_y}]
        set y_low [expr {$y + $clear_y}]
        incr obstructions 2
    }
    odb::dbObstruction_create $block $m7 0 $y_low $die_right $band_top
    incr obstructions
    puts "pdn: m7 blocked over the north row, [ord::dbu_to_microns $band_bottom] to [ord::dbu_to_microns $band_top] um,\
        in $obstructions obstructions"
}

# every supply pin on its net, each net in one piece
check_power_grid -net VDD -error_file $run_dir/pdn_vdd.rpt
check_power_grid -net VSS -error_file $run_dir/pdn_vss.rpt

# bumps at bump_pitch on each rail, vss half a pitch over from vdd in both directions,
# the feed points are the m9 strap points under each pad, at its centre and a third of a pad above and below
set die [$block getDieArea]
set pitch [expr {round($bump_pitch * $dbu)}]
set pad_half [expr {round($bump_pad * $dbu / 2)}]
set channel [open $run_dir/power_sources.toml w]
puts $channel "# generated by flow/top/pdn.tcl: m9 points under the $bump_pad um bump pads, $bump_pitch um apart on each rail"
puts $channel "\[power\]"
foreach net_name {VDD VSS} start {0.25 0.75} {
    set m9 [shapes [$block findNet $net_name] M9]
    set points {}
    set bumps 0
    for {set cy [expr {round($start * $pitch)}]} {$cy + $pad_half <= [$die yMax]} {incr cy $pitch} {
        for {set cx [expr {round($start * $pitch)}]} {$cx + $pad_half <= [$die xMax]} {incr cx $pitch} {
            set under 0
            foreach strap $m9 {
                lassign $strap sx0 sy0 sx1 sy1
                set sx [expr {($sx0 + $sx1) / 2}]
                if {abs($sx - $cx) > $pad_half} {
                    continue
                }
                foreach dy [list [expr {-$pad_half * 2 / 3}] 0 [expr {$pad_half * 2 / 3}]] {
                    set sy [expr {$cy + $dy}]
                    if {$sy >= $sy0 && $sy <= $sy1} {
                        lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]]
                        incr under
                    }
                }
            }
            if {$under > 0} {
                incr bumps
            }
        }
    }
    puts "pdn: $net_name $bumps bumps, [llength $points] feed points"
    puts $channel "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $channel

write_db $run_dir/pdn.odb
