// Smallest packets at 400G line rate against a steady stream of SA commands
`timescale 1ns/1ps

module sa_rate_tb;
  import afu_model_pkg::*;
  import afu_tb_pkg::*;

  localparam string RUN_NAME = "sa rate run";

  // A smallest packet with its preamble and gap is 84 bytes, 1,680 ps of a 400G line
  localparam int LINE_SLOT_PS = 1680;

  // A start waits up to one cycle for its phase-0 cycle, so a packet that starts later than that
  // after it was due found ing_tready low in a cycle that could have taken it.
  localparam int START_ALLOWANCE = 1;
  localparam int DRAIN_CYCLES = 4000;

  // Run options

  string kind = "none";
  int    interval = 0;
  int    burst_cycles = 100000;
  int    seed = 1;
  bit    transmit_only = 0;
  real   period_ns = 0.8;
  real   csr_period_ns = 1.882;

  `include "afu_harness.svh"

  longint csr_cycle = 0;
  always @(posedge clk_csr) csr_cycle <= csr_cycle + 1;

  // SA table as written

  int         traffic_sa[8] = '{0, 1, 2, 3, 256, 257, 258, 259};
  int         spare_sa[8] = '{16, 17, 18, 19, 272, 273, 274, 275};
  bit [127:0] entries[512];
  bit [63:0]  next_seq[512];
  bit [63:0]  rekey_seq[512][$];
  bit [63:0]  last_poll[512];

  // SA commands
  // A whole-entry write stages all four words and a KEEP_SEQ write only the two below the number.
  // A bare write stages nothing and writes what SA_DATA holds, the last entry staged or read.

  bit [127:0] staged;

  task automatic sa_write(int sa, bit [127:0] entry, int words = 4, bit keep_seq = 0);
    sa_stage(entry, words);
    for (int w = 0; w < words; w++) staged[32*w +: 32] = entry[32*w +: 32];

    // A packet may leave with the new number before the write response
    if (!keep_seq) rekey_seq[sa].push_back(staged[127:64]);
    sa_command(sa, 1, keep_seq);
    if (keep_seq) begin
      entries[sa][63:0] = staged[63:0];
    end else begin
      entries[sa] = staged;
      last_poll[sa] = 0;
    end
  endtask

  task automatic sa_read(int sa, int words = 4);
    bit [127:0] entry;
    sa_command(sa);
    staged = entries[sa];
    for (int w = 0; w < words; w++) csr_read(SA_DATA + 4 * w, entry[32*w +: 32]);
    if (words == 4 && entry !== entries[sa]) fail($sformatf("SA %0d reads %h, written %h", sa, entry, entries[sa]));
  endtask

  // The number only, which must never go back while the entry is not written whole. The number
  // left in SA_DATA is live and not known here, so no bare write follows a poll.
  task automatic sa_poll(int sa);
    bit [63:0] seq;
    sa_command(sa);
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

  function automatic longint due(longint k);
    return first_edge + (k * LINE_SLOT_PS + period_ps - 1) / period_ps;
  endfunction

  function automatic afu_input smallest_packet(bit dir, int sa);
    return make_packet(dir, sa, entries[sa][2:0], 0, 0, 5, 0);
  endfunction

  task automatic send(afu_input packet, longint k);
    longint late;
    for (int b = 0; b < packet.beats_sent(); b++) begin
      offer_beat(packet, b);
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

    release_resets();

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

    check_counters(tx_left, rx_left, 0);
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
