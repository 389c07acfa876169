// Invariant CRC over egress positions P to L-5, written into the trailer.
// We run the CRC in its init-zero form: the first four covered bytes are the
// Ethernet destination, which enter as 0xFF and so become zero after the
// 0xFFFFFFFF init is folded into them. Leading zero bytes then leave the state
// at zero, so the covered bytes are moved up to end on a beat boundary and
// every beat goes through one 512-bit step. The stream waits in a three-stage
// delay line until the CRC of its last covered beat is ready.
module afu_len_crc #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]    clk,
  input  logic          rst_n,
  input  logic          adv,

  // merged beat
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [511:0]  in_data,
  input  logic [63:0]   in_keep,
  input  logic [127:0]  in_mask,
  input  logic [63:0]   in_trailer,
  input  logic          in_crc_use,
  input  logic [5:0]    in_crc_pos,
  input  logic [6:0]    in_edge_a4,
  input  logic [6:0]    in_edge_t,
  input  logic [8:0]    in_sa,
  input  logic          in_dir,
  input  logic [2:0]    in_format,
  input  logic [63:0]   in_seq,
  input  logic [127:0]  in_tag,
  input  logic          in_error,

  // beat with the CRC written in
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic [511:0]  out_data,
  output logic [63:0]   out_keep,
  output logic [127:0]  out_mask,
  output logic [8:0]    out_sa,
  output logic          out_dir,
  output logic [2:0]    out_format,
  output logic [63:0]   out_seq,
  output logic [127:0]  out_tag,
  output logic          out_error,

  output logic          busy
);

  localparam int DELAY = 3;
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Row b lists the beat bits that feed CRC bit b after one 512-bit step
  function automatic logic [31:0][511:0] crc_matrix();
    logic [31:0][511:0] matrix;
    logic [31:0]        column;
    column = POLY;
    for (int n = 511; n >= 0; n--) begin
      for (int b = 0; b < 32; b++) matrix[b][n] = column[b];
      column = (column >> 1) ^ (column[0] ? POLY : 32'd0);
    end
    return matrix;
  endfunction

  localparam logic [31:0][511:0] MATRIX = crc_matrix();

  logic ctrl_clk;

  assign ctrl_clk = clk[CTRL_GROUP];

  // covered bytes: authenticate-only as they are, the rest as 0xFF
  logic [511:0] covered;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if ((7'(i) < in_edge_a4) | (7'(i) >= in_edge_t)) covered[8*i +: 8] = 8'h00;
      else if (in_mask[2*i +: 2] == 2'b01) covered[8*i +: 8] = in_data[8*i +: 8];
      else covered[8*i +: 8] = 8'hFF;
    end
  end

  // align the last covered byte to byte 63
  logic [511:0]  covered_prev;
  logic [1023:0] pair;
  logic [511:0]  aligned;
  logic          step;

  assign step = adv & in_valid & in_crc_use;
  assign pair = {covered, in_first ? 512'd0 : covered_prev};
  assign aligned = (in_crc_pos == 6'd0) ? covered : pair[8 * {1'b0, in_crc_pos} +: 512];

  logic [511:0] aligned_q;
  logic         aligned_valid;
  logic         aligned_first;

  for (genvar g = 0; g < 4; g++) begin : g_align
    always_ff @(posedge clk[g]) begin
      if (step) begin
        covered_prev[128*g +: 128] <= covered[128*g +: 128];
        aligned_q[128*g +: 128] <= aligned[128*g +: 128];
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) aligned_valid <= 1'b0;
    else if (adv) aligned_valid <= in_valid & in_crc_use;
  end

  always_ff @(posedge ctrl_clk) begin
    if (step) aligned_first <= in_first;
  end

  // XOR tree, one partial per lane
  logic [3:0][31:0] partial;
  logic             partial_valid;
  logic             partial_first;

  for (genvar g = 0; g < 4; g++) begin : g_partial
    always_ff @(posedge clk[g]) begin
      if (adv & aligned_valid) begin
        for (int b = 0; b < 32; b++) begin
          partial[g][b] <= ^(aligned_q[128*g +: 128] & MATRIX[b][128*g +: 128]);
        end
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) partial_valid <= 1'b0;
    else if (adv) partial_valid <= aligned_valid;
  end

  always_ff @(posedge ctrl_clk) begin
    if (adv & aligned_valid) partial_first <= aligned_first;
  end

  // state update; the old state enters like the first 32 bits of the beat
  logic [31:0] state;
  logic [31:0] carried;
  logic [31:0] crc;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      carried[b] = partial_first ? 1'b0 : ^(state & MATRIX[b][31:0]);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (adv & partial_valid) state <= carried ^ partial[0] ^ partial[1] ^ partial[2] ^ partial[3];
  end

  assign crc = ~state;

  // delay line
  typedef struct packed {
    logic         first;
    logic         last;
    logic [5:0]   crc_pos;
    logic [8:0]   sa;
    logic         dir;
    logic [2:0]   format;
    logic [63:0]  seq;
    logic [127:0] tag;
    logic         error;
  } side_t;

  logic [DELAY-1:0] delay_valid;
  side_t            delay_side [DELAY];
  logic [DELAY-1:0][511:0] delay_data;
  logic [DELAY-1:0][63:0]  delay_keep;
  logic [DELAY-1:0][127:0] delay_mask;
  logic [DELAY-1:0][63:0]  delay_trailer;
  side_t            side_in;

  always_comb begin
    side_in.first = in_first;
    side_in.last = in_last;
    side_in.crc_pos = in_crc_pos;
    side_in.sa = in_sa;
    side_in.dir = in_dir;
    side_in.format = in_format;
    side_in.seq = in_seq;
    side_in.tag = in_tag;
    side_in.error = in_error;
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) delay_valid <= '0;
    else if (adv) delay_valid <= {delay_valid[DELAY-2:0], in_valid};
  end

  always_ff @(posedge ctrl_clk) begin
    if (adv) begin
      delay_side[0] <= side_in;
      for (int s = 1; s < DELAY; s++) delay_side[s] <= delay_side[s-1];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_delay
    always_ff @(posedge clk[g]) begin
      if (adv) begin
        delay_data[0][128*g +: 128] <= in_data[128*g +: 128];
        delay_keep[0][16*g +: 16] <= in_keep[16*g +: 16];
        delay_mask[0][32*g +: 32] <= in_mask[32*g +: 32];
        delay_trailer[0][16*g +: 16] <= in_trailer[16*g +: 16];
      end
    end

    for (genvar s = 1; s < DELAY; s++) begin : g_stage
      always_ff @(posedge clk[g]) begin
        if (adv) begin
          delay_data[s][128*g +: 128] <= delay_data[s-1][128*g +: 128];
          delay_keep[s][16*g +: 16] <= delay_keep[s-1][16*g +: 16];
          delay_mask[s][32*g +: 32] <= delay_mask[s-1][32*g +: 32];
          delay_trailer[s][16*g +: 16] <= delay_trailer[s-1][16*g +: 16];
        end
      end
    end
  end

  // write the CRC, least significant byte first from L-4; it may run into the next beat
  side_t        side_out;
  logic [63:0]  crc_start;

  assign side_out = delay_side[DELAY-1];

  always_comb begin
    for (int i = 0; i < 64; i++) crc_start[i] = side_out.crc_pos == 6'(i);
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [7:0] crc_byte;
      crc_byte = ({8{crc_start[i]}} & crc[7:0]) | ({8{crc_start[(i + 63) % 64]}} & crc[15:8])
               | ({8{crc_start[(i + 62) % 64]}} & crc[23:16]) | ({8{crc_start[(i + 61) % 64]}} & crc[31:24]);
      out_data[8*i +: 8] = delay_trailer[DELAY-1][i] ? crc_byte : delay_data[DELAY-1][8*i +: 8];
    end
  end

  assign out_valid = delay_valid[DELAY-1];
  assign out_first = side_out.first;
  assign out_last = side_out.last;
  assign out_keep = delay_keep[DELAY-1];
  assign out_mask = delay_mask[DELAY-1];
  assign out_sa = side_out.sa;
  assign out_dir = side_out.dir;
  assign out_format = side_out.format;
  assign out_seq = side_out.seq;
  assign out_tag = side_out.tag;
  assign out_error = side_out.error;

  assign busy = |delay_valid | aligned_valid | partial_valid;

endmodule
