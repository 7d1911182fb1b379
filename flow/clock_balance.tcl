# gated branches of the balanced clock, evened out on the global routes
#
# The tree builder balances each clock gate's branch on placement estimates, with the clock wires taken at
# m5's resistance. On the global routes of top-route-2 the long wires of the free-running registers' tree
# came out slower than that estimate (a 54 ps leaf read 96 ps), so the gated branches were clocked 50 to
# 110 ps before the free-running registers: the stash lookup registers captured 51 ps early on the worst
# setup path, and the mover's request registers launched 117 ps early on the worst hold paths.
#
# Here each clock gate's registers are compared with the free-running registers at the slow corner, on the
# global routes, and a gate whose registers are clocked early on average by more than half a delay buffer
# gets delay buffers ahead of its clock pin, one round at a time, until none is. A branch that is late is
# left alone. Needs the level's corner libraries, the constraints read with the tree built and parasitics
# estimated on the global routes; the level's detailed placement legalises the new buffers afterwards.

namespace eval clock_balance {
    variable rounds 12
}

# the clock gate that a register's clock pin comes from through buffers alone, the clock port, or nothing
proc clock_balance::source_of {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# mean latency at the slow corner, in ps: free-running registers under "port", and each clock gate by name
proc clock_balance::means {} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne $::balanced_clock} {
            continue
        }
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            set origin [source_of [$iterm getNet]]
            if {$origin eq ""} {
                continue
            }
            set key [expr {$origin eq "port" ? "port" : [$origin getName]}]
            dict update sums $key value {
                if {![info exists value]} {
                    set value {0 0}
                }
                lassign $value total count
                set value [list [expr {$total + [dict get $corners slow] * 1e12}] [expr {$count + 1}]]
            }
        }
    }
    return [dict map {key value} $sums {expr {[lindex $value 0] / [lindex $value 1]}}]
}

# free-running port registers, those with a data pin on a port or a hardened block's pin, and their latency
# at the slow corner in ps
proc clock_balance::port_registers {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne $::balanced_clock} {
            continue
        }
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]] || [source_of [$iterm getNet]] ne "port"} {
                continue
            }
            set on_port 0
            foreach other [$inst getITerms] {
                set net [$other getNet]
                if {$other eq $iterm || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set on_port 1
                }
                foreach neighbour [$net getITerms] {
                    if {[[[$neighbour getInst] getMaster] isBlock]} {
                        set on_port 1
                    }
                }
            }
            if {$on_port} {
                dict set found [$inst getName] [expr {[dict get $corners slow] * 1e12}]
            }
        }
    }
    return $found
}

# one delay buffer ahead of a clock pin, at its cell
proc clock_balance::delay_pin {pin master index} {
    set block [ord::get_db_block]
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $master clock_balance_$index]
    set net [odb::dbNet_create $block clock_balance_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    set box [[$pin getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# a register or clock gate far from its leaf buffer (a reset synchroniser beside its reset pin, a port register
# at the pin edge) gets a copy of that buffer, fed from the same net and placed halfway from that net's driver,
# so it keeps its depth and the long wire is split in two; in top-route-3 the pclk leaf to the apb registers
# also ran 110 um to the reset synchroniser and gave 116 ps of clock slew against the limit of 60
proc clock_balance::split_far_leaves {reach} {
    set block [ord::get_db_block]
    set index 0
    set drivers {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match {SDFH*} $name] && ![string match {DFF*} $name] && ![string match {ICG*} $name]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        if {$leaf eq "NULL" || [$leaf getFirstOutput] eq "NULL" || [llength [$leaf getITerms]] <= 2} {
            continue
        }
        set driver [[$leaf getFirstOutput] getInst]
        if {[$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            continue
        }
        lassign [$clock_pin getAvgXY] found x y
        lassign [[$driver findITerm Y] getAvgXY] found dx dy
        if {abs($x - $dx) + abs($y - $dy) < [ord::microns_to_dbu $reach]} {
            continue
        }
        set feed [[$driver findITerm A] getNet]
        lassign [[$feed getFirstOutput] getAvgXY] found fx fy
        lappend drivers $driver
        set buffer [odb::dbInst_create $block [$driver getMaster] far_leaf_buffer_$index]
        set net [odb::dbNet_create $block far_leaf_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        $buffer setLocation [expr {round(($x + $fx) / 2)}] [expr {round(($y + $fy) / 2)}]
        $buffer setPlacementStatus PLACED
        puts "clock_balance: [$inst getName] on its own [[$driver getMaster] getName],\
            [ord::dbu_to_microns [expr {round(abs($x - $dx) + abs($y - $dy))}]] um from [$driver getName]"
        incr index
    }
    # a leaf buffer whose loads all left it goes, or the router finds its output pin without a route
    set removed 0
    foreach driver [lsort -unique $drivers] {
        set net [[$driver findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
    }
    global_connect
    puts "clock_balance: $index far registers and clock gates on leaf buffers of their own, $removed emptied leaf buffers removed"
}

proc clock_balance::run {} {
    variable rounds
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
    split_far_leaves $::far_leaf_reach
    estimate_parasitics -global_routing
    set means [means]
    if {![dict exists $means port]} {
        error "clock_balance: no free-running register on $::balanced_clock"
    }
    set gates [lsearch -all -inline -not [dict keys $means] port]
    puts [format "clock_balance: free-running registers at %.1f ps, %d clock gates from %.1f to %.1f ps" \
        [dict get $means port] [llength $gates] \
        [tcl::mathfunc::min {*}[lmap gate $gates {dict get $means $gate}]] \
        [tcl::mathfunc::max {*}[lmap gate $gates {dict get $means $gate}]]]
    # a delay buffer's step, the median of the last round's; until the first round, a leaf buffer's delay at the slow corner
    set step 24.0
    set index 0
    set added {}
    for {set round 0} {$round < $rounds} {incr round} {
        set early {}
        foreach gate $gates {
            if {[dict get $means port] - [dict get $means $gate] > $step / 2} {
                lappend early $gate
            }
        }
        if {[llength $early] == 0} {
            break
        }
        set before $means
        foreach name $early {
            delay_pin [[$block findInst $name] findITerm CLK] $master $index
            incr index
            dict incr added $name
        }
        estimate_parasitics -global_routing
        set means [means]
        set steps [lsort -real [lmap name $early {expr {[dict get $means $name] - [dict get $before $name]}}]]
        set step [expr {max(5.0, [lindex $steps [expr {[llength $steps] / 2}]])}]
        puts [format "clock_balance: round %d, %d gates delayed, median step %.1f ps, free-running at %.1f ps" \
            $round [llength $early] $step [dict get $means port]]
    }

    # port registers clocked well before the free-running mean, which the port skew limit bounds, get delay
    # buffers of their own
    for {set round 0} {$round < 4} {incr round} {
        set ports [port_registers]
        set early [dict filter $ports script {name latency} {
            expr {[dict get $means port] - $latency > $::port_register_early}
        }]
        puts [format "clock_balance: port round %d, %d port registers, %d more than %.1f ps before the free-running mean %.1f ps" \
            $round [dict size $ports] [dict size $early] $::port_register_early [dict get $means port]]
        if {[dict size $early] == 0} {
            break
        }
        dict for {name latency} $early {
            delay_pin [[$block findInst $name] findITerm CLK] $master $index
            incr index
            dict incr added $name
        }
        estimate_parasitics -global_routing
        set means [means]
    }

    # the new buffers sit at their midpoints or on their loads, some over a tile, where the router has no room
    detailed_placement
    global_connect

    dict for {name count} $added {
        if {[dict exists $means $name]} {
            puts [format "clock_balance: %s %d buffers, mean %.1f ps" $name $count [dict get $means $name]]
        } else {
            puts "clock_balance: $name $count buffers"
        }
    }
    puts [format "clock_balance: %d delay buffers on %d clock gates and port registers, gates now from %.1f to %.1f ps, free-running at %.1f ps" \
        $index [dict size $added] \
        [tcl::mathfunc::min {*}[lmap gate $gates {dict get $means $gate}]] \
        [tcl::mathfunc::max {*}[lmap gate $gates {dict get $means $gate}]] [dict get $means port]]
}

clock_balance::run
