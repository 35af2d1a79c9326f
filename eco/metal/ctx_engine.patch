--- a/rtl/ctx_engine.sv
+++ b/rtl/ctx_engine.sv
@@ -423,6 +423,7 @@
   logic [31:0] tcp_seq;
   logic fin;
   logic [15:0] payload_length;
+  logic [15:0] credit_length;
   logic [16:0] advance;
   context_word_t old_word;
   context_word_t new_word;
@@ -465,7 +466,10 @@
   // check
   assign old_word = entry[0].word;
   assign sequence_right = !tcp || old_word.no_seq || tcp_seq == old_word.rcv_next;
-  assign credit_enough = 20'(payload_length) <= old_word.credit;
+  // bit 2 of the word is no_credit. The metal revision makes this select from spare gates
+  // on the loads of payload_length, so it must stay on the length operand alone.
+  assign credit_length = old_word.reserved[0] ? '0 : payload_length;
+  assign credit_enough = 20'(credit_length) <= old_word.credit;
   assign accepted = good && sequence_right && credit_enough;
 
   always_comb begin
@@ -483,7 +487,7 @@
   always_comb begin
     new_word = old_word;
     new_word.rcv_next = old_word.rcv_next + 32'(advance);
-    new_word.credit = old_word.credit - 20'(payload_length);
+    new_word.credit = old_word.credit - 20'(credit_length);
     new_word.fin_seen = old_word.fin_seen || fin;
   end
 
