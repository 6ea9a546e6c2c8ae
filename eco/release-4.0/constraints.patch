# Release 4.0, constraints: the BIST port without port b. Applied on release 3.0's patches.
--- a/constraints/edelweiss_mfd.sdc
+++ b/constraints/edelweiss_mfd.sdc
@@ -41,8 +41,8 @@
 set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
 
 # SRAM BIST
-set bist_inputs [get_ports {bist_en bist_sel[*] bist_a_* bist_b_*} -filter "direction == input"]
-set bist_outputs [get_ports {bist_ack bist_a_dout[*] bist_b_dout[*]}]
+set bist_inputs [get_ports {bist_en bist_sel[*] bist_a_*} -filter "direction == input"]
+set bist_outputs [get_ports {bist_ack bist_a_dout[*]}]
 set_input_delay {*}$outside -max $input_delay_max $bist_inputs
 set_input_delay {*}$outside -min 0.0 $bist_inputs
 set_output_delay {*}$outside -max $output_delay_max $bist_outputs
