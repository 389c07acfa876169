// 256 x 128 macro wrapper: MBIST input mux, read register and MBIST compare
module afu_sram_256x128 (
  input  logic         clk,
  input  logic [0:0]   clk_q,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         mbist_active,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  input  logic         mbist_clear,
  output logic         mbist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic [1:0]   check_enable;
  logic         mismatch;

  // MBIST mux, every MBIST address is in range here
  always_comb begin
    if (mbist_active) begin
      macro_ce = mbist_ce;
      macro_we = mbist_we;
      macro_addr = mbist_addr;
      macro_wdata = {128{mbist_data}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

  // read register
  always_ff @(posedge clk_q[0]) rdata <= macro_rdata;

  // MBIST compare
  always_ff @(posedge clk) check_enable <= {check_enable[0], mbist_ce & ~mbist_we};

  // The expected value is one bit for the whole word, so the word is reduced first and the late
  // expect bit only picks the result.
  assign mismatch = mbist_expect ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    if (mbist_clear) mbist_fail <= 1'b0;
    else if (mbist_check & check_enable[1] & mismatch) mbist_fail <= 1'b1;
  end

endmodule
