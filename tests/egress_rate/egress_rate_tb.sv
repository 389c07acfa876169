// Egress cycles per packet, 200G line rate and egr_tready stalls, every packet checked against the
// reference model. One case a run (+case=grow, shapes, stall, line70, line72 or line68).
`timescale 1ns/1ps

module egress_rate_tb;
  import afu_model_pkg::*;
  import afu_tb_pkg::*;

  localparam string RUN_NAME = "egress rate run";

  // A start waits up to one cycle for its phase-0 cycle
  localparam int START_ALLOWANCE = 1;
  localparam int DRAIN_CYCLES = 4000;
  // Back-to-back streams: packets a stream, and the first intervals left out while the egress fills
  localparam int STREAM_PACKETS = 48;
  localparam int WARM_INTERVALS = 6;
  // Stalls count only while at least this many packets wait for their first beat
  localparam int WAITING = 8;

  // Run options

  string test_case = "grow";
  int    frames = 4000;
  int    seed = 1;
  real   period_ns = 0.941;
  real   csr_period_ns = 1.882;

  `include "afu_harness.svh"

  // SA table, mirrored in the model

  afu_model model = new();

  // A whole-entry write without KEEP_SEQ
  task automatic sa_write(int sa, bit [127:0] entry);
    sa_stage(entry);
    sa_command(sa, 1);
    model.table_entries[sa] = entry;
  endtask

  // Packets

  class item_t;
    afu_input in;
    int       stream;
    int       beats_in;
    longint   accept_cycle;
    longint   first_cycle;
    longint   due_cycle;
  endclass

  item_t  in_block[$];
  item_t  left_items[$];
  longint accepted = 0;

  // Sends one packet from a falling edge; ing_tvalid stays high if another send follows at once
  task automatic send(item_t it);
    afu_input packet = it.in;
    for (int b = 0; b < packet.beats_sent(); b++) begin
      offer_beat(packet, b);
      if (b == 0) begin
        it.accept_cycle = cycle;
        it.beats_in = packet.beats_sent();
        in_block.push_back(it);
        accepted++;
      end
    end
    ing_tvalid <= 0;
    ing_tlast <= 0;
  endtask

  function automatic item_t new_item(afu_input in, int stream);
    item_t it = new();
    it.in = in;
    it.stream = stream;
    return it;
  endfunction

  // Egress: every beat against the model

  bit        egress_busy = 0;
  item_t     current;
  afu_output expected;
  int        beat_index;
  longint    tx_left = 0, rx_left = 0, err_left = 0, beats_out = 0;

  function automatic void check_beat(item_t it, afu_output exp, int k);
    beat_t e = exp.beats[k];
    string where = $sformatf("packet %0d (%s sa %0d len %0d) beat %0d of %0d", left_items.size(),
                             it.in.dir ? "rx" : "tx", it.in.sa, it.in.len, k + 1, exp.beats.size());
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
      fail($sformatf("%s: %0d data bytes differ, first at byte %0d: %h, expected %h", where, bad_bytes,
                     first_bad, egr_tdata[8*first_bad +: 8], e.data[8*first_bad +: 8]));
    if (egr_tuser_mask !== e.mask) fail($sformatf("%s: mask %h, expected %h", where, egr_tuser_mask, e.mask));
    if (egr_tuser_sa !== e.sa) fail($sformatf("%s: sa %0d, expected %0d", where, egr_tuser_sa, e.sa));
    if (egr_tuser_dir !== e.dir) fail($sformatf("%s: dir %b, expected %b", where, egr_tuser_dir, e.dir));
    if (egr_tuser_seq !== e.seq) fail($sformatf("%s: seq %h, expected %h", where, egr_tuser_seq, e.seq));
    if (egr_tuser_format !== e.format)
      fail($sformatf("%s: format %0d, expected %0d", where, egr_tuser_format, e.format));
    if (egr_tuser_tag !== e.tag) fail($sformatf("%s: tag %h, expected %h", where, egr_tuser_tag, e.tag));
    if (egr_tuser_error !== e.error) fail($sformatf("%s: error %b, expected %b", where, egr_tuser_error, e.error));
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if ($isunknown(egr_tvalid)) fail("egr_tvalid is X");
      if ($isunknown(ing_tready)) fail("ing_tready is X");
      if (egr_tvalid === 1'b1 && egr_tready) begin
        beats_out++;
        if (!egress_busy) begin
          if (in_block.size() == 0) begin
            fail("a packet left that was never accepted");
          end else begin
            current = in_block.pop_front();
            current.first_cycle = cycle;
            expected = model.run(current.in);
            beat_index = 0;
            egress_busy = 1;
          end
        end
        if (egress_busy) begin
          if (beat_index < expected.beats.size()) check_beat(current, expected, beat_index);
          else fail($sformatf("packet %0d: beat %0d past the expected %0d", left_items.size(), beat_index + 1,
                              expected.beats.size()));
          beat_index++;
          if (egr_tlast === 1'b1) begin
            if (beat_index < expected.beats.size())
              fail($sformatf("packet %0d ended after %0d beats, expected %0d", left_items.size(), beat_index,
                             expected.beats.size()));
            if (current.in.dir) rx_left++;
            else tx_left++;
            if (expected.beats[expected.beats.size() - 1].error) err_left++;
            left_items.push_back(current);
            egress_busy = 0;
          end
        end
      end
    end
  end

  task automatic drain();
    repeat (DRAIN_CYCLES) begin
      if (in_block.size() == 0 && !egress_busy) break;
      @(negedge clk_core);
    end
    if (in_block.size() != 0 || egress_busy) fail($sformatf("%0d packets still inside after the drain", in_block.size()));
    repeat (8) @(negedge clk_core);
  endtask

  // Cases 1 and 2: back-to-back streams
  // Egress cycles of a packet: from its first egress beat to the next packet's first egress beat.

  typedef struct {
    string name;
    bit    dir;
    int    len;
    int    beats_in;
    int    beats_out;
  } stream_t;

  stream_t streams[$];
  bit      over_bound = 0;

  task automatic run_stream(int index, stream_t s, int sa, int format);
    for (int k = 0; k < STREAM_PACKETS; k++)
      send(new_item(make_packet(s.dir, sa, format, 0, 0, 5, s.len), index));
    drain();
  endtask

  // A stream of random directions and lengths of 1 to 8 input beats, bounded in total
  task automatic run_mixed(int index, int sa, int format);
    for (int k = 0; k < STREAM_PACKETS * 2; k++) begin
      bit dir = $urandom_range(1);
      int len = dir ? $urandom_range(512, 70) : $urandom_range(512, 64);
      send(new_item(make_packet(dir, sa, format, 0, 0, 5, len), index));
    end
    drain();
  endtask

  function automatic void stream_figures(int index, stream_t s, bit mixed);
    item_t  packets[$];
    longint total = 0, bound_total = 0, worst = 0, worst_over = -1000;
    int     intervals = 0, outs;
    string  verdict;
    foreach (left_items[i]) if (left_items[i].stream == index) packets.push_back(left_items[i]);
    for (int i = WARM_INTERVALS; i + 1 < packets.size(); i++) begin
      longint gap = packets[i + 1].first_cycle - packets[i].first_cycle;
      total += gap;
      bound_total += packets[i].beats_in + 1;
      if (gap > worst) worst = gap;
      if (gap - (packets[i].beats_in + 1) > worst_over) worst_over = gap - (packets[i].beats_in + 1);
      intervals++;
    end
    if (intervals < 10) begin
      fail($sformatf("stream %s: %0d intervals measured", s.name, intervals));
      return;
    end
    if (mixed) begin
      verdict = total <= bound_total ? "ok" : "over";
      if (total > bound_total) over_bound = 1;
      $display("egress rate: %s: %s: %0d intervals, %0d cycles against a bound of %0d (sum of n + 1), mean %0.3f cycles per input beat, worst packet %0d over its n + 1: %s",
               test_case, s.name, intervals, total, bound_total, real'(total) / (bound_total - intervals), worst_over,
               verdict);
    end else begin
      outs = expected_beats(packets[0]);
      verdict = worst <= s.beats_in + 1 ? "ok" : "over";
      if (worst > s.beats_in + 1) over_bound = 1;
      $display("egress rate: %s: %s: n = %0d, %0d beats out, %0d intervals, mean %0.2f, worst %0d cycles per packet, bound %0d: %s",
               test_case, s.name, s.beats_in, outs, intervals, real'(total) / intervals, worst, s.beats_in + 1,
               verdict);
    end
  endfunction

  function automatic int expected_beats(item_t it);
    afu_output o = predict(it.in, model.table_entries[it.in.sa]);
    return o.beats.size();
  endfunction

  task automatic run_streams();
    stream_t s;
    sa_write(1, make_entry(1, 64'd0));
    @(negedge clk_core);
    if (test_case == "grow") begin
      streams.push_back('{"tx 108", 0, 108, 2, 3});
      streams.push_back('{"tx 236", 0, 236, 4, 5});
      streams.push_back('{"tx 364", 0, 364, 6, 7});
    end else begin
      // Smallest transmit packet, transmit packets that do not grow, and receive packets
      streams.push_back('{"tx 64", 0, 64, 1, 2});
      streams.push_back('{"tx 90", 0, 90, 2, 2});
      streams.push_back('{"tx 150", 0, 150, 3, 3});
      streams.push_back('{"tx 217", 0, 217, 4, 4});
      streams.push_back('{"tx 280", 0, 280, 5, 5});
      streams.push_back('{"tx 470", 0, 470, 8, 8});
      streams.push_back('{"rx 70", 1, 70, 2, 1});
      streams.push_back('{"rx 150", 1, 150, 3, 3});
      streams.push_back('{"rx 256", 1, 256, 4, 4});
      streams.push_back('{"rx 384", 1, 384, 6, 6});
      streams.push_back('{"rx 512", 1, 512, 8, 8});
    end
    foreach (streams[i]) run_stream(i, streams[i], 1, 1);
    if (test_case == "shapes") run_mixed(streams.size(), 1, 1);
    foreach (streams[i]) stream_figures(i, streams[i], 0);
    if (test_case == "shapes") begin
      s = '{"mixed tx and rx of 1 to 8 beats", 0, 0, 0, 0};
      stream_figures(streams.size(), s, 1);
    end
    $display("egress rate: %s: %s, egress cycles per packet %s n + 1", test_case, over_bound ? "FAIL" : "PASS",
             over_bound ? "over" : "within");
  endtask

  // Case 3: 200G line rate
  // Frame k is due at the first rising edge at or after k line slots from the start, and is offered
  // then, or as soon as the frame before it is in, if that is later.

  task automatic run_line();
    int     len, vlans, ihl, format = 4, slot_ps, period_ps;
    bit     ipv6;
    longint first_edge, late, worst_late = 0, held_back = 0, worst_frame = -1;
    int     outs;
    case (test_case)
      "line70": begin len = 70; vlans = 1; ipv6 = 1; ihl = 5; end
      "line72": begin len = 72; vlans = 1; ipv6 = 1; ihl = 5; end
      default: begin len = 68; vlans = 0; ipv6 = 0; ihl = 7; end
    endcase
    slot_ps = (len + 20) * 8 * 1000 / 200;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    sa_write(2, make_entry(format, 64'd0));
    @(negedge clk_core);
    first_edge = cycle + 1;
    for (longint k = 0; k < frames; k++) begin
      item_t it = new_item(make_packet(0, 2, format, vlans, ipv6, ihl, len), 0);
      it.due_cycle = first_edge + (k * slot_ps + period_ps - 1) / period_ps;
      while (cycle + 1 < it.due_cycle) @(negedge clk_core);
      send(it);
      late = it.accept_cycle - it.due_cycle;
      if (late > worst_late) begin
        worst_late = late;
        worst_frame = k;
      end
      if (late > START_ALLOWANCE) held_back++;
    end
    drain();
    outs = left_items.size() > 0 ? expected_beats(left_items[0]) : 0;
    $display("egress rate: %s: %0d frames of %0d bytes (%s%s, format %0d, %0d beats in, %0d out) every %0.2f ns (%0.3f cycles): %0d held back, worst lateness %0d cycles (frame %0d)",
             test_case, frames, len, ipv6 ? "IPv6" : $sformatf("IPv4 IHL %0d", ihl), vlans ? ", one VLAN" : "", format,
             ceil_beats(len), outs, slot_ps / 1000.0, real'(slot_ps) / period_ps, held_back, worst_late, worst_frame);
    $display("egress rate: %s: %s, %0d frames held back at 200G line rate", test_case, held_back == 0 ? "PASS" : "FAIL",
             held_back);
  endtask

  // Case 4: egr_tready stalls with smallest transmit packets waiting
  // A cycle is lost when egr_tready is high, packets wait, and egr_tvalid is low. Each stall is
  // charged with the cycles lost until the next stall begins.

  bit     stall_on = 0, periodic_on = 0, source_on = 0;
  int     stall_now = -1;
  int     stall_k[$];
  int     stall_lost[$];
  bit     stall_counted[$];
  longint ready_cycles = 0, ready_beats = 0, periodic_ready = 0, periodic_beats = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && (stall_on || periodic_on) && egr_tready) begin
      if (in_block.size() >= WAITING) begin
        if (stall_on) begin
          ready_cycles++;
          if (egr_tvalid === 1'b1) ready_beats++;
          else if (stall_now >= 0) stall_lost[stall_now]++;
        end else begin
          periodic_ready++;
          if (egr_tvalid === 1'b1) periodic_beats++;
        end
      end else if (stall_on && stall_now >= 0) begin
        stall_counted[stall_now] = 0;
      end
    end
  end

  task automatic run_stall();
    int order[$];
    int counted[5], lost_total[5], worst_cost[5];
    bit over = 0;
    string figures = "";
    sa_write(1, make_entry(1, 64'd0));
    @(negedge clk_core);

    // Smallest transmit packets back to back until the end, behind an egress held for 64 cycles
    source_on = 1;
    fork
      while (source_on) send(new_item(make_packet(0, 1, 1, 0, 0, 5, 64), 0));
    join_none
    egr_tready <= 0;
    repeat (64) @(negedge clk_core);
    egr_tready <= 1;
    repeat (16) @(negedge clk_core);

    // k = 1 to 4, eight times each in a shuffled order, 16 to 40 cycles apart
    for (int k = 1; k <= 4; k++) repeat (8) order.push_back(k);
    order.shuffle();
    stall_on = 1;
    foreach (order[i]) begin
      stall_k.push_back(order[i]);
      stall_lost.push_back(0);
      stall_counted.push_back(in_block.size() >= WAITING);
      stall_now = i;
      egr_tready <= 0;
      repeat (order[i]) @(negedge clk_core);
      egr_tready <= 1;
      repeat ($urandom_range(40, 16)) @(negedge clk_core);
    end
    stall_on = 0;

    // One cycle low in eight
    periodic_on = 1;
    repeat (375) begin
      egr_tready <= 0;
      @(negedge clk_core);
      egr_tready <= 1;
      repeat (7) @(negedge clk_core);
    end
    periodic_on = 0;
    source_on = 0;
    wait (!ing_tvalid);
    drain();

    foreach (stall_k[i]) begin
      int k = stall_k[i];
      if (!stall_counted[i]) continue;
      counted[k]++;
      lost_total[k] += stall_lost[i];
      if (k + stall_lost[i] > worst_cost[k]) worst_cost[k] = k + stall_lost[i];
      if (stall_lost[i] > 0) over = 1;
    end
    for (int k = 1; k <= 4; k++) begin
      if (counted[k] < 4) fail($sformatf("only %0d stalls of %0d cycles with packets waiting", counted[k], k));
      $display("egress rate: stall: k = %0d: %0d stalls, mean cost %0.2f, worst %0d cycles, %0.2f lost beyond k",
               k, counted[k], k + real'(lost_total[k]) / counted[k], worst_cost[k], real'(lost_total[k]) / counted[k]);
      figures = {figures, $sformatf("%s%0d: %0.2f", k > 1 ? ", " : "", k, k + real'(lost_total[k]) / counted[k])};
    end
    $display("egress rate: stall: after the stalls, %0d beats in %0d cycles with egr_tready high and packets waiting",
             ready_beats, ready_cycles);
    $display("egress rate: stall: one cycle low in eight, %0d beats in %0d cycles with egr_tready high and packets waiting (%0.3f a cycle)",
             periodic_beats, periodic_ready, periodic_ready > 0 ? real'(periodic_beats) / periodic_ready : 0.0);
    if (periodic_beats < periodic_ready) over = 1;
    $display("egress rate: stall: %s, mean cost of a stall of k cycles (%s)%s", over ? "FAIL" : "PASS", figures,
             over ? ", more than k" : "");
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clocks_on = 1;

    fork
      begin
        #(real'(frames) * 5.0 * period_ns * 2 + 200000.0);
        fail("watchdog: the run did not end");
        $display("egress rate run: checked %0d packets, %0d errors", left_items.size(), errors);
        $finish;
      end
    join_none

    release_resets();

    case (test_case)
      "grow", "shapes": run_streams();
      "line70", "line72", "line68": run_line();
      "stall": run_stall();
      default: fail({"unknown case ", test_case});
    endcase

    check_counters(tx_left, rx_left, err_left);
    if (left_items.size() != accepted) fail($sformatf("%0d packets left of %0d accepted", left_items.size(), accepted));
    $display("egress rate run: checked %0d packets, %0d errors", left_items.size(), errors);
    $finish;
  end

endmodule
