source flow/platform.tcl
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session_dir $::env(FLAT_DIR)
file mkdir $session_dir

# libraries of the corner, the SRAMs by their typical view
# where the condition of a clock gate's falling-only clock arc is held true (scan_en at 1), OpenSTA disables the
# unconditioned rising arc beside it and the gated clocks are lost; a copy of each flop library without that
# condition keeps them whatever scan_en holds, with the same delays
suppress_msg 1212
foreach file [liberty_files $corner] {
    if {[string match *_SEQ_* $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            error "no clock gate arc to mend in $file"
        }
        set file $session_dir/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $file
}

# netlists: the tile module comes from its own netlist, never from its timing view
read_verilog $::env(TILE_NETLIST)
if {$level eq "top"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design lkup_$level

# parasitics, one extraction for both corners, the tile's read once for each instance
# an empty file name reads none, and the annotation check then fails the session
if {$level eq "tile" && $::env(TILE_SPEF) ne ""} {
    read_spef $::env(TILE_SPEF)
}
if {$level eq "top" && $::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
if {$level eq "top" && $::env(TILE_SPEF) ne ""} {
    foreach tile {u_tile_n0 u_tile_n1 u_tile_n2 u_tile_n3 u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3} {
        read_spef -path $tile $::env(TILE_SPEF)
    }
}

# the port budgets count from the register nearest the mean clock arrival of the level's own registers, as in
# the level's sign-off, where the tiles and the SRAMs are macros and their registers are not counted; with the
# tile netlists in this session, at_mean_arrival would average over the tiles' registers as well and move the
# reference (by 30 ps at FF and 55 ps at SS on top-route-8), so a session copy of the constraints asks this
# procedure instead, which ranks like at_mean_arrival over the registers outside the tiles and SRAMs
proc level_mean_arrival {clock} {
    set name [sta::get_name [sta::get_clock_error clock $clock]]
    foreach other [sta::all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { sta::set_propagated_clock $other }
    }
    set pins {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $name] {
        set label [sta::get_full_name $pin]
        if {[string match u_tile_*/* $label] || [string match fakeram_* [[[$pin instance] cell] name]]} continue
        dict set pins $pin $corners
    }
    if {![dict size $pins]} {
        error "flat timing: no register of the level's own on $name"
    }
    set times {}
    dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner $time } }
    set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts "flat timing: $name reference $label, [dict size $pins] registers of the level, means [dict map {corner time} $means { format %.1f [sta::time_sta_ui $time] }]"
    return [list -clock $name -reference_pin $pin]
}

# constraints of the mode, on the built clock tree
set ::clock_tree_built 1
set channel [open $::env(FLAT_SDC)]
set text [read $channel]
close $channel
if {![regsub -all {\[at_mean_arrival (\w+)\]} $text {[level_mean_arrival \1]} text]} {
    error "flat timing: no at_mean_arrival in $::env(FLAT_SDC)"
}
set channel [open $session_dir/constraints.sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $session_dir/constraints.sdc
if {$::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# the SRAMs have a typical view only, so they keep the tile's 10% derate, which the top's constraints lack
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# unclocked registers, unconstrained endpoints, loops
check_setup

# extracted network on every driver
# outputs left open, such as the clock tree's dummy loads, drive no wire and count as unannotated, so they are listed apart
report_parasitic_annotation -report_unannotated > $session_dir/unannotated.rpt
set channel [open $session_dir/open_outputs.rpt w]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_nets -quiet -of_objects $pin] in {{} NULL}} {
        puts $channel [get_full_name $pin]
    }
}
close $channel

# a driver whose net reaches no load drives no wire either, so it is listed apart too
proc reaches_load {net driver} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [lsearch -all -inline -not -exact [lmap pin $loads {get_full_name $pin}] [get_full_name $driver]]
    expr {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}
set channel [open $session_dir/no_load.rpt w]

# input ports that nothing reads, taken from the list of ports, since the escaped name of a bus bit matches
# no port; a top-level port reaches its net only through its terminal
foreach port [get_ports -filter "direction == input" *] {
    set term [[sta::get_port_pin $port] term]
    set net [expr {$term in {{} NULL} ? "NULL" : [$term net]}]
    if {$net in {{} NULL} || ![reaches_load $net $port]} {
        puts $channel [get_full_name $port]
    }
}

# cell outputs with a net among the unannotated, such as a buffer that the clock tree's edits left without sinks
set report [open $session_dir/unannotated.rpt]
set listing [split [read $report] "\n"]
close $report
foreach line [lrange $listing 1 end] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
        break
    }
    if {[string first / $name] < 0} {
        continue
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] != 1} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {{} NULL} && ![reaches_load $net $pin]} {
        puts $channel $name
    }
}
close $channel

# setup at the slow corner only, hold at both
if {$corner eq "SS"} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $session_dir/setup.rpt
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $session_dir/hold.rpt
