// Single-port RAM model with the pins of the kit's fakeram_256x128; writes replace the word
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic          we_in,
  input  logic [127:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0] mem [0:255];

  // Reads return the old word on a write, and X when the macro is not enabled, as the kit's model does
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) mem[i] <= 'x;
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
