// Shift, capture and shift again on the afu netlist, with scan_en switched between test clock pulses
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = 4;
  localparam realtime PERIOD = 10.0;

  logic [3:0]   clk_test = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic [511:0] ing_tdata;
  logic [63:0]  ing_tkeep;
  logic         ing_tlast, ing_tvalid, ing_tuser_dir;
  logic [13:0]  ing_tuser_len;
  logic [8:0]   ing_tuser_sa;
  logic         egr_tready;
  logic [15:0]  csr_awaddr, csr_araddr;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready;

  afu dut (
    .clk_core     (1'b0),
    .clk_csr      (1'b0),
    .clk_test0    (clk_test[0]),
    .clk_test1    (clk_test[1]),
    .clk_test2    (clk_test[2]),
    .clk_test3    (clk_test[3]),
    .rst_core_n   (1'b1),
    .rst_csr_n    (1'b1),
    .ing_tdata    (ing_tdata),
    .ing_tkeep    (ing_tkeep),
    .ing_tlast    (ing_tlast),
    .ing_tvalid   (ing_tvalid),
    .ing_tuser_dir(ing_tuser_dir),
    .ing_tuser_len(ing_tuser_len),
    .ing_tuser_sa (ing_tuser_sa),
    .egr_tready   (egr_tready),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_rready   (csr_rready),
    .scan_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "chains.svh"
  `include "flops.svh"

  int seed = 1;
  // scan_en falls this many ps after the last shift cycle starts. The default lies in the cycle
  // after it, which has no test clock edge.
  int scan_en_fall = 15000;

  bit   history [16][$];
  logic unloaded [16][$];
  logic [LONGEST-1:0] loaded [16];
  logic [LONGEST-1:0] captured [16];
  int   failures = 0;

  // Shift cycle
  // Group g rises a quarter period after group g-1. On its falling edge each chain of the group
  // shows its next bit on scan_out and takes a new one on scan_in.
  task automatic shift_group(int group);
    #(group * PERIOD / 4) clk_test[group] = 1'b1;
    #(PERIOD / 2) clk_test[group] = 1'b0;
    for (int link = 0; link < CHAINS_PER_GROUP; link++) begin
      automatic int chain = group * CHAINS_PER_GROUP + link;
      automatic bit next = 1'($urandom());
      unloaded[chain].push_back(scan_out[chain]);
      history[chain].push_back(next);
      scan_in[chain] = next;
    end
  endtask

  task automatic shift_cycle();
    for (int group = 0; group < GROUPS; group++)
      fork
        automatic int pulsed = group;
        shift_group(pulsed);
      join_none
    #(PERIOD);
  endtask

  // Capture cycle, all four clocks together
  task automatic capture_cycle();
    clk_test = '1;
    #(PERIOD / 2) clk_test = '0;
    #(PERIOD / 2);
  endtask

  // Load check
  // After the load, flop k of a chain holds the bit driven k shifts before the last, through the
  // inversions up to its SI, and QN shows it inverted. A flop that missed the last edge holds the
  // value of the shift before, which is counted apart.
  task automatic check_load(int shifts);
    for (int group = 0; group < GROUPS; group++) begin
      int flops = 0, wrong = 0, held = 0;
      int gated [3] = '{0, 0, 0};
      int wrong_gated [3] = '{0, 0, 0};
      for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
        loaded[chain] = flop_qn[chain];
        for (int k = 0; k < CHAIN_LENGTH[chain]; k++) begin
          logic expected = history[chain][shifts - 1 - k] ^ FLOP_INVERTS[chain][k] ^ 1'b1;
          logic earlier = k + 2 > shifts ? 1'bx : history[chain][shifts - 2 - k] ^ FLOP_INVERTS[chain][k] ^ 1'b1;
          int gates = FLOP_STAGE_GATED[chain][k] ? 2 : FLOP_ROOT_GATED[chain][k] ? 1 : 0;
          flops++;
          gated[gates]++;
          if (loaded[chain][k] !== expected) begin
            wrong++;
            wrong_gated[gates]++;
            if (loaded[chain][k] === earlier) held++;
            if (wrong <= 3)
              $display("scan capture: load: chain %0d flop %0d: QN %b, expected %b", chain, k,
                       loaded[chain][k], expected);
          end
        end
      end
      $display("scan capture: load, group %0d: %0d of %0d flops off their shifted value (%0d of %0d ungated, %0d of %0d behind a root gate only, %0d of %0d behind a stage gate), %0d of them at the value of the shift before",
               group, wrong, flops, wrong_gated[0], gated[0], wrong_gated[1], gated[1], wrong_gated[2],
               gated[2], held);
      if (wrong != 0) failures++;
    end
  endtask

  // Capture record
  // Every group must have flops whose captured state differs from the loaded one.
  task automatic record_capture();
    for (int group = 0; group < GROUPS; group++) begin
      int flops = 0, changed = 0, unknown = 0;
      for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
        captured[chain] = flop_qn[chain];
        for (int k = 0; k < CHAIN_LENGTH[chain]; k++) begin
          flops++;
          if ($isunknown(captured[chain][k])) unknown++;
          else if (captured[chain][k] !== loaded[chain][k]) changed++;
        end
      end
      $display("scan capture: capture, group %0d: %0d of %0d flops changed, %0d unknown", group, changed,
               flops, unknown);
      if (changed == 0 || unknown != 0) failures++;
    end
  endtask

  // Unload check
  // Before unload shift j, scan_out shows flop L-1-j through the inversions after its QN.
  task automatic check_unload();
    for (int group = 0; group < GROUPS; group++) begin
      int compared = 0, wrong = 0;
      for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
        for (int j = 0; j < CHAIN_LENGTH[chain]; j++) begin
          int k = CHAIN_LENGTH[chain] - 1 - j;
          logic expected = captured[chain][k] ^ CHAIN_INVERTS[chain] ^ FLOP_INVERTS[chain][k] ^ 1'b1;
          compared++;
          if (unloaded[chain][j] !== expected) begin
            wrong++;
            if (wrong <= 3)
              $display("scan capture: unload: chain %0d shift %0d (flop %0d): scan_out %b, expected %b", chain, j,
                       k, unloaded[chain][j], expected);
          end
        end
      end
      $display("scan capture: unload, group %0d: %0d of %0d bits off the captured state", group, wrong, compared);
      if (wrong != 0) failures++;
    end
  endtask

  initial begin : run
    automatic int flops = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_en_fall=%d", scan_en_fall));
    void'($urandom(seed));

    // Functional inputs hold random values for the capture
    for (int word = 0; word < 16; word++) ing_tdata[32 * word +: 32] = $urandom();
    ing_tkeep = {$urandom(), $urandom()};
    {ing_tlast, ing_tvalid, ing_tuser_dir, egr_tready} = 4'($urandom());
    ing_tuser_len = 14'($urandom());
    ing_tuser_sa = 9'($urandom());
    csr_awaddr = 16'($urandom());
    csr_araddr = 16'($urandom());
    csr_wdata = $urandom();
    csr_wstrb = 4'($urandom());
    {csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready} = 5'($urandom());

    if (scan_en_fall < 0 || scan_en_fall >= 2 * PERIOD * 1000) begin
      $display("scan capture: FAIL, scan_en must fall within the last shift cycle or the one after it");
      $error("scan capture failed");
      $finish;
    end

    foreach (scan_in[chain]) begin
      automatic bit first = 1'($urandom());
      history[chain].push_back(first);
      scan_in[chain] = first;
    end

    // Load, with scan_en falling at its end
    repeat (LONGEST - 1) shift_cycle();
    fork
      #(scan_en_fall / 1000.0) scan_en = 1'b0;
    join_none
    shift_cycle();
    #(PERIOD);
    check_load(LONGEST);

    // The macros have no scan, so their words and outputs are set before the capture to keep the
    // read registers out of X.
    fill_macros();
    capture_cycle();
    record_capture();

    // Unload after scan_en rises in a cycle with no pulse
    #(PERIOD / 2) scan_en = 1'b1;
    #(PERIOD / 2);
    foreach (unloaded[chain]) begin
      unloaded[chain].delete();
      unloaded[chain].push_back(scan_out[chain]);
    end
    repeat (LONGEST) shift_cycle();
    #(PERIOD);
    check_unload();

    foreach (CHAIN_LENGTH[chain]) flops += CHAIN_LENGTH[chain];
    if (failures != 0) begin
      $display("scan capture: FAIL, %0d of 12 group checks", failures);
      $error("scan capture failed");
    end else begin
      $display("scan capture: PASS, 16 chains, %0d flops", flops);
    end
    $finish;
  end

endmodule
