--- a/tb/afu_tb.sv
+++ b/tb/afu_tb.sv
@@ -217,6 +217,8 @@
     longint    accept_cycle;
     realtime   accept_time;
     bit        block_empty;
+    // Rate streams: offered with ing_tvalid held high since the packet before it was taken
+    bit        back_to_back;
   endclass
 
   class captured_packet;
@@ -241,6 +243,15 @@
   int tx_left = 0, rx_left = 0, err_left = 0;
   int max_extra = 0, max_latency = -1;
   bit check_extra = 0, check_latency = 0;
+  // Rate streams (rate_on): egress cycles from a packet's first beat to the next packet's first beat,
+  // less its input beats, for pairs offered back to back with egr_tready high throughout
+  bit      rate_on = 0;
+  int      max_rate_extra = 0;
+  src_item rate_prev = null;
+  longint  rate_prev_first = 0;
+  bit      rate_ready_low = 0;
+  int      rate_pairs = 0, rate_worst = -1, rate_worst_id = -1, rate_worst_cycles = 0;
+  int      rate_out_min = 0, rate_out_max = 0, rate_empty_worst = -1;
   bit egress_hold = 0;
   int lost_tx[512];
   int packet_starts = 0, w_starts = 0;
@@ -259,6 +270,20 @@
     ing_handshake_time <= $realtime;
   end
 
+  // Rate streams: a packet counts as offered back to back when ing_tvalid stayed high from the
+  // previous ingress handshake (the last beat of the packet before) to its first beat
+  bit ing_offer_gap = 1;
+  bit ing_back_to_back = 0;
+
+  always @(`CORE_RISE) begin
+    if (rst_core_n && ing_tvalid && ing_tready === 1'b1) begin
+      ing_back_to_back <= !ing_offer_gap;
+      ing_offer_gap <= 0;
+    end else if (!rst_core_n || !ing_tvalid) begin
+      ing_offer_gap <= 1;
+    end
+  end
+
   function automatic src_item make_item(bytes_t b, int len, bit dir, bit [8:0] sa, int last_beat);
     src_item it = new();
     int n = ceil_beats(clamp_len(len));
@@ -333,6 +358,8 @@
         it.accept_cycle = cycle - 1;
         packet_starts++;
         it.accept_time = ing_handshake_time;
+        // Rate streams: whether the sender held ing_tvalid high since the packet before
+        it.back_to_back = ing_back_to_back;
         // A packet that pauses inside is not held to the latency limit
         it.block_empty = inflight.size() == 0 && !egress_busy && it.pause_cycles == 0;
         inflight.push_back(it);
@@ -439,6 +466,38 @@
       fail($sformatf("%s: error %b, expected %b", where, egr_tuser_error, e.error));
   endfunction
 
+  // Rate streams: called at each packet's first egress beat. The pair of the packet before and this
+  // one counts when this one was offered back to back and egr_tready stayed high since the packet
+  // before left its first beat, so an idle egress cycle between the two is counted. A packet that
+  // entered an empty block takes a shorter path to its first beat than one behind another (held to
+  // 16 cycles by the latency check), so the pair after it holds that difference, not the rate: it is
+  // printed with its stream but not counted.
+  function automatic void rate_pair(src_item it, int out_beats);
+    if (rate_prev != null && it.back_to_back && !rate_ready_low && rate_prev.block_empty) begin
+      int extra = int'(cycle - rate_prev_first) - ceil_beats(clamp_len(rate_prev.in.len));
+      if (extra > rate_empty_worst) rate_empty_worst = extra;
+    end else if (rate_prev != null && it.back_to_back && !rate_ready_low) begin
+      int n = ceil_beats(clamp_len(rate_prev.in.len));
+      int took = int'(cycle - rate_prev_first);
+      int extra = took - n;
+      rate_pairs++;
+      if (extra > max_rate_extra) max_rate_extra = extra;
+      if (extra > rate_worst) begin
+        rate_worst = extra;
+        rate_worst_id = rate_prev.id;
+        rate_worst_cycles = took;
+      end
+      if (check_extra && extra > 1)
+        fail($sformatf("packet %0d of %0d beats took %0d egress cycles to the next packet's first beat in a back-to-back stream",
+                       rate_prev.id, n, took));
+    end
+    if (rate_out_min == 0 || out_beats < rate_out_min) rate_out_min = out_beats;
+    if (out_beats > rate_out_max) rate_out_max = out_beats;
+    rate_prev = it;
+    rate_prev_first = cycle;
+    rate_ready_low = 0;
+  endfunction
+
   function automatic void count_packet(src_item it, bit error);
     if (it.in.dir) rx_left++;
     else tx_left++;
@@ -450,6 +509,8 @@
       if ($isunknown(egr_tvalid)) fail("egr_tvalid is X");
       if ($isunknown(ing_tready)) fail("ing_tready is X");
       if (egress_busy && !egr_tready) stalled = 1;
+      // Rate streams: a pair counts only with egr_tready high from one first beat to the next
+      if (!egr_tready) rate_ready_low = 1;
       if (egr_tvalid === 1'b1 && egr_tready) begin
         if (!egress_busy) begin
           if (inflight.size() == 0) begin
@@ -462,6 +523,8 @@
             beat_index = 0;
             first_cycle = cycle;
             stalled = 0;
+            // Rate streams: the cycles since the packet before left its first beat
+            if (rate_on) rate_pair(current, expected.beats.size());
             if (current.block_empty && first_cycle - current.accept_cycle > max_latency)
               max_latency = first_cycle - current.accept_cycle;
             if (check_latency && current.block_empty && first_cycle - current.accept_cycle > 16)
@@ -1165,6 +1228,71 @@
     end
   endtask
 
+  // Back-to-back streams for the throughput goal, with egr_tready high: transmit and receive packets
+  // of 1 to 8 input beats and of the largest size, with and without a beat of growth. IPv4 IHL 5
+  // without VLANs on a format 1 SA: a transmit packet leaves 38 bytes longer and a receive packet
+  // 18 bytes shorter, so receive packets keep their beat count or lose one, and never grow. A
+  // transmit packet of one beat always grows, and a receive packet of one beat is too short to
+  // carry its header and passes through unchanged.
+  localparam int RATE_PACKETS = 7;
+  longint rate_cycles = 0;
+  int     rate_packets = 0;
+
+  task automatic rate_stream(bit dir, int len, int out_beats, string what);
+    int sa = traffic_sa[dir ? 4 : 0];
+    int n = ceil_beats(clamp_len(len));
+    longint start = cycle;
+    if (model.table_entries[sa][2:0] != 1)
+      fail($sformatf("rate stream on SA %0d of format %0d, not 1", sa, model.table_entries[sa][2:0]));
+    rate_prev = null;
+    rate_pairs = 0;
+    rate_worst = -1;
+    rate_worst_id = -1;
+    rate_worst_cycles = 0;
+    rate_out_min = 0;
+    rate_out_max = 0;
+    rate_empty_worst = -1;
+    rate_on = 1;
+    for (int i = 0; i < RATE_PACKETS; i++) begin
+      shape_t s = shape_on(dir, sa);
+      s.vlans = 0;
+      s.ipv6 = 0;
+      s.ihl = 5;
+      s.len = len;
+      queue_packet(make_packet(s));
+    end
+    drain();
+    rate_on = 0;
+    rate_cycles += cycle - start;
+    rate_packets += RATE_PACKETS;
+    $display("rate stream %s len %0d, %0d to %0d beats (%s): worst %0d cycles beyond input beats over %0d pairs, packet %0d took %0d cycles; %0d after the packet into an empty block, not counted",
+             dir ? "rx" : "tx", len, n, rate_out_max, what, rate_worst, rate_pairs, rate_worst_id, rate_worst_cycles,
+             rate_empty_worst);
+    if (rate_out_min != out_beats || rate_out_max != out_beats)
+      fail($sformatf("rate stream %s len %0d left in %0d to %0d beats, meant %0d", dir ? "rx" : "tx", len,
+                     rate_out_min, rate_out_max, out_beats));
+    if (rate_pairs != RATE_PACKETS - 2)
+      fail($sformatf("rate stream %s len %0d: %0d of %0d pairs counted, back to back with egr_tready high",
+                     dir ? "rx" : "tx", len, rate_pairs, RATE_PACKETS - 2));
+  endtask
+
+  task automatic rate_streams();
+    rate_stream(0, 64, 2, "grows");
+    rate_stream(1, 64, 1, "passes through");
+    for (int n = 2; n <= 8; n++) begin
+      rate_stream(0, 64 * n - 20, n + 1, "grows");
+      rate_stream(0, 64 * n - 50, n, "keeps");
+      rate_stream(1, 64 * n - 10, n, "keeps");
+      rate_stream(1, 64 * (n - 1) + 10, n - 1, "shrinks");
+    end
+    rate_stream(0, MAX_LEN, MAX_LEN / BEAT + 1, "grows");
+    rate_stream(0, MAX_LEN - 50, MAX_LEN / BEAT, "keeps");
+    rate_stream(1, MAX_LEN, MAX_LEN / BEAT, "keeps");
+    rate_stream(1, MAX_LEN - 54, MAX_LEN / BEAT - 1, "shrinks");
+    $display("rate streams: %0d packets in %0d cycles, worst %0d cycles beyond input beats", rate_packets,
+             rate_cycles, max_rate_extra);
+  endtask
+
   task automatic test_workload();
     longint start, load_cycles;
     src_item it;
@@ -1211,7 +1339,10 @@
     table_traffic_on = 0;
     wait (background == 0);
 
-    $display("FIGURE extra_cycles %0d", max_extra);
+    // Back-to-back streams after the load window, so that the full-load power is not diluted, and
+    // the figure is the larger of the per-packet and the stream measure
+    rate_streams();
+    $display("FIGURE extra_cycles %0d", max_extra > max_rate_extra ? max_extra : max_rate_extra);
     $display("FIGURE first_beat_latency %0d", max_latency);
     $display("FIGURE cycles %0d", load_cycles);
     check_counters();
