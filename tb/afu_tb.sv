// Self-checking top-level testbench of afu
`timescale 1ns/1ps

// In capture mode the core and csr logic run on clk_test0 and clk_test3 while clk_core and
// clk_csr stay low, so every bench process waits on either clock of its domain.
`define CORE_RISE posedge clk_core or posedge clk_test0
`define CORE_FALL negedge clk_core or negedge clk_test0
`define CSR_RISE posedge clk_csr or posedge clk_test3
`define CSR_FALL negedge clk_csr or negedge clk_test3

module afu_tb;
  import afu_model_pkg::*;
  import afu_tb_pkg::*;

  localparam bit [15:0] ID = 16'h000, CONTROL = 16'h004, STATUS = 16'h008, MBIST_CONTROL = 16'h00C;
  localparam bit [15:0] MBIST_FAIL = 16'h010, SA_DATA = 16'h020, SA_COMMAND = 16'h030;
  localparam bit [15:0] TX_PACKETS = 16'h040, RX_PACKETS = 16'h044, ERROR_PACKETS = 16'h048;
  localparam bit [1:0] OKAY = 2'b00, SLVERR = 2'b10;

  // Clocks, resets and ports

  logic clk_core = 0, clk_csr = 0;
  logic clk_test0 = 0, clk_test1 = 0, clk_test2 = 0, clk_test3 = 0;
  logic rst_core_n = 1, rst_csr_n = 1;

  logic [511:0] ing_tdata = '0;
  logic [63:0]  ing_tkeep = '0;
  logic         ing_tlast = 0, ing_tvalid = 0;
  logic         ing_tready;
  logic         ing_tuser_dir = 0;
  logic [13:0]  ing_tuser_len = '0;
  logic [8:0]   ing_tuser_sa = '0;

  logic [511:0] egr_tdata;
  logic [63:0]  egr_tkeep;
  logic         egr_tlast, egr_tvalid;
  logic         egr_tready = 0;
  logic [127:0] egr_tuser_mask;
  logic [8:0]   egr_tuser_sa;
  logic         egr_tuser_dir;
  logic [63:0]  egr_tuser_seq;
  logic [2:0]   egr_tuser_format;
  logic [127:0] egr_tuser_tag;
  logic         egr_tuser_error;

  logic [15:0] csr_awaddr = '0, csr_araddr = '0;
  logic        csr_awvalid = 0, csr_wvalid = 0, csr_bready = 0, csr_arvalid = 0, csr_rready = 0;
  logic        csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic [1:0]  csr_bresp, csr_rresp;
  logic [31:0] csr_rdata;

  logic        scan_mode = 0, scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  afu dut (
    .clk_core, .clk_csr, .clk_test0, .clk_test1, .clk_test2, .clk_test3, .rst_core_n, .rst_csr_n,
    .ing_tdata, .ing_tkeep, .ing_tlast, .ing_tvalid, .ing_tready, .ing_tuser_dir, .ing_tuser_len,
    .ing_tuser_sa,
    .egr_tdata, .egr_tkeep, .egr_tlast, .egr_tvalid, .egr_tready, .egr_tuser_mask, .egr_tuser_sa,
    .egr_tuser_dir, .egr_tuser_seq, .egr_tuser_format, .egr_tuser_tag, .egr_tuser_error,
    .csr_awaddr, .csr_awvalid, .csr_awready, .csr_wdata, .csr_wstrb, .csr_wvalid, .csr_wready,
    .csr_bresp, .csr_bvalid, .csr_bready, .csr_araddr, .csr_arvalid, .csr_arready, .csr_rdata,
    .csr_rresp, .csr_rvalid, .csr_rready,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // Run options

  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.941;
  real   csr_period_ns = 1.882;
  bit    core_clock_on = 0, csr_clock_on = 0;

  // Failure reporting

  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Clock generators

  initial begin
    real high;
    wait (core_clock_on);
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      if (!core_clock_on) wait (core_clock_on);
      clk_core = 1;
      #(high) clk_core = 0;
      #(period_ns - high);
    end
  end

  // clk_csr is asynchronous to clk_core. A slip stretches one low phase by a clk_core period, so
  // that later accesses reach the core on the other clk_core parity.
  bit csr_slip = 0;

  initial begin
    wait (csr_clock_on);
    #0.3;
    forever begin
      if (!csr_clock_on) wait (csr_clock_on);
      clk_csr = 1;
      #(csr_period_ns / 2) clk_csr = 0;
      #(csr_period_ns / 2);
      if (csr_slip) begin
        #(period_ns);
        csr_slip = 0;
      end
    end
  end

  longint cycle = 0;
  always @(`CORE_RISE) cycle <= cycle + 1;

  // Reset bookkeeping: checks act only once the first reset has been applied

  bit core_ready = 0, csr_ready = 0;
  int core_resets = 0, csr_resets = 0;

  task automatic assert_core_reset();
    rst_core_n = 0;
    core_resets++;
  endtask

  task automatic assert_csr_reset();
    rst_csr_n = 0;
    csr_resets++;
  endtask

  // SA table mirror and scoreboard state

  afu_model model = new();

  class src_item;
    int        id;
    afu_input  in;
    int        gap_pct;
    bit        junk_tuser;
    bit        collision;
    int        pause_after;
    int        pause_cycles;
    int        beats_taken;
    longint    accept_cycle;
    realtime   accept_time;
    bit        block_empty;
  endclass

  class captured_packet;
    src_item   item;
    bytes_t    data;
    codes_t    mask;
    bit [63:0] keep_bits[];
    bit [127:0] tag;
    int        first;
    int        last;
  endclass

  src_item send_queue[$];
  src_item inflight[$];
  captured_packet captured[$];
  bit capture_on = 0;
  bit source_busy = 0;
  int next_id = 0;
  int ready_pct = 100;
  bit refuse_starts = 0;

  int tx_left = 0, rx_left = 0, err_left = 0;
  int max_extra = 0, max_latency = -1;
  bit check_extra = 0, check_latency = 0;
  bit egress_hold = 0;
  int lost_tx[512];
  int packet_starts = 0, w_starts = 0;
  int background = 0;

  src_item current = null;
  bit      egress_busy = 0;
  longint  last_out_cycle = 0;

  // Handshakes are sampled in static processes and acted on by the tasks at the next falling edge
  bit      ing_handshake = 0;
  realtime ing_handshake_time;

  always @(`CORE_RISE) begin
    ing_handshake <= rst_core_n && ing_tvalid && ing_tready === 1'b1;
    ing_handshake_time <= $realtime;
  end

  function automatic src_item make_item(bytes_t b, int len, bit dir, bit [8:0] sa, int last_beat);
    src_item it = new();
    int n = ceil_beats(clamp_len(len));
    int sent = last_beat;
    it.in = new();
    it.in.bytes = new[sent * BEAT];
    foreach (it.in.bytes[i]) it.in.bytes[i] = i < b.size() ? b[i] : rand_byte();
    it.in.len = len;
    it.in.dir = dir;
    it.in.sa = sa;
    it.in.last_beat = last_beat;
    it.id = next_id++;
    it.gap_pct = 0;
    it.junk_tuser = 0;
    it.collision = 0;
    it.pause_after = 0;
    it.pause_cycles = 0;
    it.beats_taken = 0;
    return it;
  endfunction

  function automatic src_item make_packet(shape_t s);
    bytes_t b = build(s);
    return make_item(b, s.len, s.dir, s.sa, ceil_beats(clamp_len(s.len)));
  endfunction

  function automatic void queue_packet(src_item it);
    send_queue.push_back(it);
  endfunction

  // Ingress source

  task automatic drive_beat(src_item it, int b);
    for (int i = 0; i < BEAT; i++) ing_tdata[8*i +: 8] <= it.in.bytes[BEAT * b + i];
    ing_tkeep <= {$urandom(), $urandom()};
    ing_tlast <= (b + 1 == it.in.last_beat);
    ing_tvalid <= 1;
    if (b == 0 || !it.junk_tuser) begin
      ing_tuser_dir <= it.in.dir;
      ing_tuser_len <= it.in.len[13:0];
      ing_tuser_sa <= it.in.sa;
    end else begin
      ing_tuser_dir <= $urandom_range(1);
      ing_tuser_len <= $urandom_range(16383);
      ing_tuser_sa <= $urandom_range(511);
    end
  endtask

  task automatic send_packet(src_item it);
    int beats = it.in.beats_sent();
    int b = 0;
    source_busy = 1;
    while (b < beats) begin
      if (b > 0 && b == it.pause_after && it.pause_cycles > 0) begin
        ing_tvalid <= 0;
        ing_tlast <= 0;
        for (int i = 0; i < it.pause_cycles && rst_core_n; i++) @(`CORE_FALL);
        it.pause_cycles = 0;
        if (!rst_core_n) break;
      end
      if (b > 0 && it.gap_pct > 0 && $urandom_range(99) < it.gap_pct) begin
        ing_tvalid <= 0;
        @(`CORE_FALL);
        if (!rst_core_n) break;
        continue;
      end
      drive_beat(it, b);
      do @(`CORE_FALL); while (rst_core_n && !ing_handshake);
      if (!rst_core_n) break;
      if (b == 0) begin
        if (refuse_starts) fail($sformatf("packet %0d accepted while the ingress is closed", it.id));
        it.accept_cycle = cycle - 1;
        packet_starts++;
        it.accept_time = ing_handshake_time;
        // A packet that pauses inside is not held to the latency limit
        it.block_empty = inflight.size() == 0 && !egress_busy && it.pause_cycles == 0;
        inflight.push_back(it);
      end
      b++;
      it.beats_taken = b;
    end
    source_busy = 0;
  endtask

  initial begin : source
    wait (core_clock_on);
    forever begin
      if (send_queue.size() == 0 || !rst_core_n) begin
        ing_tvalid <= 0;
        ing_tlast <= 0;
        @(`CORE_FALL or posedge rst_core_n);
      end else begin
        send_packet(send_queue.pop_front());
      end
    end
  end

  always @(negedge rst_core_n) begin
    ing_tvalid <= 0;
    ing_tlast <= 0;
  end

  // Egress sink and scoreboard

  // Every input changes at a falling edge. Verilator can evaluate the design's gated clocks after
  // the bench's nonblocking updates of the same rising edge, so an input driven there is seen early.
  always @(`CORE_FALL)
    egr_tready <= core_ready && !egress_hold && (ready_pct >= 100 || $urandom_range(99) < ready_pct);

  afu_output expected;
  int        beat_index;
  longint    first_cycle;
  bit        stalled;
  captured_packet capture;

  // Collision bookkeeping for writes to an entry carrying traffic
  bit [127:0] collision_old, collision_new;
  bit         collision_keep;
  bit         collision_switched;
  bit [63:0]  collision_last_seq;
  realtime    collision_aw_time, collision_b_time;
  bit         collision_aw_done, collision_b_done;
  bit         collision_is_new;

  function automatic afu_output expect_collision(src_item it, bit [2:0] got_format);
    bit [127:0] entry;
    bit is_new = got_format == collision_new[2:0];
    bit [63:0] seq;
    if (got_format != collision_new[2:0] && got_format != collision_old[2:0])
      fail($sformatf("packet %0d format %0d is neither the old %0d nor the new %0d", it.id, got_format,
                     collision_old[2:0], collision_new[2:0]));
    if (!is_new && collision_switched)
      fail($sformatf("packet %0d saw the old entry after an earlier packet saw the new one", it.id));
    if (!is_new && collision_b_done && it.accept_time > collision_b_time)
      fail($sformatf("packet %0d accepted after the write response saw the old entry", it.id));
    if (is_new && !collision_switched && !collision_keep) seq = collision_new[127:64];
    else seq = collision_last_seq + 1;
    if (is_new) collision_switched = 1;
    collision_last_seq = seq;
    collision_is_new = is_new;
    entry = is_new ? collision_new : collision_old;
    entry[127:64] = seq;
    return predict(it.in, entry);
  endfunction

  function automatic string beat_place(src_item it, int k, int total);
    return $sformatf("packet %0d (%s sa %0d len %0d) beat %0d of %0d", it.id, it.in.dir ? "rx" : "tx",
                     it.in.sa, it.in.len, k + 1, total);
  endfunction

  function automatic void check_beat(src_item it, afu_output exp, int k);
    beat_t e = exp.beats[k];
    string where = beat_place(it, k, exp.beats.size());
    int bad_bytes = 0, first_bad = -1;
    if ($isunknown({egr_tkeep, egr_tlast, egr_tuser_mask, egr_tuser_sa, egr_tuser_dir, egr_tuser_seq,
                    egr_tuser_format, egr_tuser_tag, egr_tuser_error}))
      fail({where, ": X on an egress output"});
    if (egr_tkeep !== e.keep) fail($sformatf("%s: tkeep %h, expected %h", where, egr_tkeep, e.keep));
    if (egr_tlast !== e.last) fail($sformatf("%s: tlast %b, expected %b", where, egr_tlast, e.last));
    for (int i = 0; i < BEAT; i++)
      if (e.keep[i] && egr_tdata[8*i +: 8] !== e.data[8*i +: 8]) begin
        bad_bytes++;
        if (first_bad < 0) first_bad = i;
      end
    if (bad_bytes > 0)
      fail($sformatf("%s: %0d data bytes differ, first at byte %0d (position %0d): %h, expected %h",
                     where, bad_bytes, first_bad, k * BEAT + first_bad, egr_tdata[8*first_bad +: 8],
                     e.data[8*first_bad +: 8]));
    if (egr_tuser_mask !== e.mask)
      fail($sformatf("%s: mask %h, expected %h", where, egr_tuser_mask, e.mask));
    if (egr_tuser_sa !== e.sa) fail($sformatf("%s: sa %0d, expected %0d", where, egr_tuser_sa, e.sa));
    if (egr_tuser_dir !== e.dir) fail($sformatf("%s: dir %b, expected %b", where, egr_tuser_dir, e.dir));
    if (egr_tuser_seq !== e.seq) fail($sformatf("%s: seq %h, expected %h", where, egr_tuser_seq, e.seq));
    if (egr_tuser_format !== e.format)
      fail($sformatf("%s: format %0d, expected %0d", where, egr_tuser_format, e.format));
    if (egr_tuser_tag !== e.tag) fail($sformatf("%s: tag %h, expected %h", where, egr_tuser_tag, e.tag));
    if (egr_tuser_error !== e.error)
      fail($sformatf("%s: error %b, expected %b", where, egr_tuser_error, e.error));
  endfunction

  function automatic void count_packet(src_item it, bit error);
    if (it.in.dir) rx_left++;
    else tx_left++;
    if (error) err_left++;
  endfunction

  always @(`CORE_RISE) begin
    if (rst_core_n && core_ready) begin
      if ($isunknown(egr_tvalid)) fail("egr_tvalid is X");
      if ($isunknown(ing_tready)) fail("ing_tready is X");
      if (egress_busy && !egr_tready) stalled = 1;
      if (egr_tvalid === 1'b1 && egr_tready) begin
        if (!egress_busy) begin
          if (inflight.size() == 0) begin
            fail("egress beat with no packet accepted");
          end else begin
            current = inflight.pop_front();
            egress_busy = 1;
            if (current.collision) expected = expect_collision(current, egr_tuser_format);
            else expected = model.run(current.in);
            beat_index = 0;
            first_cycle = cycle;
            stalled = 0;
            if (current.block_empty && first_cycle - current.accept_cycle > max_latency)
              max_latency = first_cycle - current.accept_cycle;
            if (check_latency && current.block_empty && first_cycle - current.accept_cycle > 16)
              fail($sformatf("packet %0d (%s sa %0d) entered an empty block and its first beat left after %0d cycles",
                             current.id, current.in.dir ? "rx" : "tx", current.in.sa,
                             first_cycle - current.accept_cycle));
            if (capture_on) begin
              capture = new();
              capture.item = current;
              capture.data = new[expected.beats.size() * BEAT];
              capture.mask = new[expected.beats.size() * BEAT];
              capture.keep_bits = new[expected.beats.size()];
            end
          end
        end
        if (egress_busy) begin
          if (beat_index < expected.beats.size()) begin
            check_beat(current, expected, beat_index);
            if (capture_on && beat_index < capture.keep_bits.size()) begin
              for (int i = 0; i < BEAT; i++) begin
                capture.data[BEAT * beat_index + i] = egr_tdata[8*i +: 8];
                capture.mask[BEAT * beat_index + i] = egr_tuser_mask[2*i +: 2];
              end
              capture.keep_bits[beat_index] = egr_tkeep;
              capture.tag = egr_tuser_tag;
            end
          end else begin
            fail({beat_place(current, beat_index, expected.beats.size()), ": beat past the expected end"});
          end
          beat_index++;
          if (egr_tlast === 1'b1) begin
            int extra;
            extra = int'(cycle - first_cycle + 1) - ceil_beats(clamp_len(current.in.len));
            if (beat_index < expected.beats.size())
              fail($sformatf("packet %0d ended after %0d beats, expected %0d", current.id, beat_index,
                             expected.beats.size()));
            if (current.collision && !collision_aw_done && collision_is_new)
              fail($sformatf("packet %0d left before the write address was accepted but saw the new entry",
                             current.id));
            if (!stalled && extra > max_extra) max_extra = extra;
            last_out_cycle = cycle;
            if (check_extra && !stalled && extra > 1)
              fail($sformatf("packet %0d of %0d beats took %0d egress cycles", current.id,
                             ceil_beats(clamp_len(current.in.len)), cycle - first_cycle + 1));
            count_packet(current, expected.beats[expected.beats.size() - 1].error);
            if (capture_on) begin
              capture.first = expected.p;
              capture.last = expected.l;
              captured.push_back(capture);
            end
            current = null;
            egress_busy = 0;
          end
        end
      end
    end
  end

  // A core reset drops every packet inside the block and the one on the ingress
  always @(negedge rst_core_n) begin
    if (core_ready) begin
      tx_left = 0;
      rx_left = 0;
      err_left = 0;
      foreach (inflight[i])
        if (!inflight[i].in.dir) lost_tx[inflight[i].in.sa]++;
      inflight.delete();
      current = null;
      egress_busy = 0;
    end
  end

  // Egress stays put until accepted

  logic [511:0] held_data;
  logic [63:0]  held_keep;
  logic [127:0] held_mask, held_tag;
  logic [63:0]  held_seq;
  logic [14:0]  held_user;
  bit           held = 0;

  always @(`CORE_RISE) begin
    if (!rst_core_n || !core_ready) begin
      held <= 0;
    end else begin
      if (held && (egr_tvalid !== 1'b1 || egr_tdata !== held_data || egr_tkeep !== held_keep ||
                   egr_tuser_mask !== held_mask || egr_tuser_tag !== held_tag || egr_tuser_seq !== held_seq ||
                   {egr_tlast, egr_tuser_sa, egr_tuser_dir, egr_tuser_format, egr_tuser_error} !== held_user))
        fail("egress beat changed or withdrawn before it was accepted");
      held <= egr_tvalid === 1'b1 && !egr_tready;
      held_data <= egr_tdata;
      held_keep <= egr_tkeep;
      held_mask <= egr_tuser_mask;
      held_tag <= egr_tuser_tag;
      held_seq <= egr_tuser_seq;
      held_user <= {egr_tlast, egr_tuser_sa, egr_tuser_dir, egr_tuser_format, egr_tuser_error};
    end
  end

  // Reset behaviour

  always @(`CORE_RISE)
    if (!rst_core_n && core_ready) begin
      if (ing_tready !== 1'b0) fail("ing_tready not low during the core reset");
      if (egr_tvalid !== 1'b0) fail("egr_tvalid not low during the core reset");
      if (ing_tvalid && ing_tready) fail("ingress handshake during the core reset");
      if (egr_tvalid && egr_tready) fail("egress handshake during the core reset");
    end

  always @(negedge rst_core_n)
    if (core_ready) begin
      #0.01;
      if (ing_tready !== 1'b0 || egr_tvalid !== 1'b0)
        fail("ing_tready or egr_tvalid did not fall when the core reset was asserted");
    end

  always @(`CSR_RISE)
    if (!rst_csr_n && csr_ready) begin
      if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== 5'b0)
        fail("a csr ready or valid output is not low during the csr reset");
    end

  always @(negedge rst_csr_n)
    if (csr_ready) begin
      #0.01;
      if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== 5'b0)
        fail("csr ready and valid outputs did not fall when the csr reset was asserted");
    end

  always @(negedge rst_csr_n) begin
    csr_awvalid <= 0;
    csr_wvalid <= 0;
    csr_arvalid <= 0;
    csr_bready <= 0;
    csr_rready <= 0;
  end

  // AXI4-Lite master

  bit      csr_busy = 0;
  realtime w_time;
  longint  data_cycle = 0;
  bit      sa_command_open = 0;
  int      csr_timeout_cycles = 400;

  bit          aw_handshake = 0, w_handshake = 0, b_handshake = 0, ar_handshake = 0, r_handshake = 0;
  bit          b_early = 0, r_early = 0;
  logic [1:0]  b_resp, r_resp;
  logic [31:0] r_data;
  bit          aw_taken = 0, w_taken = 0, ar_taken = 0;

  always @(`CSR_RISE) begin
    bit aw, w, ar;
    aw = rst_csr_n && csr_awvalid && csr_awready === 1'b1;
    w = rst_csr_n && csr_wvalid && csr_wready === 1'b1;
    ar = rst_csr_n && csr_arvalid && csr_arready === 1'b1;
    aw_handshake <= aw;
    w_handshake <= w;
    ar_handshake <= ar;
    b_handshake <= rst_csr_n && csr_bvalid === 1'b1 && csr_bready;
    r_handshake <= rst_csr_n && csr_rvalid === 1'b1 && csr_rready;
    b_early <= rst_csr_n && csr_bvalid === 1'b1 && !(aw_taken && w_taken);
    r_early <= rst_csr_n && csr_rvalid === 1'b1 && !ar_taken;
    b_resp <= csr_bresp;
    r_resp <= csr_rresp;
    r_data <= csr_rdata;
    if (aw) aw_taken = 1;
    if (w) w_taken = 1;
    if (w) data_cycle = cycle;
    if (ar) ar_taken = 1;
    if (aw && csr_awaddr[15:2] == SA_COMMAND[15:2]) begin
      collision_aw_time = $realtime;
      collision_aw_done = 1;
    end
    if (w && csr_awaddr[15:2] == SA_COMMAND[15:2]) begin
      w_time = $realtime;
      w_starts = packet_starts;
      sa_command_open = 1;
    end
    if (rst_csr_n && csr_bvalid === 1'b1 && csr_bready && csr_awaddr[15:2] == SA_COMMAND[15:2] && aw_taken) begin
      collision_b_time = $realtime;
      collision_b_done = 1;
    end
  end

  // One access at a time

  bit write_address_open = 0, write_data_open = 0, read_open = 0;

  always @(`CSR_RISE) begin
    bit aw, w, ar, b, r;
    if (!rst_csr_n || !csr_ready) begin
      write_address_open <= 0;
      write_data_open <= 0;
      read_open <= 0;
    end else begin
      aw = csr_awvalid && csr_awready === 1'b1;
      w = csr_wvalid && csr_wready === 1'b1;
      ar = csr_arvalid && csr_arready === 1'b1;
      b = csr_bvalid === 1'b1 && csr_bready;
      r = csr_rvalid === 1'b1 && csr_rready;
      if ((write_address_open || read_open) && csr_awready !== 1'b0)
        fail($sformatf("awready high while a %s is in progress", read_open ? "read" : "write"));
      if ((write_data_open || read_open) && csr_wready !== 1'b0)
        fail($sformatf("wready high while a %s is in progress", read_open ? "read" : "write"));
      if ((write_address_open || read_open) && csr_arready !== 1'b0)
        fail($sformatf("arready high while a %s is in progress", read_open ? "read" : "write"));
      if (aw && ar) fail("write and read addresses accepted in the same cycle");
      if (b && !(write_address_open || aw)) fail("write response with no write address accepted");
      if (r && !(read_open || ar)) fail("read response with no read address accepted");
      if (b) begin
        write_address_open <= 0;
        write_data_open <= 0;
      end else begin
        if (aw) write_address_open <= 1;
        if (w) write_data_open <= 1;
      end
      if (r) read_open <= 0;
      else if (ar) read_open <= 1;
    end
  end

  // Register mirror for overlapped accesses, updated in the order the slave accepts them

  typedef struct {
    bit [1:0]  resp;
    bit [31:0] data;
  } response_t;

  bit          overlap_on = 0;
  bit [31:0]   mirror_staging[4];
  bit          mirror_close = 0;
  bit          overlap_aw = 0, overlap_w = 0;
  bit [15:0]   overlap_addr;
  bit [31:0]   overlap_data;
  bit [3:0]    overlap_strb;
  response_t   expect_b[$], expect_r[$];

  function automatic bit is_staging(bit [15:0] addr);
    return addr[15:4] == SA_DATA[15:4];
  endfunction

  always @(`CSR_RISE)
    if (overlap_on && rst_csr_n) begin
      response_t e;
      if (csr_awvalid && csr_awready === 1'b1) begin
        overlap_addr = csr_awaddr;
        overlap_aw = 1;
      end
      if (csr_wvalid && csr_wready === 1'b1) begin
        overlap_data = csr_wdata;
        overlap_strb = csr_wstrb;
        overlap_w = 1;
      end
      if (overlap_aw && overlap_w) begin
        e = '{OKAY, 0};
        if (is_staging(overlap_addr)) begin
          for (int i = 0; i < 4; i++)
            if (overlap_strb[i]) mirror_staging[overlap_addr[3:2]][8*i +: 8] = overlap_data[8*i +: 8];
        end else if (overlap_addr[15:2] == CONTROL[15:2]) begin
          if (overlap_strb[0]) mirror_close = overlap_data[0];
        end else begin
          e.resp = SLVERR;
        end
        expect_b.push_back(e);
        overlap_aw = 0;
        overlap_w = 0;
      end
      if (csr_arvalid && csr_arready === 1'b1) begin
        if (is_staging(csr_araddr)) e = '{OKAY, mirror_staging[csr_araddr[3:2]]};
        else if (csr_araddr[15:2] == CONTROL[15:2]) e = '{OKAY, {31'd0, mirror_close}};
        else if (csr_araddr[15:2] == ID[15:2]) e = '{OKAY, 32'h4146_5501};
        else e = '{SLVERR, 0};
        expect_r.push_back(e);
      end
    end

  // Stalled egress cycles while an SA access waits, for the failure message
  int sa_wait_stalls = 0;
  always @(`CORE_RISE)
    if (!sa_command_open) begin
      sa_wait_stalls <= 0;
    end else begin
      if (egr_tvalid === 1'b1 && !egr_tready) sa_wait_stalls <= sa_wait_stalls + 1;
    end

  // The bound holds at the functional clock frequencies only
  always @(posedge csr_bvalid)
    if (sa_command_open && rst_csr_n && rst_core_n && !scan_mode) begin
      if ($realtime - w_time > 40 * period_ns + 0.001)
        fail($sformatf("SA access took %0.1f clk_core cycles from the write data to bvalid (%0d packet starts, %0d stalled egress cycles meanwhile)",
                       ($realtime - w_time) / period_ns, packet_starts - w_starts, sa_wait_stalls));
      sa_command_open = 0;
    end

  task automatic csr_lock();
    while (csr_busy) @(`CSR_RISE);
    csr_busy = 1;
  endtask

  // The access starts at once when at_once is set, else at the next falling clk_csr edge
  task automatic csr_write_full(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                                output bit [1:0] resp, output bit lost, input bit at_once = 0);
    bit aw_done = 0, w_done = 0;
    int waited = 0;
    int resets = csr_resets + core_resets;
    csr_lock();
    if (!at_once) @(`CSR_FALL);
    aw_taken = 0;
    w_taken = 0;
    csr_awaddr <= addr;
    csr_awvalid <= 1;
    csr_wdata <= data;
    csr_wstrb <= strb;
    csr_wvalid <= 1;
    csr_bready <= 1;
    lost = 0;
    resp = 2'b11;
    forever begin
      @(`CSR_FALL);
      if (!rst_csr_n) begin
        lost = 1;
        break;
      end
      if (b_early) fail("bvalid before the write address and data");
      if (aw_handshake) begin
        aw_done = 1;
        csr_awvalid <= 0;
      end
      if (w_handshake) begin
        w_done = 1;
        csr_wvalid <= 0;
      end
      if (b_handshake) begin
        resp = b_resp;
        if ($isunknown(b_resp)) fail("bresp is X");
        break;
      end
      if (++waited > csr_timeout_cycles) begin
        if (resets == csr_resets + core_resets) fail($sformatf("no write response from address %h", addr));
        lost = 1;
        break;
      end
    end
    sa_command_open = 0;
    csr_awvalid <= 0;
    csr_wvalid <= 0;
    csr_bready <= 0;
    csr_busy = 0;
  endtask

  task automatic csr_read_full(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                               output bit lost, input bit at_once = 0);
    bit ar_done = 0;
    int waited = 0;
    int resets = csr_resets + core_resets;
    csr_lock();
    if (!at_once) @(`CSR_FALL);
    ar_taken = 0;
    csr_araddr <= addr;
    csr_arvalid <= 1;
    csr_rready <= 1;
    lost = 0;
    resp = 2'b11;
    data = '0;
    forever begin
      @(`CSR_FALL);
      if (!rst_csr_n) begin
        lost = 1;
        break;
      end
      if (r_early) fail("rvalid before the read address");
      if (ar_handshake) begin
        ar_done = 1;
        csr_arvalid <= 0;
      end
      if (r_handshake) begin
        resp = r_resp;
        data = r_data;
        if ($isunknown({r_resp, r_data})) fail($sformatf("X on the read response from %h", addr));
        break;
      end
      if (++waited > csr_timeout_cycles) begin
        if (resets == csr_resets + core_resets) fail($sformatf("no read response from address %h", addr));
        lost = 1;
        break;
      end
    end
    csr_arvalid <= 0;
    csr_rready <= 0;
    csr_busy = 0;
  endtask

  task automatic csr_write(input bit [15:0] addr, input bit [31:0] data, input bit [1:0] want = OKAY,
                           input bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit lost;
    csr_write_full(addr, data, strb, resp, lost);
    if (lost) fail($sformatf("write to %h lost", addr));
    else if (resp !== want) fail($sformatf("write to %h answered %b, expected %b", addr, resp, want));
  endtask

  task automatic csr_read(input bit [15:0] addr, output bit [31:0] data, input bit [1:0] want = OKAY);
    bit [1:0] resp;
    bit lost;
    csr_read_full(addr, data, resp, lost);
    if (lost) fail($sformatf("read from %h lost", addr));
    else if (resp !== want) fail($sformatf("read from %h answered %b, expected %b", addr, resp, want));
  endtask

  task automatic csr_expect(input bit [15:0] addr, input bit [31:0] value, input bit [1:0] want = OKAY);
    bit [31:0] data;
    csr_read(addr, data, want);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  // Overlapped accesses: each channel offers its next transfer as soon as the last one is taken,
  // so addresses and data wait while the previous response is still pending
  task automatic csr_overlap(int count);
    bit [15:0] write_addr[$], read_addr[$];
    bit [31:0] write_data[$];
    bit [3:0]  write_strb[$];
    bit [31:0] word;
    int        writes_done = 0, reads_done = 0, waited = 0;
    int        writes, reads;
    bit        stuck = 0;

    for (int i = 0; i < 4; i++) begin
      csr_read(SA_DATA + 4 * i, word);
      mirror_staging[i] = word;
    end
    csr_read(CONTROL, word);
    mirror_close = word[0];

    for (int i = 0; i < count; i++) begin
      int pick = $urandom_range(9);
      write_addr.push_back(pick < 7 ? SA_DATA + 4 * $urandom_range(3) : pick < 9 ? CONTROL : 16'h050);
      write_data.push_back(pick < 7 ? $urandom() : 32'd0);
      write_strb.push_back($urandom_range(3) == 0 ? 4'($urandom()) : 4'hF);
      pick = $urandom_range(9);
      read_addr.push_back(pick < 6 ? SA_DATA + 4 * $urandom_range(3) : pick < 7 ? CONTROL : pick < 9 ? ID : 16'h014);
    end
    writes = write_addr.size();
    reads = read_addr.size();

    csr_lock();
    expect_b.delete();
    expect_r.delete();
    overlap_aw = 0;
    overlap_w = 0;
    overlap_on = 1;
    @(`CSR_FALL);
    fork
      foreach (write_addr[i]) begin
        repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(`CSR_FALL);
        csr_awaddr <= write_addr[i];
        csr_awvalid <= 1;
        do @(`CSR_FALL); while (!aw_handshake && !stuck);
        csr_awvalid <= 0;
      end
      foreach (write_data[i]) begin
        repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(`CSR_FALL);
        csr_wdata <= write_data[i];
        csr_wstrb <= write_strb[i];
        csr_wvalid <= 1;
        do @(`CSR_FALL); while (!w_handshake && !stuck);
        csr_wvalid <= 0;
      end
      foreach (read_addr[i]) begin
        repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(`CSR_FALL);
        csr_araddr <= read_addr[i];
        csr_arvalid <= 1;
        do @(`CSR_FALL); while (!ar_handshake && !stuck);
        csr_arvalid <= 0;
      end
      while (writes_done < writes || reads_done < reads) begin
        csr_bready <= $urandom_range(3) != 0;
        csr_rready <= $urandom_range(3) != 0;
        @(`CSR_FALL);
        if (b_handshake) begin
          if (expect_b.size() == 0) begin
            fail("write response before the write was accepted");
          end else begin
            response_t e = expect_b.pop_front();
            if (b_resp !== e.resp)
              fail($sformatf("overlapped write %0d answered %b, expected %b", writes_done, b_resp, e.resp));
          end
          writes_done++;
        end
        if (r_handshake) begin
          if (expect_r.size() == 0) begin
            fail("read response before the read was accepted");
          end else begin
            response_t e = expect_r.pop_front();
            if (r_resp !== e.resp || r_data !== e.data)
              fail($sformatf("overlapped read %0d answered %b %h, expected %b %h", reads_done, r_resp, r_data,
                             e.resp, e.data));
          end
          reads_done++;
        end
        if (++waited > 40 * count + 400) begin
          fail($sformatf("overlapped accesses stuck: %0d of %0d writes and %0d of %0d reads answered",
                         writes_done, writes, reads_done, reads));
          stuck = 1;
          break;
        end
      end
    join
    overlap_on = 0;
    csr_bready <= 0;
    csr_rready <= 0;
    csr_awvalid <= 0;
    csr_wvalid <= 0;
    csr_arvalid <= 0;
    csr_busy = 0;

    for (int i = 0; i < 4; i++) csr_expect(SA_DATA + 4 * i, mirror_staging[i]);
    csr_expect(CONTROL, {31'd0, mirror_close});
  endtask

  // SA table access through the staging register

  task automatic sa_stage(bit [127:0] entry);
    for (int w = 0; w < 4; w++) csr_write(SA_DATA + 4 * w, entry[32*w +: 32]);
  endtask

  task automatic sa_write(int index, bit [127:0] entry, bit keep_seq = 0);
    sa_stage(entry);
    csr_write(SA_COMMAND, {14'd0, keep_seq, 1'b1, 7'd0, index[8:0]});
    if (keep_seq) model.table_entries[index][63:0] = entry[63:0];
    else model.table_entries[index] = entry;
  endtask

  task automatic sa_read(input int index, output bit [127:0] entry, input bit [1:0] want = OKAY);
    bit [31:0] word;
    csr_write(SA_COMMAND, {23'd0, index[8:0]}, want);
    for (int w = 0; w < 4; w++) begin
      csr_read(SA_DATA + 4 * w, word);
      entry[32*w +: 32] = word;
    end
  endtask

  function automatic bit [127:0] make_entry(int format, bit [63:0] seq, int tag_len = 16);
    bit [127:0] e;
    e[2:0] = format[2:0];
    e[7:3] = $urandom_range(31);
    e[15:8] = tag_len[7:0];
    e[63:16] = {$urandom(), 16'($urandom())};
    e[127:64] = seq;
    return e;
  endfunction

  // Common steps

  task automatic wait_core(int n);
    repeat (n) @(`CORE_RISE);
  endtask

  task automatic drain(int limit = 40000);
    int waited = 0;
    while (send_queue.size() > 0 || source_busy || inflight.size() > 0 || egress_busy) begin
      @(`CORE_RISE);
      if (++waited > limit) begin
        fail($sformatf("packets still inside after %0d cycles: %0d queued, %0d accepted and not out",
                       limit, send_queue.size(), inflight.size()));
        break;
      end
    end
    wait_core(4);
  endtask

  // Initial reset at power-up, released in mid-cycle
  task automatic power_up();
    core_clock_on = 1;
    csr_clock_on = 1;
    #0.5;
    assert_core_reset();
    assert_csr_reset();
    wait_core(20);
    #(period_ns * 0.3);
    rst_csr_n = 1;
    rst_core_n = 1;
    core_ready = 1;
    csr_ready = 1;
    wait_core(4);
  endtask

  task automatic check_counters();
    csr_expect(TX_PACKETS, tx_left);
    csr_expect(RX_PACKETS, rx_left);
    csr_expect(ERROR_PACKETS, err_left);
  endtask

  // SAs 0 to 7 carry traffic, formats 1 to 4 twice over, in both halves of the index range
  int traffic_sa[8] = '{0, 1, 2, 3, 256, 257, 258, 259};

  task automatic setup_sas();
    for (int i = 0; i < 8; i++)
      sa_write(traffic_sa[i], make_entry(i % 4 + 1, {$urandom(), $urandom()}));
  endtask

  function automatic shape_t shape_on(bit dir, int sa);
    return random_shape(dir, sa, model.table_entries[sa][2:0]);
  endfunction

  function automatic src_item random_packet(bit dir, int sa);
    shape_t s = shape_on(dir, sa);
    s.len = biased_len(min_len(s));
    return make_packet(s);
  endfunction

  function automatic src_item smallest_packet(bit dir, int sa);
    shape_t s = shape_on(dir, sa);
    s.vlans = 0;
    s.ipv6 = 0;
    s.ihl = 5;
    s.len = min_len(s);
    return make_packet(s);
  endfunction

  // Mixed traffic with occasional framing faults
  function automatic src_item mixed_packet();
    bit dir = $urandom_range(1);
    int sa = traffic_sa[$urandom_range(7)];
    src_item it = random_packet(dir, sa);
    int pick = $urandom_range(99);
    int n = ceil_beats(clamp_len(it.in.len));
    if (pick < 4 && n > 1) begin
      it = make_item(it.in.bytes, it.in.len, dir, sa, $urandom_range(n - 1, 1));
    end else if (pick < 8) begin
      it = make_item(it.in.bytes, it.in.len, dir, sa, n + $urandom_range(3, 1));
    end else if (pick < 11) begin
      it.in.bytes[12] = 8'h88;
      it.in.bytes[13] = 8'h47;
    end
    it.junk_tuser = 1;
    return it;
  endfunction

  // Tests

  // Isolated packets on every traffic SA, plain and right after an SA write or read
  task automatic isolated_packets();
    bit [127:0] entry, want;
    bit [31:0] word;
    foreach (traffic_sa[k])
      for (int dir = 0; dir < 2; dir++)
        for (int step = 0; step < 4; step++) begin
          int sa = traffic_sa[k];
          int other = traffic_sa[7 - k];
          case (step)
            1: sa_write(sa, make_entry(model.table_entries[sa][2:0], {$urandom(), $urandom()}));
            2: csr_write(SA_COMMAND, {23'd0, 9'(sa)});
            3: csr_write(SA_COMMAND, {23'd0, 9'(other)});
          endcase
          want = model.table_entries[step == 3 ? other : sa];
          repeat ((k + dir) % 3 * 2) @(`CORE_FALL);
          queue_packet(random_packet(dir, sa));
          drain();
          if (step >= 2) begin
            for (int w = 0; w < 4; w++) begin
              csr_read(SA_DATA + 4 * w, word);
              entry[32*w +: 32] = word;
            end
            if (entry !== want)
              fail($sformatf("SA %0d read next to a packet gives %h, expected %h", step == 3 ? other : sa, entry, want));
          end
          wait_core(20);
        end
  endtask

  // CSR table traffic: spare SAs, and reads and field updates on the SAs in use. An update changes
  // only reserved bits, so that the packets on the entry keep their prediction.
  bit table_traffic_on = 0;

  task automatic table_traffic();
    bit [127:0] entry, e;
    bit [63:0] low;
    while (table_traffic_on) begin
      int sa = traffic_sa[$urandom_range(3)];
      case ($urandom_range(2))
        0: begin
          int spare = 100 + $urandom_range(50) + 256 * $urandom_range(1);
          e = make_entry($urandom_range(1, 4), {$urandom(), $urandom()});
          sa_write(spare, e);
          sa_read(spare, entry);
          if (entry !== e) fail($sformatf("SA %0d reads %h beside traffic, written %h", spare, entry, e));
        end
        1: begin
          e = model.table_entries[sa];
          e[7:3] = $urandom_range(31);
          e[63:16] = {$urandom(), 16'($urandom())};
          sa_write(sa, e, 1);
        end
        default: begin
          low = model.table_entries[sa][127:64];
          sa_read(sa, entry);
          check_busy_entry(sa, entry, low);
        end
      endcase
    end
  endtask

  task automatic test_workload();
    longint start, load_cycles;
    src_item it;
    check_latency = 1;
    check_extra = 1;
    for (int i = 0; i < 4; i++) begin
      it = smallest_packet(i % 2, traffic_sa[i]);
      if (i >= 2) begin
        shape_t s = shape_on(i % 2, traffic_sa[i]);
        s.len = 300 + 64 * i;
        it = make_packet(s);
      end
      queue_packet(it);
      drain();
      wait_core(20);
    end
    isolated_packets();
    early_read_sweep(0, 2);

    start = cycle;
    $display("FIGURE load_start_ns %0d", int'($realtime));
    for (int i = 0; i < 800; i++) queue_packet(smallest_packet(i % 2, traffic_sa[(i / 2) % 4]));
    drain();
    $display("FIGURE load_end_ns %0d", int'($realtime));
    load_cycles = cycle - start;

    // Spaced packets into an empty block beside CSR table traffic, after the load window so that
    // the full-load power is not diluted
    table_traffic_on = 1;
    background++;
    fork
      begin
        table_traffic();
        background--;
      end
    join_none
    for (int i = 0; i < 160; i++) begin
      shape_t s = shape_on(i % 2, traffic_sa[(i / 2) % 4]);
      s.len = min_len(s) + $urandom_range(200);
      queue_packet(make_packet(s));
      drain();
      wait_core($urandom_range(12));
    end
    table_traffic_on = 0;
    wait (background == 0);

    $display("FIGURE extra_cycles %0d", max_extra);
    $display("FIGURE first_beat_latency %0d", max_latency);
    $display("FIGURE cycles %0d", load_cycles);
    check_counters();
    check_latency = 0;
    check_extra = 0;
  endtask

  task automatic csr_traffic(int rounds);
    bit [127:0] entry;
    bit [31:0] word;
    for (int r = 0; r < rounds; r++) begin
      int idx = 100 + $urandom_range(50) + 256 * $urandom_range(1);
      bit [127:0] e = make_entry($urandom_range(7), {$urandom(), $urandom()}, $urandom_range(1) ? 16 : $urandom_range(255));
      sa_write(idx, e);
      sa_read(idx, entry);
      if (entry !== e) fail($sformatf("SA %0d reads %h, written %h", idx, entry, e));
      csr_expect(ID, 32'h4146_5501);
      csr_read(STATUS, word);
    end
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 4; phase++) begin
      ready_pct = phase == 0 ? 100 : 40 + 20 * phase;
      for (int i = 0; i < 60; i++) begin
        src_item it = mixed_packet();
        it.gap_pct = phase == 3 ? 0 : 10 * phase;
        queue_packet(it);
      end
      background++;
      fork
        begin
          csr_traffic(3);
          background--;
        end
      join_none
      drain(200000);
      wait (background == 0);
    end
    ready_pct = 100;
    check_counters();
  endtask

  // Transmit, stand-in engine and router, then back in as a receive packet
  task automatic test_formats();
    int ihls[5] = '{5, 7, 11, 15, 0};
    captured_packet tx[$];
    captured_packet rx[$];
    src_item it;
    check_extra = 1;
    check_latency = 1;
    capture_on = 1;
    ready_pct = 100;
    for (int fmt = 1; fmt <= 4; fmt++)
      for (int vlans = 0; vlans <= 2; vlans++)
        foreach (ihls[k]) begin
          shape_t s = shape_on(0, traffic_sa[fmt - 1]);
          s.vlans = vlans;
          s.ipv6 = ihls[k] == 0;
          s.ihl = s.ipv6 ? 0 : ihls[k];
          case ((vlans + k) % 3)
            0: s.len = min_len(s);
            1: s.len = 64 * (ceil_beats(min_len(s)) + $urandom_range(2));
            default: s.len = min_len(s) + $urandom_range(400);
          endcase
          queue_packet(make_packet(s));
        end

    // Largest lead for a 32-byte header: ins = 50, P = 14, on lengths that fill their beats
    for (int i = 0; i < 4; i++) begin
      shape_t s = shape_on(0, traffic_sa[3]);
      s.vlans = i % 2 ? 2 : 0;
      s.ipv6 = 0;
      s.ihl = i % 2 ? 5 : 7;
      s.len = 64 * (2 + i);
      queue_packet(make_packet(s));
    end
    drain();
    tx = captured;
    captured.delete();

    foreach (tx[t]) begin
      captured_packet c = tx[t];
      bytes_t frame;
      codes_t frame_mask;
      bytes_t plain;
      int p = c.first, l = c.last;
      int l3;
      bytes_t auth;
      bytes_t cipher;
      bit [127:0] tag;
      bit [31:0] crc;
      layers_t r;
      bit frame_crc_ok;

      if (c.item.in.dir || l == 0) continue;
      for (int i = 0; i < l; i++)
        if (c.keep_bits[i / BEAT][i % BEAT] != (i >= p))
          fail($sformatf("packet %0d: tkeep of position %0d wrong", c.item.id, i));

      cipher = bytes_with_code(c.data, c.mask, 2'b10);
      plain = new[cipher.size()];
      foreach (cipher[i]) begin
        plain[i] = cipher[i];
        cipher[i] = cipher[i] ^ keystream(i);
      end
      begin
        int j = 0;
        for (int i = p; i < l; i++)
          if (c.mask[i] == 2'b10) begin
            c.data[i] = cipher[j];
            j++;
          end
      end
      auth = bytes_with_code(c.data, c.mask, 2'b01);
      tag = stand_in_tag(auth, cipher);
      begin
        int j = 0;
        for (int i = p; i < l; i++)
          if (c.mask[i] == 2'b11) begin
            c.data[i] = tag[8 * j +: 8];
            j++;
          end
        if (j != 16) fail($sformatf("packet %0d has %0d tag slot bytes", c.item.id, j));
      end

      frame = new[l - p];
      frame_mask = new[l - p];
      for (int i = 0; i < l - p; i++) begin
        frame[i] = c.data[p + i];
        frame_mask[i] = c.mask[p + i];
      end
      r = parse(frame);
      for (int i = 0; i < 12; i++) frame[i] = frame[i] ^ 8'h3C;
      if (r.vlans > 0) frame[15] = frame[15] + 1;
      if (r.ipv6) begin
        frame[r.l3 + 7] = frame[r.l3 + 7] - 1;
      end else begin
        bit [15:0] old_word = {frame[r.l3 + 8], frame[r.l3 + 9]};
        bit [15:0] new_word = old_word - 16'h0100;
        bit [15:0] sum = patch_checksum({frame[r.l3 + 10], frame[r.l3 + 11]}, old_word, new_word);
        frame[r.l3 + 8] = new_word[15:8];
        frame[r.l3 + 10] = sum[15:8];
        frame[r.l3 + 11] = sum[7:0];
      end
      crc = invariant_crc(frame, frame_mask, 0, frame.size() - 4);
      frame_crc_ok = crc == {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
      if (!frame_crc_ok)
        fail($sformatf("packet %0d: CRC %h no longer holds after the engine and router", c.item.id, crc));

      it = make_item(frame, frame.size(), 1, c.item.in.sa, ceil_beats(frame.size()));
      queue_packet(it);
    end
    drain();
    rx = captured;
    captured.delete();

    foreach (rx[k]) begin
      captured_packet c = rx[k];
      captured_packet t = tx[k];
      bytes_t tx_auth = bytes_with_code(t.data, t.mask, 2'b01);
      bytes_t rx_auth = bytes_with_code(c.data, c.mask, 2'b01);
      bytes_t cipher = bytes_with_code(c.data, c.mask, 2'b10);
      bytes_t tx_cipher = bytes_with_code(t.data, t.mask, 2'b10);
      bit [31:0] crc;
      if (!same_bytes(tx_auth, rx_auth))
        fail($sformatf("packet %0d: %0d authenticated bytes on receive differ from the %0d on transmit",
                       c.item.id, rx_auth.size(), tx_auth.size()));
      if (stand_in_tag(rx_auth, cipher) !== c.tag)
        fail($sformatf("packet %0d: receive tag %h does not match its authenticated bytes", c.item.id, c.tag));
      if (!same_bytes(cipher, tx_cipher))
        fail($sformatf("packet %0d: the %0d encrypted bytes on receive are not the %0d sent", c.item.id,
                       cipher.size(), tx_cipher.size()));
      if (first_with_code(c.mask, 2'b10) % 16 != 0 || first_with_code(t.mask, 2'b10) % 16 != 0)
        fail($sformatf("packet %0d: payload starts off a lane", c.item.id));
      crc = invariant_crc(c.data, c.mask, c.first, c.last - 4 - c.first);
      if (crc != {c.data[c.last - 1], c.data[c.last - 2], c.data[c.last - 3], c.data[c.last - 4]})
        fail($sformatf("packet %0d: receive CRC is not the invariant CRC", c.item.id));
    end
    if (rx.size() != tx.size()) fail("loopback lost packets");
    capture_on = 0;

    // Jumbo packets reaching past byte 8,192, every format in both directions
    for (int fmt = 1; fmt <= 4; fmt++)
      for (int dir = 0; dir < 2; dir++) begin
        shape_t s = shape_on(dir, traffic_sa[fmt - 1 + 4 * dir]);
        s.len = $urandom_range(MAX_LEN, 8200);
        if (fmt == 4) s.len = dir ? MAX_LEN : 8200;
        queue_packet(make_packet(s));
      end
    drain();
    check_latency = 0;
    check_extra = 0;
    check_counters();
  endtask

  function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic int first_with_code(codes_t m, bit [1:0] code);
    foreach (m[i]) if (m[i] == code) return i;
    return 0;
  endfunction

  task automatic good_pair();
    queue_packet(random_packet(0, traffic_sa[$urandom_range(7)]));
    queue_packet(random_packet(1, traffic_sa[$urandom_range(7)]));
  endtask

  task automatic test_errors();
    shape_t s;
    src_item it;
    int n;
    ready_pct = 80;
    sa_write(20, make_entry(0, 64'd5));
    sa_write(21, make_entry(5, 64'd6));
    sa_write(22, make_entry(2, 64'd7, 12));
    sa_write(23, make_entry(7, 64'd8));

    // early and late tlast
    s = shape_on(0, 1);
    s.len = 300;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 300, 0, 1, 2));
    good_pair();
    s = shape_on(1, 2);
    s.len = 400;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 400, 1, 2, 1));
    good_pair();
    s = shape_on(0, 3);
    s.len = 200;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 200, 0, 3, 7));
    good_pair();
    s = shape_on(1, 0);
    s.len = 130;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 130, 1, 0, 4));
    good_pair();

    // declared length out of range
    s = shape_on(0, 256);
    s.len = MAX_LEN;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 12000, 0, 256, 144));
    good_pair();
    s = shape_on(1, 257);
    s.len = MAX_LEN;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 16383, 1, 257, 147));
    good_pair();
    s = shape_on(0, 258);
    s.len = 64;
    it = make_packet(s);
    queue_packet(make_item(it.in.bytes, 40, 0, 258, 1));
    queue_packet(make_item(it.in.bytes, 0, 0, 258, 1));
    good_pair();

    // layer faults, one per rule
    for (int kind = 0; kind < 12; kind++) begin
      s = shape_on(kind % 2, traffic_sa[kind % 8]);
      s.vlans = kind == 1 ? 2 : 0;
      s.ipv6 = kind >= 7 && kind <= 8;
      s.ihl = 5;
      s.len = 160;
      it = make_packet(s);
      case (kind)
        0: begin it.in.bytes[12] = 8'h08; it.in.bytes[13] = 8'h06; end
        1: begin it.in.bytes[20] = 8'h81; it.in.bytes[21] = 8'h00; end
        2: it.in.bytes[14] = 8'h55;
        3: it.in.bytes[14] = 8'h44;
        4: it.in.bytes[23] = 8'd6;
        5: it.in.bytes[20] = it.in.bytes[20] | 8'h20;
        6: it.in.bytes[21] = 8'h01;
        7: it.in.bytes[14] = 8'h45;
        8: it.in.bytes[20] = 8'd0;
        9: begin it.in.bytes[12] = 8'h86; it.in.bytes[13] = 8'hDD; end
        10: it.in.bytes[20] = 8'h1F;
        11: begin it.in.bytes[12] = 8'h88; it.in.bytes[13] = 8'hA8; it.in.bytes[16] = 8'h08; it.in.bytes[17] = 8'h06; end
      endcase
      queue_packet(it);
      good_pair();
    end

    // invalid SA entries
    for (int sa = 20; sa <= 23; sa++) begin
      for (int dir = 0; dir < 2; dir++) begin
        s = random_shape(dir, sa, 2);
        s.len = 200;
        queue_packet(make_packet(s));
      end
      good_pair();
    end

    // too short for the header, trailer and tag
    for (int fmt = 1; fmt <= 4; fmt++) begin
      s = shape_on(0, traffic_sa[fmt - 1]);
      s.vlans = 2;
      s.ipv6 = 0;
      s.ihl = 15;
      s.len = min_len(s) - 1 - $urandom_range(25);
      queue_packet(make_packet(s));
      s.len = min_len(s);
      queue_packet(make_packet(s));
      s = shape_on(1, traffic_sa[fmt + 3]);
      s.len = min_len(s) - 1;
      if (s.len >= 64) queue_packet(make_packet(s));
      s.len = min_len(s);
      queue_packet(make_packet(s));
      good_pair();
    end

    // receive header disagreeing with the entry or the sideband index
    for (int k = 0; k < 4; k++) begin
      s = shape_on(1, traffic_sa[k + 4]);
      case (k)
        0: s.format = s.format % 4 + 1;
        1: s.header_sa = s.sa ^ 9'h100;
        2: s.header_sa = s.sa ^ 9'h001;
        3: s.format = 0;
      endcase
      s.len = 300;
      queue_packet(make_packet(s));
      good_pair();
    end
    s = shape_on(1, traffic_sa[5]);
    s.reserved = 1;
    s.len = 250;
    queue_packet(make_packet(s));
    good_pair();

    // Bypassed jumbo packets ending past byte 8,192, off the beat boundary
    for (int k = 0; k < 4; k++) begin
      s = random_shape(k % 2, 20 + k, 2);
      s.len = 8193 + 64 * $urandom_range(15) + $urandom_range(62);
      queue_packet(make_packet(s));
      s = shape_on(k % 2, traffic_sa[k + 2]);
      s.len = 8193 + 64 * $urandom_range(15) + $urandom_range(62);
      it = make_packet(s);
      it.in.bytes[12] = 8'h08;
      it.in.bytes[13] = 8'h06;
      queue_packet(it);
    end
    good_pair();

    drain(100000);
    ready_pct = 100;
    check_counters();
    csr_expect(16'h014, 0, SLVERR);
    csr_expect(16'h04C, 0, SLVERR);
    csr_expect(16'hFFF0, 0, SLVERR);
    csr_write(16'h050, 32'hFFFF_FFFF, SLVERR);
  endtask

  // SA write against a transmit stream on the same entry, swept over the cycle offset
  task automatic test_sa_collision();
    int sa = 5;
    bit [127:0] entry;
    bit [127:0] old_entry = make_entry(2, {$urandom(), $urandom()});
    sa_write(sa, old_entry);
    collision_last_seq = old_entry[127:64] - 1;
    for (int offset = 0; offset < 72; offset++)
      for (int keep = 0; keep < 2; keep++) begin
        bit [127:0] new_entry = make_entry(collision_old_next(old_entry), {$urandom(), $urandom()});
        src_item burst[3];
        sa_stage(new_entry);
        collision_old = old_entry;
        collision_new = new_entry;
        collision_keep = keep;
        collision_switched = 0;
        collision_aw_done = 0;
        collision_b_done = 0;
        for (int i = 0; i < 3; i++) begin
          shape_t s = random_shape(0, sa, 1);
          s.vlans = 0;
          s.ipv6 = 0;
          s.ihl = 5;
          s.len = 64 + 64 * (i == 1) + $urandom_range(20);
          burst[i] = make_packet(s);
          burst[i].collision = 1;
        end
        @(`CORE_RISE);
        fork
          begin
            wait_core(offset);
            foreach (burst[i]) queue_packet(burst[i]);
          end
          begin
            wait_core(24);
            csr_write(SA_COMMAND, {14'd0, keep[0], 1'b1, 7'd0, sa[8:0]});
          end
        join
        drain();
        if (!collision_switched) collision_last_seq = keep ? collision_last_seq : new_entry[127:64] - 1;
        old_entry = new_entry;
        old_entry[127:64] = collision_last_seq + 1;
      end
    sa_read(sa, entry);
    if (entry !== old_entry) fail($sformatf("SA %0d reads %h after the sweep, expected %h", sa, entry, old_entry));
    model.table_entries[sa] = old_entry;
    check_counters();
  endtask

  function automatic int collision_old_next(bit [127:0] e);
    return e[2:0] % 4 + 1;
  endfunction

  // A read of an SA that carries traffic returns the fields as written and a sequence number
  // between the one before the read and the one after every transmit packet still inside
  function automatic void check_busy_entry(int sa, bit [127:0] entry, bit [63:0] low);
    bit [63:0] high = model.table_entries[sa][127:64];
    foreach (inflight[i]) if (inflight[i].in.sa == sa && !inflight[i].in.dir) high++;
    if (source_busy) high++;
    if (entry[63:0] !== model.table_entries[sa][63:0] || entry[127:64] < low || entry[127:64] > high)
      fail($sformatf("busy SA %0d reads %h, expected fields %h and sequence %0d to %0d", sa, entry,
                     model.table_entries[sa][63:0], low, high));
  endfunction

  // Requests against the early SA read

  // A CSR write reaches its unit (SA_COMMAND the SA table, MBIST_CONTROL the MBIST controller)
  // this many clk_core cycles after its data handshake
  localparam int REQUEST_REACH = 6;

  // Request kinds: SA read, SA write keeping the sequence number, whole-entry write, MBIST start
  localparam int KINDS = 4;
  localparam string KIND_NAME[KINDS] = '{"SA read", "SA write with KEEP_SEQ", "whole-entry SA write",
                                         "MBIST start"};
  localparam int SPARE_SA = 300;

  bit [6:0] offset_seen[KINDS][2];

  // Cycle in which the last written request reached its unit, against the packet's early SA read
  function automatic int request_offset(src_item it);
    return int'(data_cycle + REQUEST_REACH - (it.accept_cycle + 1));
  endfunction

  // One request, to the packet's own SA or to a spare one, with the packet queued delay cycles
  // after the write starts. The packet enters an empty block. A held packet has its header in two
  // beats and pauses after the first, so that its early entry waits while the request is served.
  task automatic early_read_case(int kind, bit own, int delay, bit held = 0);
    bit write = kind == 1 || kind == 2;
    bit keep = kind == 1;
    int pick = delay / 2;
    int sa = own || kind == 3 ? traffic_sa[pick % 4] : traffic_sa[4 + pick % 4];
    int target = own ? sa : SPARE_SA;
    shape_t s = shape_on(own ? 0 : pick % 2, sa);
    src_item it;
    bit [127:0] previous, staged, entry;
    bit [31:0] word;
    bit [1:0] resp;
    bit lost;
    int offset;

    if (held) begin
      s.vlans = 2;
      s.ipv6 = 1;
    end
    s.len = min_len(s);
    it = make_packet(s);
    if (held) begin
      it.pause_after = 1;
      it.pause_cycles = 40;
    end
    previous = model.table_entries[target];
    if (write) begin
      staged = make_entry(own ? collision_old_next(previous) : $urandom_range(1, 4), {$urandom(), $urandom()});
      sa_stage(staged);
    end
    if (own && write) begin
      collision_old = previous;
      collision_new = staged;
      collision_keep = keep;
      collision_switched = 0;
      collision_aw_done = 0;
      collision_b_done = 0;
      collision_last_seq = previous[127:64] - 1;
      it.collision = 1;
    end

    @(`CSR_FALL);
    fork
      if (kind == 3) csr_write_full(MBIST_CONTROL, 1, 4'hF, resp, lost, 1);
      else csr_write_full(SA_COMMAND, {14'd0, keep, write, 7'd0, 9'(target)}, 4'hF, resp, lost, 1);
      begin
        wait_core(delay);
        queue_packet(it);
      end
    join
    drain();
    offset = request_offset(it);
    if (offset >= -3 && offset <= 3) offset_seen[kind][own][offset + 3] = 1;
    if (lost || resp !== (kind == 3 ? SLVERR : OKAY))
      fail($sformatf("%s at offset %0d answered %b", KIND_NAME[kind], offset, resp));

    case (kind)
      0: begin
        for (int w = 0; w < 4; w++) begin
          csr_read(SA_DATA + 4 * w, word);
          entry[32*w +: 32] = word;
        end
        if (entry !== previous && entry !== model.table_entries[target])
          fail($sformatf("SA %0d read at offset %0d gives %h, expected %h or %h", target, offset, entry, previous,
                         model.table_entries[target]));
      end
      1, 2: begin
        if (own) begin
          if (!collision_switched) collision_last_seq = keep ? collision_last_seq : staged[127:64] - 1;
          entry = staged;
          entry[127:64] = collision_last_seq + 1;
          model.table_entries[target] = entry;
          queue_packet(smallest_packet(0, target));
          drain();
        end else if (keep) begin
          model.table_entries[target][63:0] = staged[63:0];
        end else begin
          model.table_entries[target] = staged;
        end
      end
      default: begin
        csr_read(STATUS, word);
        if (word[1] !== 1'b0) fail($sformatf("MBIST busy after a start refused at offset %0d", offset));
      end
    endcase
  endtask

  // Each kind in every cycle from three before to three after the early read, on both clk_core
  // parities of the CSR side. Packets start only in phase-0 cycles, so delays of one parity
  // suffice, and these give offsets of -4 to +5.
  task automatic early_read_sweep(int first_kind, int last_kind);
    bit [127:0] entry;
    foreach (offset_seen[k, o]) offset_seen[k][o] = '0;
    if (first_kind < 3) sa_write(SPARE_SA, make_entry(2, {$urandom(), $urandom()}));
    for (int slip = 0; slip < 2; slip++) begin
      csr_slip = 1;
      wait (!csr_slip);
      for (int kind = first_kind; kind <= last_kind; kind++)
        for (int own = 0; own < (kind == 3 ? 1 : 2); own++)
          for (int delay = 3; delay <= 11; delay += 2) early_read_case(kind, own, delay);
      for (int kind = first_kind; kind <= last_kind && kind < 3; kind++)
        for (int delay = 3; delay <= 11; delay += 2) early_read_case(kind, 1, delay, 1);
    end
    for (int kind = first_kind; kind <= last_kind; kind++)
      for (int own = 0; own < (kind == 3 ? 1 : 2); own++)
        for (int offset = -3; offset <= 3; offset++)
          if (!offset_seen[kind][own][offset + 3])
            fail($sformatf("%s to %s SA never reached the core %0d cycles from an early SA read",
                           KIND_NAME[kind], own ? "the packet's" : "another", offset));
    if (first_kind < 3) begin
      sa_read(SPARE_SA, entry);
      if (entry !== model.table_entries[SPARE_SA])
        fail($sformatf("SA %0d reads %h after the sweep, expected %h", SPARE_SA, entry, model.table_entries[SPARE_SA]));
    end
  endtask

  // Bursts of smallest packets with one disturbance about 70 cycles in. A burst may take longer
  // than the undisturbed one only by what the disturbance itself costs. The queue then has to keep
  // up at one start every two cycles while it is served from its macro.
  localparam int BURST_PACKETS = 200;
  localparam int BURST_STALL = 12;

  // The RTL loses 2 cycles to one SA read, 6 to one SA write or two SA reads and exactly the
  // stall to an egress stall. Each limit allows one more skipped start (2 cycles) on top, because
  // starts fall on phase-0 cycles only. A queue that falls behind loses 120 to 170 cycles here.
  localparam int BURST_SA_READ_EXTRA = 4;
  localparam int BURST_SA_WRITE_EXTRA = 8;
  localparam int BURST_SA_READS_EXTRA = 8;
  localparam int BURST_STALL_EXTRA = BURST_STALL + 2;

  task automatic disturb(string kind, bit [127:0] entry);
    wait_core(70);
    case (kind)
      "sa_read": csr_write(SA_COMMAND, {23'd0, 9'(SPARE_SA)});
      "sa_write": begin
        csr_write(SA_COMMAND, {14'd0, 1'b0, 1'b1, 7'd0, 9'(SPARE_SA)});
        model.table_entries[SPARE_SA] = entry;
      end
      "sa_reads": begin
        csr_write(SA_COMMAND, {23'd0, 9'(SPARE_SA)});
        wait_core(60);
        csr_write(SA_COMMAND, {23'd0, 9'(SPARE_SA)});
      end
      "egress_stall": begin
        egress_hold = 1;
        wait_core(BURST_STALL);
        egress_hold = 0;
      end
      default: ;
    endcase
  endtask

  // Cycles from the first packet's start to the last beat out. Starts fall on phase-0 cycles
  // only, so bursts are compared on the same footing whatever cycle they were queued in.
  task automatic timed_burst(string kind, output int cycles);
    src_item first;
    bit [127:0] entry = make_entry(2, {$urandom(), $urandom()});
    if (kind == "sa_write") sa_stage(entry);

    // Stage another entry before the reads, so that SA_DATA shows what they fetched
    if (kind == "sa_read" || kind == "sa_reads") sa_stage(~model.table_entries[SPARE_SA]);
    wait_core(20);
    @(`CORE_FALL);
    for (int i = 0; i < BURST_PACKETS; i++) begin
      src_item it = smallest_packet(i % 2, traffic_sa[(i / 2) % 4]);
      if (i == 0) first = it;
      queue_packet(it);
    end
    fork
      disturb(kind, entry);
      drain();
    join
    cycles = int'(last_out_cycle - first.accept_cycle);
    $display("FIGURE burst_%s %0d", kind, cycles);
  endtask

  task automatic check_sa_data();
    bit [127:0] entry;
    bit [31:0] word;
    for (int w = 0; w < 4; w++) begin
      csr_read(SA_DATA + 4 * w, word);
      entry[32*w +: 32] = word;
    end
    if (entry !== model.table_entries[SPARE_SA])
      fail($sformatf("SA %0d reads %h in a burst, expected %h", SPARE_SA, entry, model.table_entries[SPARE_SA]));
  endtask

  task automatic burst_rates();
    int plain, cycles;
    timed_burst("none", plain);

    timed_burst("sa_write", cycles);
    if (cycles > plain + BURST_SA_WRITE_EXTRA)
      fail($sformatf("burst with an SA write took %0d cycles, %0d without, at most %0d more allowed",
                     cycles, plain, BURST_SA_WRITE_EXTRA));

    timed_burst("sa_read", cycles);
    if (cycles > plain + BURST_SA_READ_EXTRA)
      fail($sformatf("burst with an SA read took %0d cycles, %0d without, at most %0d more allowed",
                     cycles, plain, BURST_SA_READ_EXTRA));
    check_sa_data();

    timed_burst("sa_reads", cycles);
    if (cycles > plain + BURST_SA_READS_EXTRA)
      fail($sformatf("burst with two SA reads took %0d cycles, %0d without, at most %0d more allowed",
                     cycles, plain, BURST_SA_READS_EXTRA));
    check_sa_data();

    timed_burst("egress_stall", cycles);
    if (cycles > plain + BURST_STALL_EXTRA)
      fail($sformatf("burst with a %0d-cycle egress stall took %0d cycles, %0d without, at most %0d more allowed",
                     BURST_STALL, cycles, plain, BURST_STALL_EXTRA));
  endtask

  task automatic test_csr_latency();
    bit [127:0] entry;
    bit [31:0] word;
    longint stop;

    // registers and strobes
    csr_expect(ID, 32'h4146_5501);
    csr_expect(MBIST_CONTROL, 0);
    csr_write(SA_DATA + 4, 32'hAABB_CCDD);
    csr_write(SA_DATA + 4, 32'h1122_3344, OKAY, 4'b0101);
    csr_expect(SA_DATA + 4, 32'hAA22_CC44);
    csr_write(CONTROL, 32'h1, OKAY, 4'b0000);
    csr_expect(CONTROL, 0);
    csr_expect(16'h018, 0, SLVERR);
    csr_overlap(80);

    for (int i = 0; i < 1200; i++) queue_packet(smallest_packet(i % 2, traffic_sa[i % 8]));
    wait_core(20);
    stop = cycle + 2000;
    while (cycle < stop) begin
      int k = $urandom_range(7);
      int sa = traffic_sa[k];
      bit [63:0] low = model.table_entries[sa][127:64];
      int unused = sa + 16 + 256 * $urandom_range(1);
      bit [127:0] e = make_entry($urandom_range(1, 4), {$urandom(), $urandom()});
      csr_expect(ID, 32'h4146_5501);
      csr_read(STATUS, word);
      csr_read(TX_PACKETS, word);
      sa_read(sa, entry);
      check_busy_entry(sa, entry, low);
      sa_write(sa, model.table_entries[sa], 1);
      sa_write(unused, e);
      sa_read(unused, entry);
      if (entry !== e) fail($sformatf("SA %0d reads %h, written %h", unused, entry, e));
    end
    csr_overlap(60);
    drain();

    // rate after held starts
    burst_rates();
    check_counters();
  endtask

  task automatic poll_status(int bit_index, bit value, int limit);
    bit [31:0] word;
    int polls = 0;
    do begin
      csr_read(STATUS, word);
      if (++polls > limit) begin
        fail($sformatf("STATUS bit %0d not %b after %0d polls (%h)", bit_index, value, limit, word));
        break;
      end
    end while (word[bit_index] !== value);
  endtask

  // March C- makes ten accesses to each of 256 addresses
  localparam int MARCH_ACCESSES = 10 * 256;

  task automatic test_mbist();
    bit [31:0] word;
    bit [127:0] entry;
    src_item probe;
    bit [1:0] resp;
    bit lost;
    bit seen_busy = 0;
    longint started;

    for (int i = 0; i < 40; i++) queue_packet(mixed_packet());
    wait_core(30);
    csr_write(MBIST_CONTROL, 1, SLVERR);
    csr_read(STATUS, word);
    if (word[1] !== 1'b0) fail("MBIST busy after a refused start");
    drain();

    // A start that meets a packet on the open ingress is refused, and the packet passes as usual
    check_latency = 1;
    early_read_sweep(3, 3);
    check_latency = 0;

    // Not quiet while closed with packets held at the egress. A single one-beat packet leaves
    // nothing behind it in the FIFO, so only the egress side holds the block busy.
    for (int count = 1; count <= 4; count++) begin
      egress_hold = 1;
      for (int i = 0; i < count; i++) queue_packet(smallest_packet(count > 2 ? i % 2 : 0, traffic_sa[i]));
      while (send_queue.size() > 0 || source_busy) @(`CORE_FALL);
      wait_core(40);
      csr_write(CONTROL, 1);
      csr_read(STATUS, word);
      if (word[0] !== 1'b0) fail($sformatf("STATUS %h shows QUIET with %0d packets inside", word, inflight.size()));
      csr_write(MBIST_CONTROL, 1, SLVERR);
      wait_core(200);
      csr_read(STATUS, word);
      if (word[1:0] !== 2'b00)
        fail($sformatf("STATUS %h with %0d packets held inside, expected neither QUIET nor MBIST_BUSY", word,
                       inflight.size()));
      egress_hold = 0;
      drain();
      poll_status(0, 1, 50);
      csr_write(CONTROL, 0);
    end

    csr_write(CONTROL, 1);
    csr_expect(CONTROL, 1);
    poll_status(0, 1, 50);
    // A packet offered as the start goes in waits at the closed ingress for the whole run. Opening
    // the ingress during the run lets it in once the run is over, and every entry is then format 0,
    // so it is bypassed and flagged.
    refuse_starts = 1;
    check_latency = 1;
    probe = random_packet(0, traffic_sa[1]);
    @(`CSR_FALL);
    fork
      csr_write_full(MBIST_CONTROL, 1, 4'hF, resp, lost, 1);
      begin
        wait_core(REQUEST_REACH);
        queue_packet(probe);
      end
    join
    if (lost || resp !== OKAY) fail($sformatf("MBIST start while QUIET answered %b", resp));
    started = data_cycle + REQUEST_REACH;
    model.table_entries = '{default: '0};
    csr_read(STATUS, word);
    if (word[1] === 1'b1) seen_busy = 1;
    csr_write_full(SA_COMMAND, {23'd0, 9'd3}, 4'hF, resp, lost);
    csr_read(STATUS, word);
    if (word[1] === 1'b1) begin
      seen_busy = 1;
      if (resp !== SLVERR) fail("SA_COMMAND accepted while MBIST runs");
    end
    refuse_starts = 0;
    csr_write(CONTROL, 0);
    poll_status(2, 1, 4000);
    csr_read(STATUS, word);
    if (!seen_busy) fail("MBIST_BUSY never seen after the start");
    if (word[3:1] !== 3'b110) fail($sformatf("STATUS %h after the run, expected done, pass and not busy", word));
    csr_expect(MBIST_FAIL, 0);
    drain();
    if (probe.beats_taken == 0) fail("packet offered during MBIST not accepted after the run");
    else if (probe.accept_cycle - started < MARCH_ACCESSES)
      fail($sformatf("packet accepted %0d cycles after the MBIST start, before the run could end",
                     probe.accept_cycle - started));
    check_latency = 0;

    for (int i = 0; i < 8; i++) queue_packet(random_packet(i % 2, traffic_sa[i]));
    drain();
    sa_read(traffic_sa[2], entry);
    if (entry !== 0) fail($sformatf("SA %0d reads %h after MBIST", traffic_sa[2], entry));
    setup_sas();
    for (int i = 0; i < 60; i++) queue_packet(mixed_packet());
    drain();
    check_counters();
  endtask

  // After a core reset the sequence numbers of entries that lost packets are read back
  task automatic resync_sequences();
    bit [127:0] entry;
    foreach (traffic_sa[k]) begin
      int sa = traffic_sa[k];
      bit [63:0] low = model.table_entries[sa][127:64];
      sa_read(sa, entry);
      if (entry[63:0] !== model.table_entries[sa][63:0] || entry[127:64] < low || entry[127:64] > low + lost_tx[sa])
        fail($sformatf("SA %0d reads %h after the reset, expected %h with sequence %0d to %0d", sa, entry,
                       model.table_entries[sa], low, low + lost_tx[sa]));
      model.table_entries[sa] = entry;
      lost_tx[sa] = 0;
    end
  endtask

  task automatic test_reset_core();
    bit [31:0] word;
    bit [1:0] resp;
    bit lost;
    sa_write(9, make_entry(3, {$urandom(), $urandom()}));
    for (int round = 0; round < 3; round++) begin
      ready_pct = 70;
      for (int i = 0; i < 40; i++) queue_packet(mixed_packet());
      wait_core(150 + $urandom_range(200));
      #(period_ns * 0.4);
      assert_core_reset();
      send_queue.delete();
      queue_packet(random_packet(round % 2, 9));
      fork
        begin
          if (round == 2) csr_write_full(SA_COMMAND, 32'd1, 4'hF, resp, lost);
          else csr_read_full(round == 1 ? STATUS : ID, word, resp, lost);
          if (lost || resp !== SLVERR) fail($sformatf("access during the core reset answered %b", resp));
        end
        begin
          #(16 * period_ns);
          rst_core_n = 1;
        end
      join
      ready_pct = 100;
      drain();
      csr_expect(CONTROL, 0);
      resync_sequences();
    end

    // Reset while a packet waits after its third beat. The block is idle by then, so its clock
    // gates are closed, and the reset must still clear the partial packet.
    for (int round = 0; round < 4; round++) begin
      src_item partial, fresh;
      shape_t s = shape_on(round % 2, traffic_sa[round]);
      s.len = 64 * 6 + $urandom_range(40);
      partial = make_packet(s);
      partial.pause_after = 3;
      partial.pause_cycles = 100000;
      queue_packet(partial);
      while (partial.beats_taken < 3) @(`CORE_FALL);
      wait_core(50 + 10 * round);
      #(period_ns * 0.2);
      assert_core_reset();
      #(16 * period_ns);
      rst_core_n = 1;
      s = shape_on(round / 2, traffic_sa[round + 4]);
      s.len = 64 * (2 + round) + $urandom_range(60);
      fresh = make_packet(s);
      queue_packet(fresh);
      drain();
      if (fresh.beats_taken != ceil_beats(s.len)) fail("packet after the reset not fully accepted");
      resync_sequences();
    end

    for (int i = 0; i < 40; i++) queue_packet(mixed_packet());
    drain();
    check_counters();
  endtask

  // Reset the csr side during an access; the entry must hold the old or the new value
  task automatic test_reset_csr();
    bit [127:0] entry, old_value, new_value;
    bit [31:0] word;
    bit [1:0] resp;
    bit lost;
    ready_pct = 80;
    for (int i = 0; i < 200; i++) queue_packet(mixed_packet());
    for (int round = 0; round < 12; round++) begin
      int idx = 300 + round;
      old_value = make_entry(1, {$urandom(), $urandom()});
      new_value = make_entry(3, {$urandom(), $urandom()});
      sa_write(idx, old_value);
      sa_stage(new_value);
      fork
        begin
          if (round % 3 == 2) csr_read_full(STATUS, word, resp, lost);
          else csr_write_full(SA_COMMAND, {14'd0, 1'b0, 1'b1, 7'd0, 9'(idx)}, 4'hF, resp, lost);
        end
        begin
          repeat (1 + round) @(`CSR_RISE);
          #(csr_period_ns * 0.3);
          assert_csr_reset();
          #(8 * csr_period_ns);
          rst_csr_n = 1;
          csr_read_full(ID, word, resp, lost, 1);
          if (lost || resp !== OKAY || word !== 32'h4146_5501)
            fail($sformatf("first read after the csr reset: %b %h", resp, word));
        end
      join
      sa_read(idx, entry);
      if (entry !== old_value && entry !== new_value)
        fail($sformatf("SA %0d reads %h after an interrupted write, neither %h nor %h", idx, entry, old_value, new_value));
      model.table_entries[idx] = entry;
    end
    drain(200000);
    check_counters();
  endtask

  // Accesses whose outcome is not judged, for a reset to cut into
  task automatic csr_noise(int count);
    bit [31:0] word;
    bit [1:0] resp;
    bit lost;
    for (int i = 0; i < count; i++)
      case ($urandom_range(2))
        0: csr_read_full(STATUS, word, resp, lost);
        1: csr_write_full(SA_COMMAND, traffic_sa[$urandom_range(7)], 4'hF, resp, lost);
        default: csr_read_full(SA_DATA, word, resp, lost);
      endcase
  endtask

  task automatic both_resets();
    assert_core_reset();
    assert_csr_reset();
    send_queue.delete();
    #(16 * period_ns);
    rst_core_n = 1;
    rst_csr_n = 1;
  endtask

  task automatic test_reset_both();
    bit [127:0] entry, old_value, new_value;
    bit [31:0] word;
    bit [1:0] resp;
    bit lost;
    ready_pct = 70;
    for (int i = 0; i < 60; i++) queue_packet(mixed_packet());
    background++;
    fork
      begin
        csr_noise(40);
        background--;
      end
    join_none
    wait_core(300 + $urandom_range(300));
    #(period_ns * 0.37);
    both_resets();
    wait (background == 0);
    drain();
    resync_sequences();

    // shift the reset through a whole SA write, one clk_core cycle at a time
    ready_pct = 100;
    for (int offset = 0; offset < 48; offset++) begin
      int idx = 400 + offset % 8;
      old_value = make_entry(2, {$urandom(), $urandom()});
      new_value = make_entry(4, {$urandom(), $urandom()});
      sa_write(idx, old_value);
      sa_stage(new_value);
      @(`CSR_RISE);
      fork
        csr_write_full(SA_COMMAND, {14'd0, 1'b0, 1'b1, 7'd0, 9'(idx)}, 4'hF, resp, lost, 1);
        begin
          wait_core(offset);
          #(period_ns * 0.5);
          both_resets();
          csr_read_full(ID, word, resp, lost, 1);
          if (lost || resp !== OKAY || word !== 32'h4146_5501)
            fail($sformatf("first read after both resets: %b %h", resp, word));
        end
      join
      sa_read(idx, entry);
      if (entry !== old_value && entry !== new_value)
        fail($sformatf("SA %0d reads %h after reset at offset %0d, neither %h nor %h", idx, entry, offset,
                       old_value, new_value));
      model.table_entries[idx] = entry;
      queue_packet(random_packet(offset % 2, traffic_sa[offset % 8]));
      drain();
    end
    for (int i = 0; i < 40; i++) queue_packet(mixed_packet());
    csr_traffic(2);
    drain();
    check_counters();
  endtask

  task automatic test_idle();
    for (int i = 0; i < 8; i++) queue_packet(random_packet(i % 2, traffic_sa[i]));
    drain();
    wait_core(100);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    for (int i = 0; i < 2000; i++) begin
      @(`CORE_RISE);
      if (egr_tvalid !== 1'b0) fail("egress beat with no traffic");
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    check_counters();
  endtask

  bit shift_clocks_on = 0, capture_clocks_on = 0;

  initial begin
    wait (capture_clocks_on);
    forever begin
      #5;
      clk_test0 = ~clk_test0;
      clk_test1 = clk_test0;
      clk_test2 = clk_test0;
      clk_test3 = clk_test0;
    end
  end

  // Scan shift on skewed test clocks, where only X on scan_out is judged, then a capture-mode
  // phase with the test clocks in phase running the functional logic
  task automatic test_shift();
    int flush = 1300;
    bit [127:0] entry;
    core_clock_on = 0;
    csr_clock_on = 0;
    core_ready = 0;
    csr_ready = 0;
    #5;
    scan_mode = 1;
    scan_en = 1;
    shift_clocks_on = 1;
    fork
      while (shift_clocks_on) begin #5 clk_test0 = ~clk_test0; end
      begin #2.5; while (shift_clocks_on) begin #5 clk_test1 = ~clk_test1; end end
      begin #5.0; while (shift_clocks_on) begin #5 clk_test2 = ~clk_test2; end end
      begin #7.5; while (shift_clocks_on) begin #5 clk_test3 = ~clk_test3; end end
    join_none
    $display("FIGURE shift_start_ns %0d", int'($realtime));
    for (int i = 0; i < 1400; i++) begin
      @(posedge clk_test0);
      @(negedge clk_test0);
      if (i >= flush && $isunknown(scan_out)) fail($sformatf("scan_out %b after %0d shift cycles", scan_out, i));
      scan_in <= $urandom();
    end
    $display("FIGURE shift_end_ns %0d", int'($realtime));

    // capture mode
    shift_clocks_on = 0;
    #20;
    {clk_test0, clk_test1, clk_test2, clk_test3} = '0;
    scan_en = 0;
    period_ns = 10.0;
    #5;
    capture_clocks_on = 1;
    repeat (2) @(negedge clk_test0);
    #2.5;
    assert_core_reset();
    assert_csr_reset();
    repeat (16) @(negedge clk_test0);
    #2.5;
    rst_core_n = 1;
    rst_csr_n = 1;
    core_ready = 1;
    csr_ready = 1;
    wait_core(4);

    csr_expect(ID, 32'h4146_5501);
    csr_expect(CONTROL, 0);
    csr_write(CONTROL, 1);
    csr_expect(CONTROL, 1);
    csr_write(CONTROL, 0);
    csr_expect(CONTROL, 0);
    sa_write(traffic_sa[1], make_entry(2, {$urandom(), $urandom()}));
    sa_write(traffic_sa[6], make_entry(3, {$urandom(), $urandom()}));
    queue_packet(random_packet(0, traffic_sa[1]));
    queue_packet(random_packet(1, traffic_sa[6]));
    drain();
    sa_read(traffic_sa[1], entry);
    if (entry !== model.table_entries[traffic_sa[1]])
      fail($sformatf("SA %0d reads %h in capture mode, expected %h", traffic_sa[1], entry,
                     model.table_entries[traffic_sa[1]]));
    if (tx_left + rx_left != 2) fail($sformatf("%0d packets left in capture mode, expected 2", tx_left + rx_left));
    check_counters();
  endtask

  // Main sequence

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    foreach (lost_tx[i]) lost_tx[i] = 0;

    limit_ns = 2_000_000;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    power_up();
    if (test_name != "shift") setup_sas();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "formats": test_formats();
      "errors": test_errors();
      "sa_collision": test_sa_collision();
      "csr_latency": test_csr_latency();
      "mbist": test_mbist();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "reset_both": test_reset_both();
      "idle": test_idle();
      "shift": test_shift();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
