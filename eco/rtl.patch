--- a/rtl/slice/slice_dictionary.sv
+++ b/rtl/slice/slice_dictionary.sv
@@ -40,9 +40,12 @@
 
   logic [63:0] entry_4;
   logic [3:0]  match;
+  logic [3:0]  upper_equal;
+  logic [3:0]  lower_equal;
   logic [3:0]  invalid;
   logic        entry_clock;
   logic        matched_length;
+  logic        length_next;
   (* keep *) logic probe_len_q;
 
   // Lowest-numbered set way, or way 3 when none of ways 0 to 2 is set
@@ -81,8 +84,13 @@
   end
 
   // Way compare and hit select
+  // Bits 63 to 16 hold the valid and length bits, so a way matches only a key
+  // of its own length. Bits 15 to 0 of a 32-bit block lie beyond its length
+  // and are compared only for a 48-bit key.
   for (genvar way = 0; way < 4; way++) begin : compare_way
-    assign match[way] = dictionary_read[64*way+ENTRY_VALID] & (dictionary_read[64*way +: 64] == key);
+    assign upper_equal[way] = dictionary_read[64*way+16 +: 48] == key[63:16];
+    assign lower_equal[way] = dictionary_read[64*way +: 16] == key[15:0];
+    assign match[way] = dictionary_read[64*way+ENTRY_VALID] & upper_equal[way] & (lower_equal[way] | ~key[ENTRY_LENGTH]);
     assign invalid[way] = ~dictionary_read[64*way+ENTRY_VALID];
   end
 
@@ -102,16 +110,15 @@
   end
 
   // Matched length port register
-  // The base revision ties its D input low through a kit tie cell, because
-  // synthesis removes a register whose D is a plain constant even when kept.
-  // The register gives probe_len the clock-to-output arc of the other probe
-  // results, and the late change rewires only its D input.
-  TIELOx1_ASAP7_75t_R u_length_tie (
-    .L (matched_length)
-  );
+  // Every matching way carries the key's length bit, so the key's bit stands
+  // for the matched way's, and a miss gives 0. The hold until the next probe
+  // is written as gates, not as an enable, so that synthesis keeps the base's
+  // plain flop and its instance name, which the layout change rewires in place.
+  assign matched_length = |match & key[ENTRY_LENGTH];
+  assign length_next = (compare & matched_length) | (~compare & probe_len_q);
 
   always_ff @(posedge clk) begin
-    probe_len_q <= matched_length;
+    probe_len_q <= length_next;
   end
 
   assign probe_len = probe_len_q;
