diff --git a/rtl/kdbf_desc_dec.sv b/rtl/kdbf_desc_dec.sv
index c507253..a6800f6 100644
--- a/rtl/kdbf_desc_dec.sv
+++ b/rtl/kdbf_desc_dec.sv
@@ -209,7 +209,7 @@ module kdbf_desc_dec (
     word_coefs <= (head_word[23:20] == TYPE_COEFS);
     word_phy <= (head_word[23:20] == TYPE_PHY);
     word_status <= (head_word[23:20] == TYPE_STATUS);
-    word_gates_ok <= (head_word[25:16] != 10'd0) & (head_word[25:16] <= 10'd512);
+    word_gates_ok <= (head_word[25:16] != 10'd0) & (head_word[25:16] <= 10'd512) & (head_word[9:0] <= 10'd512);
   end
 
   // holds at the header
