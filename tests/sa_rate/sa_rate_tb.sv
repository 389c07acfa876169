// Smallest packets at 400G line rate against a steady stream of SA commands
`timescale 1ns/1ps

module sa_rate_tb;
  import afu_model_pkg::*;
  import afu_tb_pkg::*;

  localparam bit [15:0] SA_DATA = 16'h020, SA_COMMAND = 16'h030;
  localparam bit [15:0] TX_PACKETS = 16'h040, RX_PACKETS = 16'h044, ERROR_PACKETS = 16'h048;
  localparam bit [1:0] OKAY = 2'b00;

  // A smallest packet with its preamble and gap is 84 bytes, 1,680 ps of a 400G line
  localparam int LINE_SLOT_PS = 1680;

  // A start waits up to one cycle for its phase-0 cycle, so a packet that starts later than that
  // after it was due found ing_tready low in a cycle that could have taken it.
  localparam int START_ALLOWANCE = 1;
  localparam int DRAIN_CYCLES = 4000;
  localparam int CSR_TIMEOUT = 400;

  // Run options

  string kind = "none";
  int    interval = 0;
  int    burst_cycles = 100000;
  int    seed = 1;
  bit    transmit_only = 0;
  real   period_ns = 0.8;
  real   csr_period_ns = 1.882;

  // Clocks, resets and ports

  logic clk_core = 0, clk_csr = 0;
  logic clk_test0 = 0, clk_test1 = 0, clk_test2 = 0, clk_test3 = 0;
  logic rst_core_n = 0, rst_csr_n = 0;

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
  logic         egr_tready = 1;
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

  afu dut (.*);

  // Clock generators

  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_on);
    #0.3;
    forever begin
      #(csr_period_ns / 2) clk_csr = ~clk_csr;
    end
  end

  longint cycle = 0, csr_cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_csr) csr_cycle <= csr_cycle + 1;

  // Failures

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("sa rate run: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // SA table as written

  int         traffic_sa[8] = '{0, 1, 2, 3, 256, 257, 258, 259};
  int         spare_sa[8] = '{16, 17, 18, 19, 272, 273, 274, 275};
  bit [127:0] entries[512];
  bit [63:0]  next_seq[512];
  bit [63:0]  rekey_seq[512][$];
  bit [63:0]  last_poll[512];

  function automatic bit [127:0] make_entry(int format, bit [63:0] seq);
    bit [127:0] entry;
    entry[2:0] = format[2:0];
    entry[7:3] = $urandom_range(31);
    entry[15:8] = 8'd16;
    entry[63:16] = {$urandom(), 16'($urandom())};
    entry[127:64] = seq;
    return entry;
  endfunction

  // AXI4-Lite master
  // Every access starts at a falling clk_csr edge and ends at one.

  task automatic csr_write(bit [15:0] addr, bit [31:0] data);
    bit aw, w, b;
    int waited = 0;
    csr_awaddr <= addr;
    csr_awvalid <= 1;
    csr_wdata <= data;
    csr_wstrb <= 4'hF;
    csr_wvalid <= 1;
    csr_bready <= 1;
    do begin
      @(posedge clk_csr);
      aw = csr_awvalid && csr_awready === 1'b1;
      w = csr_wvalid && csr_wready === 1'b1;
      b = csr_bvalid === 1'b1;
      if (b && csr_bresp !== OKAY) fail($sformatf("write of %h to %h answered %b", data, addr, csr_bresp));
      @(negedge clk_csr);
      if (aw) csr_awvalid <= 0;
      if (w) csr_wvalid <= 0;
      if (++waited > CSR_TIMEOUT) begin
        fail($sformatf("no write response from %h", addr));
        break;
      end
    end while (!b);
    csr_bready <= 0;
  endtask

  task automatic csr_read(bit [15:0] addr, output bit [31:0] data);
    bit ar, r;
    int waited = 0;
    csr_araddr <= addr;
    csr_arvalid <= 1;
    csr_rready <= 1;
    do begin
      @(posedge clk_csr);
      ar = csr_arvalid && csr_arready === 1'b1;
      r = csr_rvalid === 1'b1;
      if (r && csr_rresp !== OKAY) fail($sformatf("read of %h answered %b", addr, csr_rresp));
      data = csr_rdata;
      @(negedge clk_csr);
      if (ar) csr_arvalid <= 0;
      if (++waited > CSR_TIMEOUT) begin
        fail($sformatf("no read response from %h", addr));
        break;
      end
    end while (!r);
    csr_rready <= 0;
  endtask

  // SA commands
  // A whole-entry write stages all four words and a KEEP_SEQ write only the two below the number.
  // A bare write stages nothing and writes what SA_DATA holds, the last entry staged or read.

  bit [127:0] staged;

  task automatic sa_write(int sa, bit [127:0] entry, int words = 4, bit keep_seq = 0);
    for (int w = 0; w < words; w++) begin
      csr_write(SA_DATA + 4 * w, entry[32*w +: 32]);
      staged[32*w +: 32] = entry[32*w +: 32];
    end

    // A packet may leave with the new number before the write response
    if (!keep_seq) rekey_seq[sa].push_back(staged[127:64]);
    csr_write(SA_COMMAND, {14'd0, keep_seq, 1'b1, 7'd0, 9'(sa)});
    if (keep_seq) begin
      entries[sa][63:0] = staged[63:0];
    end else begin
      entries[sa] = staged;
      last_poll[sa] = 0;
    end
  endtask

  task automatic sa_read(int sa, int words = 4);
    bit [127:0] entry;
    csr_write(SA_COMMAND, {23'd0, 9'(sa)});
    staged = entries[sa];
    for (int w = 0; w < words; w++) csr_read(SA_DATA + 4 * w, entry[32*w +: 32]);
    if (words == 4 && entry !== entries[sa]) fail($sformatf("SA %0d reads %h, written %h", sa, entry, entries[sa]));
  endtask

  // The number only, which must never go back while the entry is not written whole. The number
  // left in SA_DATA is live and not known here, so no bare write follows a poll.
  task automatic sa_poll(int sa);
    bit [63:0] seq;
    csr_write(SA_COMMAND, {23'd0, 9'(sa)});
    staged = entries[sa];
    csr_read(SA_DATA + 8, seq[31:0]);
    csr_read(SA_DATA + 12, seq[63:32]);
    if (seq < last_poll[sa]) fail($sformatf("SA %0d polled %h after %h", sa, seq, last_poll[sa]));
    last_poll[sa] = seq;
  endtask

  longint rekeys = 0;

  function automatic bit [63:0] rekey_number();
    rekeys++;
    return 64'h4000_0000 + rekeys * 64'h1_0000;
  endfunction

  task automatic command(int n);
    int sa;
    case (kind)
      "read": sa_read(spare_sa[n % 8]);
      "write": begin
        sa = spare_sa[n % 8];
        sa_write(sa, make_entry($urandom_range(1, 4), {$urandom(), $urandom()}));
      end
      "keep_seq": begin
        sa = traffic_sa[n % 8];
        sa_write(sa, make_entry(entries[sa][2:0], '0), 2, 1);
      end
      "poll": sa_poll(traffic_sa[n % 8]);
      "rekey": begin
        sa = traffic_sa[(n / 2) % 8];
        if (n % 2 == 0) sa_write(sa, make_entry(entries[sa][2:0], rekey_number()));
        else sa_poll(traffic_sa[(n / 2 + 3) % 8]);
      end
      "read_bare": sa_read(spare_sa[n % 8], 0);
      "write_bare": sa_write(spare_sa[n % 8], staged, 0);
      "read_write_bare": begin
        if (n % 2 == 0) sa_write(spare_sa[(n / 2) % 8], staged, 0);
        else sa_read(spare_sa[(n / 2 + 4) % 8], 0);
      end
      default: fail({"unknown kind ", kind});
    endcase
  endtask

  // Traffic
  // Packet k is due at the first rising edge at or after k line slots from the start. Each packet
  // is offered when it is due, or as soon as the one before it is in, if that is later.

  bit      traffic_on = 0, burst_on = 0, traffic_done = 0;
  longint  first_edge;
  realtime burst_end;
  int      period_ps;
  longint  due_count;

  typedef struct {
    bit [8:0] sa;
    bit       dir;
    bit [2:0] format;
  } packet_t;

  packet_t in_block[$];
  longint  accepted = 0, left = 0, tx_left = 0, rx_left = 0;
  longint  worst_late = 0, worst_late_packet = -1, last_late = 0;
  int      most_inside = 0;

  bit ing_handshake = 0;
  always @(posedge clk_core) ing_handshake <= ing_tvalid && ing_tready === 1'b1;

  function automatic longint due(longint k);
    return first_edge + (k * LINE_SLOT_PS + period_ps - 1) / period_ps;
  endfunction

  function automatic afu_input smallest_packet(bit dir, int sa);
    afu_input packet = new();
    shape_t shape = random_shape(dir, 9'(sa), entries[sa][2:0]);
    bytes_t bytes;
    shape.vlans = 0;
    shape.ipv6 = 0;
    shape.ihl = 5;
    shape.len = min_len(shape);
    bytes = build(shape);
    packet.bytes = new[ceil_beats(shape.len) * BEAT];
    foreach (packet.bytes[i]) packet.bytes[i] = i < bytes.size() ? bytes[i] : rand_byte();
    packet.len = shape.len;
    packet.dir = dir;
    packet.sa = 9'(sa);
    packet.last_beat = ceil_beats(shape.len);
    return packet;
  endfunction

  task automatic send(afu_input packet, longint k);
    longint late;
    for (int b = 0; b < packet.beats_sent(); b++) begin
      for (int i = 0; i < BEAT; i++) ing_tdata[8*i +: 8] <= packet.bytes[BEAT * b + i];
      ing_tkeep <= '1;
      ing_tlast <= b + 1 == packet.last_beat;
      ing_tvalid <= 1;
      ing_tuser_dir <= packet.dir;
      ing_tuser_len <= 14'(packet.len);
      ing_tuser_sa <= packet.sa;
      do @(negedge clk_core); while (!ing_handshake);
      if (b == 0) begin
        late = cycle - due(k);
        if (late > worst_late) begin
          worst_late = late;
          worst_late_packet = k;
        end
        last_late = late;
        in_block.push_back('{packet.sa, packet.dir, entries[packet.sa][2:0]});
        accepted++;
        if (in_block.size() > most_inside) most_inside = in_block.size();
      end
    end
    ing_tvalid <= 0;
    ing_tlast <= 0;
  endtask

  initial begin : source
    wait (traffic_on);
    @(negedge clk_core);
    first_edge = cycle + 1;
    burst_end = $realtime + burst_cycles * period_ns;
    due_count = (longint'(burst_cycles) * period_ps + LINE_SLOT_PS - 1) / LINE_SLOT_PS;
    burst_on = 1;
    for (longint k = 0; k < due_count; k++) begin
      automatic afu_input packet = smallest_packet(transmit_only ? 1'b0 : 1'(k % 2), traffic_sa[(k / 2) % 8]);
      while (cycle + 1 < due(k)) @(negedge clk_core);
      send(packet, k);
    end
    traffic_done = 1;
  end

  // Egress
  // Every packet must leave in the order it came in, processed on its own SA, and each transmit
  // packet must take the number after the last one of its SA or a number written since.

  bit      egress_busy = 0;
  packet_t current;

  always @(posedge clk_core) begin
    if (rst_core_n && egr_tvalid === 1'b1 && egr_tready) begin
      if (!egress_busy) begin
        if (in_block.size() == 0) begin
          fail("a packet left that was never accepted");
        end else begin
          current = in_block.pop_front();
          egress_busy = 1;
          if ({egr_tuser_sa, egr_tuser_dir, egr_tuser_format} !== {current.sa, current.dir, current.format})
            fail($sformatf("packet %0d left as sa %0d dir %0d format %0d, accepted as sa %0d dir %0d format %0d",
                           left, egr_tuser_sa, egr_tuser_dir, egr_tuser_format, current.sa, current.dir,
                           current.format));
          else if (!current.dir) check_seq(current.sa, egr_tuser_seq);
        end
      end
      if (egr_tlast === 1'b1 && egress_busy) begin
        if (egr_tuser_error !== 1'b0) fail($sformatf("packet %0d left with egr_tuser_error set", left));
        egress_busy = 0;
        left++;
        if (current.dir) rx_left++;
        else tx_left++;
      end
    end
  end

  function automatic void check_seq(int sa, bit [63:0] seq);
    if (seq !== next_seq[sa]) begin
      while (rekey_seq[sa].size() > 0 && rekey_seq[sa][0] !== seq) void'(rekey_seq[sa].pop_front());
      if (rekey_seq[sa].size() == 0) fail($sformatf("transmit packet on SA %0d took %h, expected %h", sa, seq,
                                                    next_seq[sa]));
      else void'(rekey_seq[sa].pop_front());
    end
    next_seq[sa] = seq + 1;
  endfunction

  // Command source
  // Command n is due at clk_csr cycle n x interval from the start, or at once with interval 0,
  // and none starts after the burst has ended.

  bit      commands_done = 0;
  longint  commands = 0, worst_command_late = 0;
  realtime commands_start, commands_end;

  initial begin : commands_source
    longint first_command, due_command, late;
    wait (burst_on);
    @(negedge clk_csr);
    first_command = csr_cycle;
    commands_start = $realtime;
    if (kind != "none") begin
      forever begin
        due_command = first_command + commands * interval;
        while (csr_cycle < due_command) @(negedge clk_csr);
        if ($realtime >= burst_end) break;
        late = csr_cycle - due_command;
        if (interval > 0 && late > worst_command_late) worst_command_late = late;
        command(commands);
        commands++;
      end
    end
    commands_end = $realtime;
    commands_done = 1;
  end

  // Main sequence

  initial begin
    bit [31:0] count;
    real burst_us, asked, made;
    string verdict;

    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("cycles=%d", burst_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    transmit_only = $test$plusargs("transmit");
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clocks_on = 1;

    fork
      begin
        #((burst_cycles + DRAIN_CYCLES + 20000) * period_ns + 100000.0);
        fail("watchdog: the run did not end");
        $display("sa rate run: FAIL, %0d errors", errors);
        $error("sa rate run failed");
        $finish;
      end
    join_none

    repeat (20) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1;
    rst_csr_n = 1;
    repeat (20) @(posedge clk_csr);
    @(negedge clk_csr);

    // SAs 0 to 3 and 256 to 259 carry traffic, formats 1 to 4 twice over. Spare SAs take the
    // commands that need no traffic on their entry.
    foreach (traffic_sa[i]) begin
      sa_write(traffic_sa[i], make_entry(i % 4 + 1, 64'(i + 1) << 24));
      next_seq[traffic_sa[i]] = entries[traffic_sa[i]][127:64];
      void'(rekey_seq[traffic_sa[i]].pop_front());
    end
    foreach (spare_sa[i]) sa_write(spare_sa[i], make_entry(i % 4 + 1, {$urandom(), $urandom()}));
    @(negedge clk_core);
    traffic_on = 1;

    wait (traffic_done && commands_done);
    repeat (DRAIN_CYCLES) begin
      if (in_block.size() == 0 && !egress_busy) break;
      @(posedge clk_core);
    end
    if (in_block.size() != 0 || egress_busy) fail($sformatf("%0d packets still inside after the drain", in_block.size()));

    @(negedge clk_csr);
    csr_read(TX_PACKETS, count);
    if (count != 32'(tx_left)) fail($sformatf("TX_PACKETS reads %0d, %0d transmit packets left", count, tx_left));
    csr_read(RX_PACKETS, count);
    if (count != 32'(rx_left)) fail($sformatf("RX_PACKETS reads %0d, %0d receive packets left", count, rx_left));
    csr_read(ERROR_PACKETS, count);
    if (count != 0) fail($sformatf("ERROR_PACKETS reads %0d", count));
    if (accepted != due_count) fail($sformatf("%0d packets accepted of %0d due", accepted, due_count));

    burst_us = burst_cycles * period_ns / 1000.0;
    asked = interval > 0 ? 1000.0 / (interval * csr_period_ns) : 0.0;
    made = commands > 0 ? commands / ((commands_end - commands_start) / 1000.0) : 0.0;
    $display("sa rate run: kind %s, interval %0d clk_csr cycles, %0.2f per us asked, %0.2f per us made (%0d commands)",
             kind, interval, asked, made, commands);
    $display("sa rate run: %0d packets due in %0.1f us, %0d accepted, %0d left (%0d transmit, %0d receive)",
             due_count, burst_us, accepted, left, tx_left, rx_left);
    $display("sa rate run: worst backlog %0d cycles (%0.1f packets) at packet %0d, last start %0d cycles late, most packets inside %0d",
             worst_late, worst_late * period_ps / real'(LINE_SLOT_PS), worst_late_packet, last_late, most_inside);
    $display("sa rate run: worst command start %0d clk_csr cycles late", worst_command_late);

    if (errors > 0) begin
      $display("sa rate run: FAIL, %0d errors", errors);
      $error("sa rate run failed");
    end else begin
      // A burst held back stands whatever rate the commands made. Commands that fell a whole
      // interval behind did not come at the rate asked.
      if (worst_late > START_ALLOWANCE) verdict = "held back";
      else if (interval > 0 && worst_command_late >= interval) verdict = "not reached";
      else verdict = "holds";
      $display("sa rate run: verdict %s", verdict);
    end
    $finish;
  end

endmodule
