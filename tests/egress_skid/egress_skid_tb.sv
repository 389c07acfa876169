// afu_egress alone: every beat leaves once and in order, at one a cycle while egr_tready is high
`timescale 1ns/1ps

module egress_skid_tb;

  localparam realtime PERIOD = 1.0;
  localparam int PATTERN_BITS = 12;
  localparam int RESET_CYCLES = 4;
  localparam int READY_PERCENTS[3] = '{10, 50, 90};

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic [127:0] mask;
    logic         last;
    logic [8:0]   sa;
    logic         dir;
    logic [2:0]   format;
    logic [63:0]  seq;
    logic [127:0] tag;
    logic         error;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adv;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [511:0] in_data = '0;
  logic [63:0]  in_keep = '0;
  logic [127:0] in_mask = '0;
  logic [8:0]   in_sa = '0;
  logic         in_dir = 1'b0;
  logic [2:0]   in_format = '0;
  logic [63:0]  in_seq = '0;
  logic [127:0] in_tag = '0;
  logic         in_error = 1'b0;

  logic [511:0] egr_tdata;
  logic [63:0]  egr_tkeep;
  logic         egr_tlast;
  logic         egr_tvalid;
  logic         egr_tready = 1'b0;
  logic [127:0] egr_tuser_mask;
  logic [8:0]   egr_tuser_sa;
  logic         egr_tuser_dir;
  logic [63:0]  egr_tuser_seq;
  logic [2:0]   egr_tuser_format;
  logic [127:0] egr_tuser_tag;
  logic         egr_tuser_error;
  logic         pkt_done;
  logic         pkt_dir;
  logic         pkt_error;
  logic         busy;

  always #(PERIOD / 2) clk = ~clk;

  afu_egress #(.CTRL_GROUP(2)) dut (
    .clk        ({4{clk}}),
    .scan_en    (1'b0),
    .*
  );

  // Source
  // It stands for the last pipeline stage, which moves on every edge with adv high and holds its
  // beat otherwise. A gap is a slot without a beat. The packet fields are driven on the first beat
  // only, and every other beat carries random ones that the egress must not take.
  int    gap_percent = 0;
  int    packet_left = 0;
  beat_t packet;
  beat_t offer;

  task automatic next_slot();
    in_valid = $urandom_range(99) >= gap_percent;
    if (!in_valid) return;

    in_first = packet_left == 0;
    if (in_first) begin
      packet_left = $urandom_range(5, 1);
      packet.sa = 9'($urandom);
      packet.dir = 1'($urandom);
      packet.format = 3'($urandom);
      packet.seq = {$urandom, $urandom};
    end
    packet_left--;
    in_last = packet_left == 0;

    for (int w = 0; w < 16; w++) in_data[32*w +: 32] = $urandom;
    in_keep = {$urandom, $urandom};
    in_mask = {$urandom, $urandom, $urandom, $urandom};
    in_tag = {$urandom, $urandom, $urandom, $urandom};
    in_error = 1'($urandom);
    in_sa = in_first ? packet.sa : 9'($urandom);
    in_dir = in_first ? packet.dir : 1'($urandom);
    in_format = in_first ? packet.format : 3'($urandom);
    in_seq = in_first ? packet.seq : {$urandom, $urandom};

    offer.data = in_data;
    offer.keep = in_keep;
    offer.mask = in_mask;
    offer.last = in_last;
    offer.sa = packet.sa;
    offer.dir = packet.dir;
    offer.format = packet.format;
    offer.seq = packet.seq;
    offer.tag = in_last ? in_tag : '0;
    offer.error = in_last & in_error;
  endtask

  // Scoreboard
  // Inputs change at the falling edge. The registered outputs read there are the ones that the
  // next rising edge works on together with the new inputs.
  beat_t  expected[$];
  int     failures = 0;
  int     pushed = 0;
  int     accepted = 0;
  int     ready_cycles = 0;
  int     idle_ready_cycles = 0;
  bit     rate_check = 0;
  bit     started = 0;
  bit     advanced = 0;
  bit     held = 0;
  beat_t  held_beat;
  string  phase_name = "reset";

  function automatic beat_t output_beat();
    beat_t beat;
    beat.data = egr_tdata;
    beat.keep = egr_tkeep;
    beat.mask = egr_tuser_mask;
    beat.last = egr_tlast;
    beat.sa = egr_tuser_sa;
    beat.dir = egr_tuser_dir;
    beat.format = egr_tuser_format;
    beat.seq = egr_tuser_seq;
    beat.tag = egr_tuser_tag;
    beat.error = egr_tuser_error;
    return beat;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) $error("egress skid: FAIL in %s at %0t: %s", phase_name, $time, message);
  endfunction

  task automatic cycle(bit ready);
    @(negedge clk);
    if (!rst_n) return;

    if (held && (egr_tvalid !== 1'b1 || output_beat() !== held_beat))
      fail("the beat changed or vanished before it was accepted");

    if (advanced) next_slot();
    egr_tready = ready;

    if (ready) ready_cycles++;
    if (rate_check && started && ready && egr_tvalid !== 1'b1) begin
      idle_ready_cycles++;
      fail("egr_tready is high and no beat is offered while the source has beats");
    end

    if (egr_tvalid === 1'b1 && ready) begin
      accepted++;
      if (expected.size() == 0) fail("a beat left that was never pushed");
      else if (output_beat() !== expected.pop_front())
        fail($sformatf("beat %0d is not the one pushed in its place", accepted));
    end

    if (adv === 1'b1 && in_valid) begin
      expected.push_back(offer);
      pushed++;
      started = 1;
    end

    held = egr_tvalid === 1'b1 && !ready;
    held_beat = output_beat();
    advanced = adv === 1'b1;
  endtask

  task automatic run_phase(string name, int gaps, bit check_rate);
    phase_name = name;
    gap_percent = gaps;
    rate_check = check_rate;
    started = 0;
  endtask

  // egr_tready patterns
  // Each pattern runs with a source that always has a beat, where every cycle with egr_tready high
  // must pass one, and again with gaps in the source.
  task automatic patterns(int gaps, bit check_rate);
    string mode = gaps == 0 ? "full source" : "source with gaps";

    run_phase({"always ready, ", mode}, gaps, check_rate);
    repeat (300) cycle(1'b1);

    run_phase({"ready every second cycle from high, ", mode}, gaps, check_rate);
    for (int i = 0; i < 400; i++) cycle(i % 2 == 0);

    run_phase({"ready every second cycle from low, ", mode}, gaps, check_rate);
    for (int i = 0; i < 400; i++) cycle(i % 2 == 1);

    run_phase({"long stalls, ", mode}, gaps, check_rate);
    repeat (200) cycle(1'b0);
    cycle(1'b1);
    repeat (3) cycle(1'b0);
    repeat (2) cycle(1'b1);
    repeat (100) cycle(1'b0);
    repeat (100) cycle(1'b1);
    repeat (50) cycle(1'b0);

    run_phase({"every 12-cycle pattern, ", mode}, gaps, check_rate);
    for (int pattern = 0; pattern < 2 ** PATTERN_BITS; pattern++)
      for (int i = 0; i < PATTERN_BITS; i++) cycle(pattern[i]);

    foreach (READY_PERCENTS[i]) begin
      run_phase($sformatf("random ready %0d%%, %s", READY_PERCENTS[i], mode), gaps, check_rate);
      repeat (3000) cycle($urandom_range(99) < READY_PERCENTS[i]);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    patterns(0, 1'b1);
    patterns(30, 1'b0);
    patterns(80, 1'b0);

    run_phase("drain", 100, 1'b0);
    repeat (20) cycle(1'b1);

    if (expected.size() != 0) fail($sformatf("%0d pushed beats never left", expected.size()));
    if (egr_tvalid !== 1'b0) fail("a beat is left after the drain");

    $display("egress skid: %0d beats pushed, %0d accepted, %0d cycles with egr_tready high, %0d of them idle with a full source",
             pushed, accepted, ready_cycles, idle_ready_cycles);
    if (failures == 0) $display("egress skid: PASS");
    else $display("egress skid: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
