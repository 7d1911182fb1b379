source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries
read_db $run_dir/detail_place.odb
source $platform_dir/setRC.tcl
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# the platform's weak cells stay out of repair, its hold delay cells excepted
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*]

# clock wires are estimated on m5, where the router puts the trunks, not at the platform's average
set_wire_rc -clock -layer $clock_layer

# the srams leave the tree while it is built, or the builder gives them a macro tree of their own
# that clocks them well before the registers, which costs hold buffers at every sram input
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_clocks $inst
        $iterm disconnect
    }
}

# tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# the clock port that a clock net comes from through buffers alone, or nothing behind a clock gate
proc free_running {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return ""
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set free_registers {}
set verdicts {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $verdicts $name]} {
        dict set verdicts $name [free_running $net]
    }
    if {[dict get $verdicts $name] eq $balanced_clock} {
        lappend free_registers $inst
    }
}
if {[llength $free_registers] == 0} {
    error "cts: no register with a free-running clock"
}

# each sram back on the tree beside the nearest register whose clock passes no clock gate: a copy of that
# register's leaf buffer, fed from the same net, drives the sram alone, so the sram is clocked at the
# registers' depth and its pin load stays off their leaf
set index 0
foreach inst $sram_clocks {
    set iterm [$inst findITerm $sram_clock_pin]
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach register $free_registers {
        lassign [[$register findITerm CLK] getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $register]
        }
    }
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    set driver [[$leaf getFirstOutput] getInst]
    set feed [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] on a [[$driver getMaster] getName] beside [$driver getName],\
        [ord::dbu_to_microns [lindex $best 0]] um from the register [[lindex $best 1] getName]"
    incr index
}
global_connect

# port budgets follow the built tree, so the constraints are read again once it stands
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement

# the builder overshoots the few free-running registers, which it reaches through a chain of delay
# buffers and a sparse tree spread over the whole level; buffers are taken out of that chain, one at a
# time, until those registers' mean latency at the slow corner is within half a buffer of the gated ones'
proc mean_latencies {} {
    set sums {free {0 0} gated {0 0}}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne $::balanced_clock} {
            continue
        }
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {![dict exists $::verdicts [$net getName]]} {
                dict set ::verdicts [$net getName] [free_running $net]
            }
            set kind [expr {[dict get $::verdicts [$net getName]] ne "" ? "free" : "gated"}]
            lassign [dict get $sums $kind] total count
            dict set sums $kind [list [expr {$total + [dict get $corners slow]}] [expr {$count + 1}]]
        }
    }
    return [dict map {kind value} $sums {expr {[lindex $value 0] / max(1, [lindex $value 1]) * 1e12}}]
}

# delay buffers above the first free-running register that drive no clock gate or hardened block below them
proc feeds_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {([$master isBlock] && [$master getName] ni $::sram_masters) || [string match ICG* [$master getName]]} {
            return 1
        }
        set output [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[$master getType] ne "CORE" || [llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} {
            continue
        }
        if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]
                && [feeds_gate [[lindex $output 0] getNet]]} {
            return 1
        }
    }
    return 0
}

proc delay_chain {} {
    set chain {}
    set net [[[lindex $::free_registers 0] findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]] && ![feeds_gate [[$inst findITerm Y] getNet]]} {
            lappend chain $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

set means [mean_latencies]
puts [format "cts: mean latency at the slow corner %.1f ps free-running, %.1f ps gated" [dict get $means free] [dict get $means gated]]
set removed 0
set chain [delay_chain]
while {[llength $chain] > 0} {
    set buffer [lindex $chain 0]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set step [expr {[dict get $means free] - [dict get $means gated]}]
    if {$step < 12 || ([info exists last_step] && $step > $last_step - 6)} {
        break
    }
    set last_step $step
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
    set means [mean_latencies]
    set chain [delay_chain]
}
puts [format "cts: %d delay buffers removed, mean latency %.1f ps free-running, %.1f ps gated" $removed \
    [dict get $means free] [dict get $means gated]]

# a register that the builder left far from its leaf buffer (a port register at the pin edge) gets a copy of that
# buffer, fed from the same net and placed halfway from that net's driver, so it keeps its depth and the long
# wire is split in two; one 87 um leaf wire gave 130 ps of clock slew against the limit of 60
set clock_leaf_reach 60
set index 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$clock_pin getAvgXY] found x y
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    if {abs($x - $dx) + abs($y - $dy) < [ord::microns_to_dbu $clock_leaf_reach]} {
        continue
    }
    set feed [[$driver findITerm A] getNet]
    lassign [[$feed getFirstOutput] getAvgXY] found fx fy
    set buffer [odb::dbInst_create $block [$driver getMaster] far_clock_buffer_$index]
    set net [odb::dbNet_create $block far_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation [expr {round(($x + $fx) / 2)}] [expr {round(($y + $fy) / 2)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] on its own [[$driver getMaster] getName],\
        [ord::dbu_to_microns [expr {round(abs($x - $dx) + abs($y - $dy))}]] um from [$driver getName]"
    incr index
}
global_connect
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# setup and hold at both corners, shift paths and the scan enable's own paths included
free_scan_enable
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
set_case_analysis 0 [get_ports $scan_enable_port]

# legal rows, every supply pin on the grid
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set stage_name cts
source flow/report_corners.tcl
source flow/report_paths.tcl
write_db $run_dir/cts.odb
