--- a/tb/afu_tb.sv
+++ b/tb/afu_tb.sv
@@ -109,9 +109,9 @@
     end
   end
 
-  // clk_csr is asynchronous to clk_core. A slip stretches one low phase by a clk_core period, so
-  // that later accesses reach the core on the other clk_core parity.
-  bit csr_slip = 0;
+  // clk_csr is asynchronous to clk_core. The early-read sweeps stretch one low phase by
+  // csr_stretch_ns to place the next falling edge at a chosen clk_core phase (csr_phase).
+  real csr_stretch_ns = 0;
 
   initial begin
     wait (csr_clock_on);
@@ -121,9 +121,10 @@
       clk_csr = 1;
       #(csr_period_ns / 2) clk_csr = 0;
       #(csr_period_ns / 2);
-      if (csr_slip) begin
-        #(period_ns);
-        csr_slip = 0;
+      // one stretched low phase, set by csr_phase
+      if (csr_stretch_ns > 0) begin
+        #(csr_stretch_ns);
+        csr_stretch_ns = 0;
       end
     end
   end
@@ -131,6 +132,60 @@
   longint cycle = 0;
   always @(`CORE_RISE) cycle <= cycle + 1;
 
+  // Request arrival
+  // The bridge launches a write's request on the clk_csr edge after the data handshake, the core's
+  // synchronizer takes it on the first clk_core edge after that, and it reaches its unit
+  // REQUEST_HOPS cycles later. Only at 2:1 is that a fixed count after the handshake, so every
+  // write's arrival is found from the two clocks' edges. A clk_core edge in the very step of the
+  // launch leaves the sample to the simulator's event order, and such a write is marked inexact.
+  localparam int REQUEST_HOPS = 3;
+  longint  reach_cycle = 0;
+  bit      reach_exact = 0;
+  realtime core_rise_time = 0;
+  longint  core_rises = 0;
+
+  always @(`CORE_RISE) begin
+    core_rise_time = $realtime;
+    core_rises++;
+  end
+
+  always @(`CSR_RISE)
+    if (rst_csr_n && csr_wvalid && csr_wready === 1'b1) fork track_request(); join_none
+
+  task automatic track_request();
+    realtime launch;
+    @(`CSR_RISE);
+    launch = $realtime;
+    reach_exact = core_rise_time != launch;
+    forever begin
+      @(`CORE_RISE);
+      if ($realtime > launch) break;
+      reach_exact = 0;
+    end
+    @(`CORE_FALL);
+    reach_cycle = cycle + REQUEST_HOPS;
+  endtask
+
+  // Launch phase of the early-read sweeps
+  // csr_phase puts the next falling clk_csr edge phase ns after an even clk_core edge, so that a
+  // sweep case lands where it is meant to at any clock ratio. A try runs every case at one phase.
+  // The first two tries are a clk_core period apart and reach both parities, and each later pair
+  // moves the phase by a quarter period, until every offset is seen or the tries run out.
+  localparam int SWEEP_TRIES = 8;
+
+  function automatic real sweep_phase(int attempt);
+    real fraction = 0.3 + 0.25 * (attempt / 2);
+    return period_ns * (attempt % 2 + fraction - $floor(fraction));
+  endfunction
+
+  task automatic csr_phase(real phase);
+    longint edges;
+    @(`CSR_FALL);
+    edges = longint'($ceil(($realtime + csr_period_ns - phase - core_rise_time) / period_ns));
+    if ((core_rises + edges) % 2) edges++;
+    csr_stretch_ns = core_rise_time + edges * period_ns + phase - ($realtime + csr_period_ns);
+  endtask
+
   // Reset bookkeeping: checks act only once the first reset has been applied
 
   bit core_ready = 0, csr_ready = 0;
@@ -1631,9 +1686,8 @@
 
     // KEEP_SEQ writes racing the early read, on both clk_core parities of the CSR side. The old and
     // the new entry are both stopped, so the packet is bypassed whichever it sees.
-    for (int slip = 0; slip < 2; slip++) begin
-      csr_slip = 1;
-      wait (!csr_slip);
+    // tries at launch phases until every offset is seen
+    for (int attempt = 0; attempt < SWEEP_TRIES && (attempt < 2 || reached !== '1); attempt++) begin
       for (int delay = 3; delay <= 11; delay += 2) begin
         bit [127:0] staged = make_entry(1, {$urandom(), $urandom()});
         src_item it = smallest_packet(0, short_sa);
@@ -1641,6 +1695,8 @@
         bit lost;
         int offset;
         sa_stage(staged);
+        // launch at this try's phase
+        csr_phase(sweep_phase(attempt));
         @(`CSR_FALL);
         fork
           csr_write_full(SA_COMMAND, {14'd0, 1'b1, 1'b1, 7'd0, 9'(short_sa)}, 4'hF, resp, lost, 1);
@@ -1653,7 +1709,9 @@
         model.table_entries[short_sa][63:0] = staged[63:0];
         drain();
         offset = request_offset(it);
-        if (offset >= -3 && offset <= 3) reached[offset + 3] = 1;
+        // offsets by true arrival, counted only where it is exact
+        sweep_label("KEEP_SEQ race", it, offset);
+        if (reach_exact && offset >= -3 && offset <= 3) reached[offset + 3] = 1;
         stops++;
       end
     end
@@ -1723,15 +1781,31 @@
 
   bit [6:0] offset_seen[KINDS][2];
 
-  // Cycle in which the last written request reached its unit, against the packet's early SA read
+  // Cycle in which the last written request reached its unit (track_request, at any clock ratio),
+  // against the packet's early SA read
   function automatic int request_offset(src_item it);
-    return int'(data_cycle + REQUEST_REACH - (it.accept_cycle + 1));
+    return int'(reach_cycle - (it.accept_cycle + 1));
+  endfunction
+
+  // One line a case, for comparison with the synchronizer's output
+  function automatic void sweep_label(string name, src_item it, int offset);
+    string exact = reach_exact ? "exact" : "inexact";
+    $display("SWEEP %s: data %0d reach %0d offset %0d %s", name, data_cycle, it.accept_cycle + 1 + offset,
+             offset, exact);
+  endfunction
+
+  function automatic bit sweep_reached(int first_kind, int last_kind);
+    for (int kind = first_kind; kind <= last_kind; kind++)
+      for (int own = 0; own < (kind == 3 ? 1 : 2); own++)
+        if (offset_seen[kind][own] !== '1) return 0;
+    return 1;
   endfunction
 
   // One request, to the packet's own SA or to a spare one, with the packet queued delay cycles
   // after the write starts. The packet enters an empty block. A held packet has its header in two
   // beats and pauses after the first, so that its early entry waits while the request is served.
-  task automatic early_read_case(int kind, bit own, int delay, bit held = 0);
+  // The write starts at the falling clk_csr edge placed by phase.
+  task automatic early_read_case(int kind, bit own, int delay, real phase, bit held = 0);
     bit write = kind == 1 || kind == 2;
     bit keep = kind == 1;
     int pick = delay / 2;
@@ -1771,6 +1845,8 @@
       it.collision = 1;
     end
 
+    // launch at the try's phase
+    csr_phase(phase);
     @(`CSR_FALL);
     fork
       if (kind == 3) csr_write_full(MBIST_CONTROL, 1, 4'hF, resp, lost, 1);
@@ -1782,7 +1858,10 @@
     join
     drain();
     offset = request_offset(it);
-    if (offset >= -3 && offset <= 3) offset_seen[kind][own][offset + 3] = 1;
+    // offsets by true arrival, counted only where it is exact
+    sweep_label($sformatf("%s to %s SA%s", KIND_NAME[kind], own ? "own" : "another", held ? " held" : ""), it,
+                offset);
+    if (reach_exact && offset >= -3 && offset <= 3) offset_seen[kind][own][offset + 3] = 1;
     if (lost || resp !== (kind == 3 ? SLVERR : OKAY))
       fail($sformatf("%s at offset %0d answered %b", KIND_NAME[kind], offset, resp));
 
@@ -1819,19 +1898,21 @@
 
   // Each kind in every cycle from three before to three after the early read, on both clk_core
   // parities of the CSR side. Packets start only in phase-0 cycles, so delays of one parity
-  // suffice, and these give offsets of -4 to +5.
+  // suffice. At one launch phase the two parities give offsets of -4 to +5 when clk_csr is twice
+  // clk_core, and one cycle later at most up to a ratio of 2.4.
   task automatic early_read_sweep(int first_kind, int last_kind);
     bit [127:0] entry;
     foreach (offset_seen[k, o]) offset_seen[k][o] = '0;
     if (first_kind < 3) sa_write(SPARE_SA, make_entry(2, {$urandom(), $urandom()}));
-    for (int slip = 0; slip < 2; slip++) begin
-      csr_slip = 1;
-      wait (!csr_slip);
+    // tries at launch phases until every offset is seen
+    for (int attempt = 0; attempt < SWEEP_TRIES && (attempt < 2 || !sweep_reached(first_kind, last_kind));
+         attempt++) begin
+      real phase = sweep_phase(attempt);
       for (int kind = first_kind; kind <= last_kind; kind++)
         for (int own = 0; own < (kind == 3 ? 1 : 2); own++)
-          for (int delay = 3; delay <= 11; delay += 2) early_read_case(kind, own, delay);
+          for (int delay = 3; delay <= 11; delay += 2) early_read_case(kind, own, delay, phase);
       for (int kind = first_kind; kind <= last_kind && kind < 3; kind++)
-        for (int delay = 3; delay <= 11; delay += 2) early_read_case(kind, 1, delay, 1);
+        for (int delay = 3; delay <= 11; delay += 2) early_read_case(kind, 1, delay, phase, 1);
     end
     for (int kind = first_kind; kind <= last_kind; kind++)
       for (int own = 0; own < (kind == 3 ? 1 : 2); own++)
@@ -2388,6 +2469,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    // clk_csr's period, so that the crossing can be run at other clock ratios
+    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
     void'($urandom(seed));
     foreach (lost_tx[i]) lost_tx[i] = 0;
 
