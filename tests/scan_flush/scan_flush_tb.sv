// Scan flush of the afu netlist through all 16 chains on the staggered test clocks
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = 4;
  // Shifts checked beyond the longest chain, once every chain shows data from scan_in
  localparam int EXTRA_SHIFTS = 200;
  localparam realtime PERIOD = 10.0;

  logic clk_test0 = 0;
  logic clk_test1 = 0;
  logic clk_test2 = 0;
  logic clk_test3 = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  afu dut (
    .clk_core  (1'b0),
    .clk_csr   (1'b0),
    .clk_test0 (clk_test0),
    .clk_test1 (clk_test1),
    .clk_test2 (clk_test2),
    .clk_test3 (clk_test3),
    .rst_core_n(1'b1),
    .rst_csr_n (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Test clocks
  // Group g rises a quarter period after group g-1, as the tester staggers them.
  initial begin #(0.00 * PERIOD); forever #(PERIOD / 2) clk_test0 = ~clk_test0; end
  initial begin #(0.25 * PERIOD); forever #(PERIOD / 2) clk_test1 = ~clk_test1; end
  initial begin #(0.50 * PERIOD); forever #(PERIOD / 2) clk_test2 = ~clk_test2; end
  initial begin #(0.75 * PERIOD); forever #(PERIOD / 2) clk_test3 = ~clk_test3; end

  task automatic wait_falling(int group);
    case (group)
      0: @(negedge clk_test0);
      1: @(negedge clk_test1);
      2: @(negedge clk_test2);
      default: @(negedge clk_test3);
    endcase
  endtask

  int longest;
  int errors [16];
  int checked [16];
  bit history [16][$];
  int seed = 1;

  // Shifting and checking, one process a group
  // After rising edge n, scan_out shows the bit driven before edge n - length + 1, inverted once for
  // every QN and inverter on the way. The check and the next bit both happen on the falling edge.
  task automatic shift_group(int group);
    int shifts = 0;
    forever begin
      wait_falling(group);
      shifts++;
      for (int link = 0; link < CHAINS_PER_GROUP; link++) begin
        int chain = group * CHAINS_PER_GROUP + link;
        bit next = 1'($urandom());
        if (shifts >= CHAIN_LENGTH[chain]) begin
          logic expected = history[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan flush: chain %0d after shift %0d: scan_out %b, expected %b",
                       chain, shifts, scan_out[chain], expected);
          end
        end
        history[chain].push_back(next);
        scan_in[chain] = next;
      end
      if (shifts >= longest + EXTRA_SHIFTS) break;
    end
  endtask

  initial begin : run
    automatic int failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    foreach (scan_in[chain]) begin
      automatic bit first = 1'($urandom());
      history[chain].push_back(first);
      scan_in[chain] = first;
    end

    fork
      shift_group(0);
      shift_group(1);
      shift_group(2);
      shift_group(3);
    join

    for (int chain = 0; chain < 16; chain++) begin
      $display("scan flush: chain %2d  %5d flops  %s  %4d shifts checked  %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true     ",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA_SHIFTS) failed++;
    end
    if (failed) begin
      $display("scan flush: FAIL, %0d chains", failed);
      $error("scan flush failed");
    end else begin
      $display("scan flush: PASS, 16 chains");
    end
    $finish;
  end

endmodule
