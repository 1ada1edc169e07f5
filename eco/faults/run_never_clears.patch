deliberate test bug: the run of rejected PULSEs never ends once it has begun, except at the core reset
deliberate test bug: after the first rejected PULSE no BAD_PARAM is sent until rst_n, and the malformed run must fail

--- a/rtl/kdbf_desc_dec.sv
+++ b/rtl/kdbf_desc_dec.sv
@@ -276,10 +276,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       param_run <= 1'b0;
-    end else if (take & in_pulse) begin
-      param_run <= !word_gates_ok;
-    end else if (take & in_header & !(word_header & word_pulse)) begin
-      param_run <= 1'b0;
+    end else if (rejected) begin
+      param_run <= 1'b1;
     end
   end
 
