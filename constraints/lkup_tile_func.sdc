set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the timing views are written without drivers, because write_timing_model counts them into every arc
if {![info exists ::writing_timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ports against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests and reset, registered at the pin edge
set request_inputs [get_ports {rst_n bank*_req_*}]
set_input_delay {*}$outside -max 400 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# responses, driven from the response registers
set response_outputs [get_ports {bank*_rsp_*}]
set_output_delay {*}$outside -max 400 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# the busy flags enter the matcher with no register, so the top keeps 900 ps of the cycle
set_output_delay {*}$outside -max 900 [get_ports {busy[*]}]
set_output_delay {*}$outside -min 0 [get_ports {busy[*]}]

# scan ports, idle in this mode; scan_en is held at 0 above, so its delay here binds nothing
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
