// tb/sram's fakeram7_128x64 model with bit 63 of word 5 stuck at 0
module fakeram7_128x64 (
  output reg [63:0]   rd_out,
  input      [6:0]    addr_in,
  input               we_in,
  input      [63:0]   wd_in,
  input               clk,
  input               ce_in
);

  localparam STUCK_WORD = 5;
  localparam STUCK_BIT = 63;

  reg [63:0] mem [0:127];

  // Bit 63 is a reserved descriptor bit that the parser always writes as 0, so only a memory
  // test that writes ones can see this fault.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (addr_in == STUCK_WORD)
        rd_out[STUCK_BIT] <= 1'b0;
    end
  end

endmodule
