--- a/rtl/afu_packet_setup.sv
+++ b/rtl/afu_packet_setup.sv
@@ -173,6 +173,8 @@
   logic [5:0]  head_len;
   logic [6:0]  insert_e;
   logic [13:0] rx_need;
+  logic        entry_last;
+  logic        entry_stopped;
   logic        bypass_e;
 
   assign stage_e = peek_take | lookup_data;
@@ -184,6 +186,13 @@
   assign insert_e = desc_e.l4 + 7'd8;
   assign rx_need = {7'b0, insert_e} + {8'b0, head_len} + 14'd20;
 
+  // The last sequence number is all ones in the bits that the header carries, and it is never sent.
+  // A transmit packet that finds it is bypassed but still writes its entry back, with the number
+  // unchanged. The write-back then follows the usual forward and CSR write rules, and the entry stays
+  // stopped until a write without KEEP_SEQ.
+  assign entry_last = (&entry_e.seq[31:0]) & ((entry_e.format == 3'd1) | (&entry_e.seq[63:32]));
+  assign entry_stopped = ~desc_e.dir & entry_last;
+
   always_comb begin
     bypass_e = ~desc_e.layers_ok | ~entry_ok;
     if (!desc_e.dir) begin
@@ -200,7 +209,7 @@
 
   always_comb begin
     writeback_entry = entry_e;
-    writeback_entry.seq = entry_e.seq + 64'd1;
+    writeback_entry.seq = entry_stopped ? entry_e.seq : entry_e.seq + 64'd1;
   end
 
   // offset stage registers
@@ -230,7 +239,7 @@
     ipv6_f <= desc_e.ipv6;
     vlans_f <= desc_e.vlans;
     l4_f <= desc_e.l4;
-    bypass_f <= bypass_e;
+    bypass_f <= bypass_e | entry_stopped;
     format_f <= entry_e.format;
     seq_f <= entry_e.seq;
   end
