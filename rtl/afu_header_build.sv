// Transmit security header, placed in the beat at its 8-byte word position
module afu_header_build (
  input  logic [2:0]   format,
  input  logic [8:0]   sa,
  input  logic [63:0]  seq,
  input  logic [4:0]   header_word,
  output logic [511:0] header
);

  logic [63:0] word0;
  logic [63:0] word1;

  // byte 0 sits in the low bits of each word
  always_comb begin
    word0 = '0;
    word0[7:0] = {5'b0, format};
    word0[15:8] = {7'b0, sa[8]};
    word0[23:16] = sa[7:0];
    word1 = '0;
    if (format == 3'd1) begin
      word0[39:32] = seq[31:24];
      word0[47:40] = seq[23:16];
      word0[55:48] = seq[15:8];
      word0[63:56] = seq[7:0];
    end else begin
      word0[39:32] = seq[63:56];
      word0[47:40] = seq[55:48];
      word0[55:48] = seq[47:40];
      word0[63:56] = seq[39:32];
      word1[7:0] = seq[31:24];
      word1[15:8] = seq[23:16];
      word1[23:16] = seq[15:8];
      word1[31:24] = seq[7:0];
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [4:0] index;
      index = 5'(w) - header_word;
      if (index == 5'd0) header[64*w +: 64] = word0;
      else if (index == 5'd1) header[64*w +: 64] = word1;
      else header[64*w +: 64] = '0;
    end
  end

endmodule
