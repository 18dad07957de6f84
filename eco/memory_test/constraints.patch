diff --git a/constraints/icf_lane_func.sdc b/constraints/icf_lane_func.sdc
index 0d1c908..b64e1e4 100644
--- a/constraints/icf_lane_func.sdc
+++ b/constraints/icf_lane_func.sdc
@@ -52,6 +52,12 @@ set_output_delay {*}$outside -min 0.0 [get_ports in_ready]
 set_output_delay {*}$outside -max 4.0 [get_ports {out_valid out_data[*]}]
 set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]
 
+# Memory test start from the top, results to the top
+set_input_delay {*}$outside -max 4.0 [get_ports mbist_start]
+set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
+set_output_delay {*}$outside -max 4.0 [get_ports {mbist_done mbist_fail}]
+set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail}]
+
 # Scan ports
 set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
 set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
diff --git a/constraints/icf_lane_shift.sdc b/constraints/icf_lane_shift.sdc
index 7406924..5bbf4fd 100644
--- a/constraints/icf_lane_shift.sdc
+++ b/constraints/icf_lane_shift.sdc
@@ -38,6 +38,10 @@ set_output_delay {*}$outside -max 4.5 [get_ports in_ready]
 set_output_delay {*}$outside -min 0.0 [get_ports in_ready]
 set_output_delay {*}$outside -max 4.0 [get_ports {out_valid out_data[*]}]
 set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]
+set_input_delay {*}$outside -max 4.0 [get_ports mbist_start]
+set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
+set_output_delay {*}$outside -max 4.0 [get_ports {mbist_done mbist_fail}]
+set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail}]
 
 # Reset
 # rst_n reaches every flop through the synchronizer's test bypass. The bound
diff --git a/constraints/mawenzi_icf_func.sdc b/constraints/mawenzi_icf_func.sdc
index 2733ca2..fe39bac 100644
--- a/constraints/mawenzi_icf_func.sdc
+++ b/constraints/mawenzi_icf_func.sdc
@@ -45,6 +45,12 @@ set_input_delay {*}$core -min 0.0 [get_ports {eq*_valid eq*_data[*]}]
 set_output_delay {*}$core -max 2.9 [get_ports {dec*_valid dec*_data[*]}]
 set_output_delay {*}$core -min 0.0 [get_ports {dec*_valid dec*_data[*]}]
 
+# Memory test start, north edge, and results, south edge
+set_input_delay {*}$core -max 3.25 [get_ports mbist_start]
+set_input_delay {*}$core -min 0.0 [get_ports mbist_start]
+set_output_delay {*}$core -max 2.9 [get_ports {mbist_done mbist_fail[*]}]
+set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail[*]}]
+
 # Capture bus, west in and east out
 set_input_delay {*}$capture -max 4.9 [get_ports {cap_in[*]}]
 set_input_delay {*}$capture -min 0.0 [get_ports {cap_in[*]}]
@@ -73,8 +79,8 @@ set_output_delay {*}$capture -min 0.0 [get_ports {scan_out[19]}]
 # layout flow therefore repairs hold on every port path with 0.05 ns beyond
 # its budget, and keeps a hold margin of 0.1 ns elsewhere.
 if {!$held_test_pins} {
-    set core_inputs [concat [get_ports {eq*_valid eq*_data[*]}] $core_chains]
-    set core_outputs [concat [get_ports {dec*_valid dec*_data[*]}] $core_outs]
+    set core_inputs [concat [get_ports {eq*_valid eq*_data[*] mbist_start}] $core_chains]
+    set core_outputs [concat [get_ports {dec*_valid dec*_data[*] mbist_done mbist_fail[*]}] $core_outs]
     set_input_delay {*}$core -min -0.05 $core_inputs
     set_output_delay {*}$core -min -0.05 $core_outputs
     set_input_delay {*}$capture -min -0.05 [get_ports {cap_in[*] scan_in[19]}]
diff --git a/constraints/mawenzi_icf_shift.sdc b/constraints/mawenzi_icf_shift.sdc
index 9698fe3..8ef3999 100644
--- a/constraints/mawenzi_icf_shift.sdc
+++ b/constraints/mawenzi_icf_shift.sdc
@@ -48,6 +48,10 @@ set_input_delay {*}$core -max 3.25 [get_ports {eq*_valid eq*_data[*]}]
 set_input_delay {*}$core -min 0.0 [get_ports {eq*_valid eq*_data[*]}]
 set_output_delay {*}$core -max 2.9 [get_ports {dec*_valid dec*_data[*]}]
 set_output_delay {*}$core -min 0.0 [get_ports {dec*_valid dec*_data[*]}]
+set_input_delay {*}$core -max 3.25 [get_ports mbist_start]
+set_input_delay {*}$core -min 0.0 [get_ports mbist_start]
+set_output_delay {*}$core -max 2.9 [get_ports {mbist_done mbist_fail[*]}]
+set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail[*]}]
 set_input_delay {*}$capture -max 4.9 [get_ports {cap_in[*]}]
 set_input_delay {*}$capture -min 0.0 [get_ports {cap_in[*]}]
 set_output_delay {*}$capture -max 4.9 [get_ports {cap_out[*]}]
