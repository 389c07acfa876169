// Single-port RAM model with the pins of the kit's fakeram7_128x64; writes replace the word
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]   addr_in,
  input  logic          we_in,
  input  logic [63:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0] mem [0:127];

  // Reads return the old word on a write, and X when the macro is not enabled, as the kit's model does
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 128; i++) mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in) mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
