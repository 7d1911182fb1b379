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

# one delay buffer ahead of a clock gate's clock pin, at the gate
proc clock_balance::delay_gate {gate master index} {
    set block [ord::get_db_block]
    set pin [$gate findITerm CLK]
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $master clock_balance_$index]
    set net [odb::dbNet_create $block clock_balance_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc clock_balance::run {} {
    variable rounds
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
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
            delay_gate [$block findInst $name] $master $index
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
    dict for {name count} $added {
        puts [format "clock_balance: %s %d buffers, mean %.1f ps" $name $count [dict get $means $name]]
    }
    puts [format "clock_balance: %d delay buffers on %d clock gates, gates now from %.1f to %.1f ps, free-running at %.1f ps" \
        $index [dict size $added] \
        [tcl::mathfunc::min {*}[lmap gate $gates {dict get $means $gate}]] \
        [tcl::mathfunc::max {*}[lmap gate $gates {dict get $means $gate}]] [dict get $means port]]
}

clock_balance::run
