deliberate test bug: the run flag is ignored, so every rejected PULSE sends BAD_PARAM as in release 1.2
deliberate test bug: a burst of rejected PULSEs fills the status queue and pushes out LINE_DONE, and the malformed run must fail

--- a/rtl/kdbf_desc_dec.sv
+++ b/rtl/kdbf_desc_dec.sv
@@ -244,7 +244,7 @@
   assign header_error = take & in_header & !word_header & !error_run;
   assign report = take & in_header & word_header & word_status;
   assign rejected = take & in_pulse & !word_gates_ok;
-  assign bad_param = rejected & !param_run;
+  assign bad_param = rejected;
   assign replace = take & in_pulse & word_gates_ok & armed;
 
   always_comb begin
