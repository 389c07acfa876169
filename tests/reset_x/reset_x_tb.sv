// Four-state reset of afu: no control output or macro enable is unknown after the release
`timescale 1ns/1ps

package reset_x_pkg;

  event sample;
  int   macros;
  int   unknown [string];
  int   first [string];

  // Unknown samples by signal, with the first cycle of each
  function automatic void note(string name, bit is_unknown, int cycle);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first[name] = 0;
    end
    if (is_unknown) begin
      if (unknown[name] == 0) first[name] = cycle;
      unknown[name]++;
    end
  endfunction

endpackage

// Macro chip select and write enable, sampled with the core-side outputs
module reset_x_macro_probe (
  input logic ce_in,
  input logic we_in
);

  int cycle = 0;

  initial reset_x_pkg::macros++;

  always @(reset_x_pkg::sample) begin
    cycle++;
    reset_x_pkg::note($sformatf("%m.ce_in"), $isunknown(ce_in), cycle);
    reset_x_pkg::note($sformatf("%m.we_in"), $isunknown(we_in), cycle);
  end

endmodule

bind fakeram7_64x256 reset_x_macro_probe u_reset_x_probe (.ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 reset_x_macro_probe u_reset_x_probe (.ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 reset_x_macro_probe u_reset_x_probe (.ce_in(ce_in), .we_in(we_in));

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime CSR_PERIOD = 1.882;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 3000;
  localparam int MACROS = 11;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;

  logic [511:0] egr_tdata;
  logic [63:0]  egr_tkeep;
  logic         egr_tlast;
  logic         egr_tvalid;
  logic [127:0] egr_tuser_mask;
  logic [8:0]   egr_tuser_sa;
  logic         egr_tuser_dir;
  logic [63:0]  egr_tuser_seq;
  logic [2:0]   egr_tuser_format;
  logic [127:0] egr_tuser_tag;
  logic         egr_tuser_error;
  logic         ing_tready;
  logic         csr_awready;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic [15:0]  scan_out;

  // Inputs idle, sinks ready, functional mode
  afu dut (
    .clk_core        (clk_core),
    .clk_csr         (clk_csr),
    .clk_test0       (1'b0),
    .clk_test1       (1'b0),
    .clk_test2       (1'b0),
    .clk_test3       (1'b0),
    .rst_core_n      (rst_core_n),
    .rst_csr_n       (rst_csr_n),
    .ing_tdata       ('0),
    .ing_tkeep       ('0),
    .ing_tlast       (1'b0),
    .ing_tvalid      (1'b0),
    .ing_tready      (ing_tready),
    .ing_tuser_dir   (1'b0),
    .ing_tuser_len   ('0),
    .ing_tuser_sa    ('0),
    .egr_tdata       (egr_tdata),
    .egr_tkeep       (egr_tkeep),
    .egr_tlast       (egr_tlast),
    .egr_tvalid      (egr_tvalid),
    .egr_tready      (1'b1),
    .egr_tuser_mask  (egr_tuser_mask),
    .egr_tuser_sa    (egr_tuser_sa),
    .egr_tuser_dir   (egr_tuser_dir),
    .egr_tuser_seq   (egr_tuser_seq),
    .egr_tuser_format(egr_tuser_format),
    .egr_tuser_tag   (egr_tuser_tag),
    .egr_tuser_error (egr_tuser_error),
    .csr_awaddr      ('0),
    .csr_awvalid     (1'b0),
    .csr_awready     (csr_awready),
    .csr_wdata       ('0),
    .csr_wstrb       ('0),
    .csr_wvalid      (1'b0),
    .csr_wready      (csr_wready),
    .csr_bresp       (csr_bresp),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (1'b1),
    .csr_araddr      ('0),
    .csr_arvalid     (1'b0),
    .csr_arready     (csr_arready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (1'b1),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Clocks run from time zero, clk_csr offset as in the main testbench
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #(CSR_PERIOD / 2) clk_csr = ~clk_csr;
  end

  // Core side, sampled at the falling edge after the outputs have settled
  task automatic core_side();
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      -> reset_x_pkg::sample;
      reset_x_pkg::note("ing_tready", $isunknown(ing_tready), cycle);
      reset_x_pkg::note("egr_tvalid", $isunknown(egr_tvalid), cycle);
      reset_x_pkg::note("egr_tlast", $isunknown(egr_tlast), cycle);
    end
  endtask

  // AXI4-Lite side, for the same length of time
  task automatic csr_side();
    repeat (CSR_RESET_CYCLES) @(posedge clk_csr);
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES / 2; cycle++) begin
      @(negedge clk_csr);
      reset_x_pkg::note("csr_awready", $isunknown(csr_awready), cycle);
      reset_x_pkg::note("csr_wready", $isunknown(csr_wready), cycle);
      reset_x_pkg::note("csr_bvalid", $isunknown(csr_bvalid), cycle);
      reset_x_pkg::note("csr_bresp", $isunknown(csr_bresp), cycle);
      reset_x_pkg::note("csr_arready", $isunknown(csr_arready), cycle);
      reset_x_pkg::note("csr_rvalid", $isunknown(csr_rvalid), cycle);
      reset_x_pkg::note("csr_rresp", $isunknown(csr_rresp), cycle);
    end
  endtask

  initial begin : run
    bit from_x;
    int failures;
    int unknown_signals;

    #0.1;
    from_x = $isunknown(egr_tdata);
    fork
      core_side();
      csr_side();
    join

    foreach (reset_x_pkg::unknown[name]) begin
      automatic int count = reset_x_pkg::unknown[name];
      if (count != 0) unknown_signals++;
      if (count != 0) begin
        $display("reset x: %s unknown in %0d samples from cycle %0d", name, count, reset_x_pkg::first[name]);
        failures++;
      end
    end
    $display("reset x: %0d clk_core and %0d clk_csr cycles after the release, %0d macros, %0d of %0d signals unknown",
             CHECK_CYCLES, CHECK_CYCLES / 2, reset_x_pkg::macros, unknown_signals, reset_x_pkg::unknown.num());

    if (!from_x) begin
      $display("reset x: egr_tdata was already defined before the first clock edge");
      failures++;
    end
    if (reset_x_pkg::macros != MACROS) begin
      $display("reset x: %0d macros found, expected %0d", reset_x_pkg::macros, MACROS);
      failures++;
    end
    if (failures != 0) begin
      $display("reset x: FAIL");
      $error("reset x failed");
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
