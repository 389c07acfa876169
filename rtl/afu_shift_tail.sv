// Receive tag pick-up from the input window and the CRC trailer marks
module afu_shift_tail (
  input  logic [1535:0] window,
  input  logic [7:0]    tag_offset,
  input  logic          crc_enable,
  input  logic [6:0]    edge_t,
  input  logic [6:0]    edge_l,
  output logic [127:0]  tag,
  output logic [63:0]   trailer
);

  // input bytes len-20 to len-5, wherever they sit in the three-beat window
  logic [2175:0] window_padded;

  // Offsets past byte 176 only come with transmit or bypassed packets, whose
  // tag is dropped. They read zeros instead of running off the window.
  assign window_padded = {640'b0, window};
  assign tag = window_padded[8*tag_offset +: 128];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      trailer[i] = crc_enable & (7'(i) >= edge_t) & (7'(i) < edge_l);
    end
  end

endmodule
