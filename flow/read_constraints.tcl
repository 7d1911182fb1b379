# a warning while the constraints are read (a name that matches nothing, an empty -from) stops the stage
foreach sdc $sdc_files {
    tee -variable messages "read_sdc $sdc"
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages warning]} {
        error "constraints: $sdc: $warning"
    }
}

# the repair stages free the scan enable, which the functional constraints hold at 0, so that its tree gets
# buffers; its paths are then timed as in shift mode: to the clk flops over one shift period of eight core
# periods with the hold check at the launching edge, and to the pclk flops of the top over one shift period
# in place of the crossing bound of one core period
proc free_scan_enable {} {
    global scan_enable_port
    set port [get_ports $scan_enable_port]
    unset_case_analysis $port
    set_multicycle_path -setup 8 -from $port -to [get_clocks clk]
    set_multicycle_path -hold 7 -from $port -to [get_clocks clk]
    foreach clock [get_clocks -quiet pclk] {
        set_max_delay 10000 -ignore_clock_latency -from $port -to $clock
    }
}
