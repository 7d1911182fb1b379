--- a/constraints/lkup_top_func.sdc
+++ b/constraints/lkup_top_func.sdc
@@ -33,14 +33,14 @@
 
 # key lanes, west edge
 set key_inputs [get_ports {key0_valid key1_valid key0_data[*] key1_data[*]}]
-set_input_delay {*}$core_outside -max 500 $key_inputs
+set_input_delay {*}$core_outside -max 688 $key_inputs
 set_input_delay {*}$core_outside -min 0 $key_inputs
 set_output_delay {*}$core_outside -max 563 [get_ports {key0_ready key1_ready}]
 set_output_delay {*}$core_outside -min 0 [get_ports {key0_ready key1_ready}]
 
-# result lanes, east edge
+# result lanes, east half of the north edge
 set result_outputs [get_ports {res0_valid res1_valid res0_data[*] res1_data[*]}]
-set_output_delay {*}$core_outside -max 500 $result_outputs
+set_output_delay {*}$core_outside -max 625 $result_outputs
 set_output_delay {*}$core_outside -min 0 $result_outputs
 set_input_delay {*}$core_outside -max 563 [get_ports {res0_ready res1_ready}]
 set_input_delay {*}$core_outside -min 0 [get_ports {res0_ready res1_ready}]
