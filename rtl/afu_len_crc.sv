// Invariant CRC over egress positions P to L-5, written into the trailer.
// We run the CRC in its init-zero form: the first four covered bytes are the
// Ethernet destination, which enter as 0xFF and so become zero after the
// 0xFFFFFFFF init is folded into them. Leading zero bytes then leave the state
// at zero, so the covered bytes are moved up to end on a beat boundary and
// every beat goes through one 512-bit step, over three register stages
// (aligned beat, lane partials, state). The beat waits for its CRC in a delay
// line of data, keep, mask and a few flags, and the packet fields wait in two
// registers beside it.
module afu_len_crc #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]    clk,
  input  logic          rst_n,
  input  logic          scan_en,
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

  // covered bytes: authenticate-only as they are, the rest as 0xFF
  function automatic logic [511:0] covered_bytes(input logic [511:0] data, input logic [127:0] mask,
                                                 input logic [6:0] edge_a4, input logic [6:0] edge_t);
    logic [511:0] covered;
    for (int i = 0; i < 64; i++) begin
      if ((7'(i) < edge_a4) | (7'(i) >= edge_t)) covered[8*i +: 8] = 8'h00;
      else if (mask[2*i +: 2] == 2'b01) covered[8*i +: 8] = data[8*i +: 8];
      else covered[8*i +: 8] = 8'hFF;
    end
    return covered;
  endfunction

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [31:0]  mask;
  } lane_t;

  typedef struct packed {
    logic         first;
    logic         last;
    logic         crc_start;
    logic         crc_end;
    logic         error;
    logic [127:0] tag;
  } side_t;

  typedef struct packed {
    logic [5:0]  crc_pos;
    logic [8:0]  sa;
    logic        dir;
    logic [2:0]  format;
    logic [63:0] seq;
  } fields_t;

  logic ctrl_clk;

  assign ctrl_clk = clk[CTRL_GROUP];

  // stage clocks, one gate per stage and scan group
  // A stage loads only a valid beat, so stage 0 always holds the last beat taken.
  logic [DELAY-1:0]      delay_valid;
  logic [DELAY-1:0]      stage_load;
  logic [DELAY-1:0][3:0] stage_clk;
  logic [DELAY-1:0]      stage_first;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) delay_valid <= '0;
    else if (adv) delay_valid <= {delay_valid[DELAY-2:0], in_valid};
  end

  assign stage_load = {DELAY{adv}} & {delay_valid[DELAY-2:0], in_valid};

  for (genvar s = 0; s < DELAY; s++) begin : g_stage_gate
    for (genvar g = 0; g < 4; g++) begin : g_group
      afu_clock_gate u_clock_gate (
        .clk     (clk[g]),
        .en      (stage_load[s]),
        .test_en (scan_en),
        .gclk    (stage_clk[s][g])
      );
    end
  end

  // delay line
  // Each stage takes the complement of the one before, so stages 0 and 2 hold inverted beats and
  // stage 1 the beat as it came. The inverted output of each DFFHQN then feeds the next stage
  // directly, with no inverter per bit.
  lane_t [DELAY-1:0][3:0] delay_lane;
  side_t [DELAY-1:0]      delay_side;
  side_t                  side_in;
  logic [6:0]             prev_edge_a4;
  logic [6:0]             prev_edge_t;

  assign side_in = '{
    first:     in_first,
    last:      in_last,
    crc_start: in_trailer[in_crc_pos],
    crc_end:   in_trailer[6'(in_crc_pos + 6'd3)],
    error:     in_error,
    tag:       in_tag
  };

  for (genvar g = 0; g < 4; g++) begin : g_delay
    always_ff @(posedge stage_clk[0][g]) begin
      delay_lane[0][g] <= ~{in_data[128*g +: 128], in_keep[16*g +: 16], in_mask[32*g +: 32]};
    end

    for (genvar s = 1; s < DELAY; s++) begin : g_stage
      always_ff @(posedge stage_clk[s][g]) delay_lane[s][g] <= ~delay_lane[s-1][g];
    end
  end

  always_ff @(posedge stage_clk[0][CTRL_GROUP]) begin
    delay_side[0] <= ~side_in;
    prev_edge_a4 <= in_edge_a4;
    prev_edge_t <= in_edge_t;
  end

  for (genvar s = 1; s < DELAY; s++) begin : g_side
    always_ff @(posedge stage_clk[s][CTRL_GROUP]) delay_side[s] <= ~delay_side[s-1];
  end

  // first flags as they came
  assign stage_first = {~delay_side[2].first, delay_side[1].first, ~delay_side[0].first};

  // align the last covered byte to byte 63
  // A covered beat that is not the first of its packet takes the beat before it from stage 0,
  // which loads only valid beats.
  logic [511:0]  prev_data;
  logic [127:0]  prev_mask;
  logic [511:0]  covered;
  logic [511:0]  covered_prev;
  logic [1023:0] pair;
  logic [511:0]  aligned;

  for (genvar g = 0; g < 4; g++) begin : g_prev
    assign prev_data[128*g +: 128] = ~delay_lane[0][g].data;
    assign prev_mask[32*g +: 32] = ~delay_lane[0][g].mask;
  end

  assign covered = covered_bytes(in_data, in_mask, in_edge_a4, in_edge_t);
  assign covered_prev = covered_bytes(prev_data, prev_mask, prev_edge_a4, prev_edge_t);
  assign pair = {covered, in_first ? 512'd0 : covered_prev};
  assign aligned = (in_crc_pos == 6'd0) ? covered : pair[8 * {1'b0, in_crc_pos} +: 512];

  logic [511:0] aligned_q;
  logic         aligned_valid;

  for (genvar g = 0; g < 4; g++) begin : g_align
    always_ff @(posedge stage_clk[0][g]) aligned_q[128*g +: 128] <= aligned[128*g +: 128];
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) aligned_valid <= 1'b0;
    else if (adv) aligned_valid <= in_valid & in_crc_use;
  end

  // XOR tree, one partial per lane
  logic [3:0][31:0] partial;
  logic             partial_valid;

  for (genvar g = 0; g < 4; g++) begin : g_partial
    always_ff @(posedge stage_clk[1][g]) begin
      for (int b = 0; b < 32; b++) begin
        partial[g][b] <= ^(aligned_q[128*g +: 128] & MATRIX[b][128*g +: 128]);
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) partial_valid <= 1'b0;
    else if (adv) partial_valid <= aligned_valid;
  end

  // state update; the old state enters like the first 32 bits of the beat
  logic        state_load;
  logic        state_clk;
  logic [31:0] state;
  logic [31:0] carried;
  logic [31:0] crc;

  assign state_load = adv & partial_valid;

  afu_clock_gate u_state_gate (
    .clk     (ctrl_clk),
    .en      (state_load),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      carried[b] = stage_first[1] ? 1'b0 : ^(state & MATRIX[b][31:0]);
    end
  end

  always_ff @(posedge state_clk) state <= carried ^ partial[0] ^ partial[1] ^ partial[2] ^ partial[3];

  assign crc = ~state;

  // packet fields, from the first beat as it enters and again as it enters the last stage
  // Every packet takes at least two slots, so the next first beat enters no earlier than the edge
  // at which first_fields is passed on.
  logic    first_load;
  logic    out_load;
  logic    first_fields_clk;
  logic    out_fields_clk;
  fields_t first_fields;
  fields_t out_fields;

  assign first_load = adv & in_valid & in_first;
  assign out_load = adv & delay_valid[1] & stage_first[1];

  afu_clock_gate u_first_fields_gate (
    .clk     (ctrl_clk),
    .en      (first_load),
    .test_en (scan_en),
    .gclk    (first_fields_clk)
  );

  afu_clock_gate u_out_fields_gate (
    .clk     (ctrl_clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_fields_clk)
  );

  always_ff @(posedge first_fields_clk) begin
    first_fields <= ~{in_crc_pos, in_sa, in_dir, in_format, in_seq};
  end

  always_ff @(posedge out_fields_clk) out_fields <= ~first_fields;

  always_ff @(posedge ctrl_clk) begin
    if (rst_n & first_load) assert (!(delay_valid[0] & stage_first[0]));
  end

  // write the CRC, least significant byte first from L-4; it may run into the next beat
  side_t        side_out;
  lane_t [3:0]  lane_out;
  logic [511:0] data_out;

  assign side_out = ~delay_side[2];
  assign lane_out = ~delay_lane[2];

  for (genvar g = 0; g < 4; g++) begin : g_out
    assign data_out[128*g +: 128] = lane_out[g].data;
    assign out_keep[16*g +: 16] = lane_out[g].keep;
    assign out_mask[32*g +: 32] = lane_out[g].mask;
  end

  // Byte j of the CRC lands on byte crc_pos + j of the beat that holds L-4, or, past byte 63, of
  // the beat that holds L-1.
  logic [63:0] crc_at;

  always_comb begin
    for (int i = 0; i < 64; i++) crc_at[i] = out_fields.crc_pos == 6'(i);
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic       hit;
      logic       mark;
      logic [7:0] crc_byte;
      mark = 1'b0;
      crc_byte = 8'h00;
      for (int j = 0; j < 4; j++) begin
        hit = crc_at[(i + 64 - j) % 64] & (i >= j ? side_out.crc_start : side_out.crc_end);
        mark |= hit;
        crc_byte |= {8{hit}} & crc[8*j +: 8];
      end
      out_data[8*i +: 8] = mark ? crc_byte : data_out[8*i +: 8];
    end
  end

  assign out_valid = delay_valid[2];
  assign out_first = stage_first[2];
  assign out_last = side_out.last;
  assign out_sa = out_fields.sa;
  assign out_dir = out_fields.dir;
  assign out_format = out_fields.format;
  assign out_seq = out_fields.seq;
  assign out_tag = side_out.tag;
  assign out_error = side_out.error;

  assign busy = |delay_valid;

endmodule
