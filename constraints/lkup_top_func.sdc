set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# clk and pclk meet only in the APB command and status handshake, whose data is held stable from
# request to acknowledge and whose controls cross through two-flop synchronisers; each crossing is
# bounded by one core period so it settles well inside a synchroniser stage, with no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: no shift and no reset bypass
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# key lanes, west edge
set key_inputs [get_ports {key0_valid key1_valid key0_data[*] key1_data[*]}]
set_input_delay {*}$core_outside -max 500 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 563 [get_ports {key0_ready key1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {key0_ready key1_ready}]

# result lanes, east edge
set result_outputs [get_ports {res0_valid res1_valid res0_data[*] res1_data[*]}]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 563 [get_ports {res0_ready res1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {res0_ready res1_ready}]

# apb, south edge
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets: asserted asynchronously at the reset synchronisers, so bounded like a crossing, with no hold check
# they carry no outside delay of their own, since the bound covers the whole path from the pin
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports, idle in this mode, and chain 15 holds the pclk flops; scan_en and test_mode are held at 0 above,
# so their delays here bind nothing
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
