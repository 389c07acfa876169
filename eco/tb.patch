--- a/tb/afu_tb.sv
+++ b/tb/afu_tb.sv
@@ -70,6 +70,7 @@
   // Run options
 
   string test_name = "workload";
+  string then_name;
   int    seed = 1;
   real   period_ns = 0.941;
   real   csr_period_ns = 1.882;
@@ -1567,6 +1568,136 @@
     return e[2:0] % 4 + 1;
   endfunction
 
+  // Sequence numbers up to the last one of an entry and past it
+
+  task automatic expect_seq(int sa, bit [63:0] seq);
+    bit [127:0] entry;
+    sa_read(sa, entry);
+    if (entry !== model.table_entries[sa] || entry[127:64] !== seq)
+      fail($sformatf("SA %0d reads %h, expected %h with sequence %h", sa, entry, model.table_entries[sa], seq));
+  endtask
+
+  task automatic transmit_burst(int sa, int count);
+    for (int i = 0; i < count; i++) queue_packet(smallest_packet(0, sa));
+    drain();
+  endtask
+
+  // A format 1 entry stops at all ones in bits [31:0] and a format 3 entry at all ones in bits
+  // [63:0]. The stopped count is kept apart from the model, so that ERROR_PACKETS is checked
+  // against the test's own arithmetic.
+  task automatic test_seq_stop();
+    int short_sa = 40, long_sa = 297;
+    int stops = 0;
+    bit [31:0] errors_before;
+    bit [6:0] reached = '0;
+    shape_t s;
+    check_latency = 1;
+    check_extra = 1;
+    csr_read(ERROR_PACKETS, errors_before);
+
+    // back to back across the stop
+    sa_write(short_sa, make_entry(1, 64'h0000_0000_FFFF_FFFD));
+    sa_write(long_sa, make_entry(3, 64'hFFFF_FFFF_FFFF_FFFD));
+    transmit_burst(short_sa, 5);
+    stops += 3;
+    expect_seq(short_sa, 64'h0000_0000_FFFF_FFFF);
+    transmit_burst(long_sa, 5);
+    stops += 3;
+    expect_seq(long_sa, 64'hFFFF_FFFF_FFFF_FFFF);
+
+    // both stopped entries, with receive packets and other SAs between them
+    for (int round = 0; round < 3; round++) begin
+      queue_packet(smallest_packet(0, short_sa));
+      queue_packet(smallest_packet(1, short_sa));
+      queue_packet(smallest_packet(0, long_sa));
+      queue_packet(smallest_packet(1, long_sa));
+      queue_packet(smallest_packet(0, traffic_sa[round]));
+      stops += 2;
+    end
+    for (int k = 0; k < 2; k++) begin
+      s = shape_on(1, k ? long_sa : short_sa);
+      s.seq = '1;
+      s.len = min_len(s) + $urandom_range(200);
+      queue_packet(make_packet(s));
+    end
+    drain();
+
+    // early read of a packet entering an empty block
+    for (int k = 0; k < 2; k++) begin
+      wait_core(20);
+      transmit_burst(k ? long_sa : short_sa, 1);
+      stops++;
+    end
+
+    // KEEP_SEQ writes racing the early read, on both clk_core parities of the CSR side. The old and
+    // the new entry are both stopped, so the packet is bypassed whichever it sees.
+    for (int slip = 0; slip < 2; slip++) begin
+      csr_slip = 1;
+      wait (!csr_slip);
+      for (int delay = 3; delay <= 11; delay += 2) begin
+        bit [127:0] staged = make_entry(1, {$urandom(), $urandom()});
+        src_item it = smallest_packet(0, short_sa);
+        bit [1:0] resp;
+        bit lost;
+        int offset;
+        sa_stage(staged);
+        @(`CSR_FALL);
+        fork
+          csr_write_full(SA_COMMAND, {14'd0, 1'b1, 1'b1, 7'd0, 9'(short_sa)}, 4'hF, resp, lost, 1);
+          begin
+            wait_core(delay);
+            queue_packet(it);
+          end
+        join
+        if (lost || resp !== OKAY) fail($sformatf("SA write with KEEP_SEQ answered %b", resp));
+        model.table_entries[short_sa][63:0] = staged[63:0];
+        drain();
+        offset = request_offset(it);
+        if (offset >= -3 && offset <= 3) reached[offset + 3] = 1;
+        stops++;
+      end
+    end
+    if (reached !== '1)
+      fail($sformatf("KEEP_SEQ writes reached the core at offsets %b of -3 to 3 from a stopped entry's early read",
+                     reached));
+    expect_seq(short_sa, 64'h0000_0000_FFFF_FFFF);
+
+    // KEEP_SEQ at the stop keeps the entry stopped
+    sa_write(long_sa, make_entry(3, {$urandom(), $urandom()}), 1);
+    transmit_burst(long_sa, 2);
+    stops += 2;
+    expect_seq(long_sa, 64'hFFFF_FFFF_FFFF_FFFF);
+
+    // a write without KEEP_SEQ restarts the entry at the written number
+    sa_write(short_sa, make_entry(1, 64'h0000_0007_FFFF_FFFC));
+    transmit_burst(short_sa, 5);
+    stops += 2;
+    expect_seq(short_sa, 64'h0000_0007_FFFF_FFFF);
+    sa_write(long_sa, make_entry(3, 64'h0000_0004_FFFF_FFFE));
+    transmit_burst(long_sa, 3);
+    expect_seq(long_sa, 64'h0000_0005_0000_0001);
+
+    // KEEP_SEQ from format 3 to format 1 at all ones in bits [31:0]
+    sa_write(long_sa, make_entry(3, 64'h0000_0005_FFFF_FFFE));
+    transmit_burst(long_sa, 1);
+    sa_write(long_sa, make_entry(1, {$urandom(), $urandom()}), 1);
+    queue_packet(smallest_packet(0, long_sa));
+    queue_packet(smallest_packet(1, long_sa));
+    queue_packet(smallest_packet(0, long_sa));
+    drain();
+    stops += 2;
+    expect_seq(long_sa, 64'h0000_0005_FFFF_FFFF);
+
+    sa_write(long_sa, make_entry(1, 64'd0));
+    transmit_burst(long_sa, 2);
+    expect_seq(long_sa, 64'd2);
+
+    check_latency = 0;
+    check_extra = 0;
+    check_counters();
+    csr_expect(ERROR_PACKETS, errors_before + stops);
+  endtask
+
   // A read of an SA that carries traffic returns the fields as written and a sequence number
   // between the one before the read and the one after every transmit packet still inside
   function automatic void check_busy_entry(int sa, bit [127:0] entry, bit [63:0] low);
@@ -2277,6 +2408,7 @@
       "formats": test_formats();
       "errors": test_errors();
       "sa_collision": test_sa_collision();
+      "seq_stop": test_seq_stop();
       "csr_latency": test_csr_latency();
       "mbist": test_mbist();
       "reset_core": test_reset_core();
@@ -2286,6 +2418,13 @@
       "shift": test_shift();
       default: fail({"unknown test ", test_name});
     endcase
+    // A second test in the same run, after the first one's traffic has left
+    if ($value$plusargs("then=%s", then_name)) begin
+      case (then_name)
+        "seq_stop": test_seq_stop();
+        default: fail({"unknown test ", then_name});
+      endcase
+    end
     finish_run();
   end
 
