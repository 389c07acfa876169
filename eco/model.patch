--- a/model/afu_model.sv
+++ b/model/afu_model.sv
@@ -66,6 +66,11 @@
     return entry[2:0] >= 1 && entry[2:0] <= 4 && entry[15:8] == 8'd16;
   endfunction
 
+  // Last sequence number: all ones in the bits that the header carries. It is never sent.
+  function automatic bit entry_last(bit [127:0] entry);
+    return entry[2:0] == 1 ? &entry[95:64] : &entry[127:64];
+  endfunction
+
   function automatic int ceil_beats(int bytes);
     return (bytes + BEAT - 1) / BEAT;
   endfunction
@@ -241,7 +246,7 @@
     o.bypass = !r.ok || !entry_valid(entry);
     if (!o.bypass) begin
       if (!in.dir) begin
-        o.bypass = len < r.ins + 4;
+        o.bypass = len < r.ins + 4 || entry_last(entry);
       end else begin
         o.bypass = len < r.ins + o.hdr + 20;
         if (!o.bypass)
