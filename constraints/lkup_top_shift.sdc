set_units -time ps -capacitance fF

# clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# every chain stays in one clock domain, so only the APB handshake crosses; as in the functional
# mode each crossing is bounded, here by one shift period, with no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode: the resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]

# the tester holds both resets inactive while the chains shift, since test_mode passes them straight
# to the internal resets and a pulse would clear the chains
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports against the mean clock arrival at the registers, half the shift period each side
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# core ports, scan chains 0 to 14 and the core reset
set core_inputs [get_ports {rst_n scan_en test_mode key*_valid key*_data[*] res*_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {key*_ready res*_valid res*_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# apb ports, scan chain 15 and the apb reset
set apb_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[15]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan_en is left free, so that its paths to the scan flops and clock gates are timed against this budget;
# it reaches the pclk flops too, so it carries the same budget against pclk
set_input_delay {*}$apb_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
