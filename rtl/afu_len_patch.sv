// Length and checksum patch on input beats 0 and 1, in input byte positions.
// The old field values are picked out while a beat enters the first datapath
// register, and the new ones are written in while it moves on to the window.
// The checksum follows RFC 1624 equation 3, split over the two cycles.
module afu_len_patch #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         scan_en,
  input  logic         move,

  // incoming beat and its packet, ahead of the slot registers
  input  logic [511:0] rd_data,
  input  logic         next_ipv6,
  input  logic [4:0]   next_l3,
  input  logic [6:0]   next_l4,
  input  logic [15:0]  next_delta,

  // slot registers of the beat now held
  input  logic         slot_first,
  input  logic         slot_second,
  input  logic         pkt_bypass,
  input  logic         pkt_ipv6,
  input  logic [4:0]   pkt_l3,
  input  logic [6:0]   pkt_l4,

  output logic [511:0] beat_next,
  output logic [511:0] beat_patched
);

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  // fields are 16 bits at even offsets
  function automatic logic [15:0] field(input logic [511:0] beat, input logic [4:0] pair);
    logic [15:0] value;
    value = beat[16 * pair +: 16];
    return {value[7:0], value[15:8]};
  endfunction

  // field positions of the incoming beat
  logic [5:0]  next_len_pos;
  logic [5:0]  next_sum_pos;
  logic [5:0]  next_udp_pos;
  logic [15:0] old_len;
  logic [15:0] old_sum;
  logic [15:0] old_udp;

  assign next_len_pos = {1'b0, next_l3} + (next_ipv6 ? 6'd4 : 6'd2);
  assign next_sum_pos = {1'b0, next_l3} + 6'd10;
  assign next_udp_pos = 6'(next_l4 + 7'd4);

  assign old_len = field(rd_data, next_len_pos[5:1]);
  assign old_sum = field(rd_data, next_sum_pos[5:1]);
  assign old_udp = field(rd_data, next_udp_pos[5:1]);

  // beat register, behind a gate per lane group
  logic [3:0]   move_clk;
  logic [511:0] beat_q;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    afu_clock_gate u_move_gate (.clk(clk[g]), .en(move), .test_en(scan_en), .gclk(move_clk[g]));

    always_ff @(posedge move_clk[g]) beat_q[128*g +: 128] <= rd_data[128*g +: 128];
  end

  // old values, first half of the checksum
  logic [15:0] new_len;
  logic [15:0] sum_part;
  logic [15:0] new_udp;

  always_ff @(posedge move_clk[CTRL_GROUP]) begin
    new_len <= old_len + next_delta;
    sum_part <= ones_add(~old_sum, ~old_len);
    new_udp <= old_udp + next_delta;
  end

  assign beat_next = beat_q;

  // write the new values
  logic [15:0] new_sum;
  logic [5:0]  len_pos;
  logic [5:0]  sum_pos;
  logic [6:0]  udp_pos;
  logic [6:0]  zero_pos;
  logic        len_here;
  logic        sum_here;
  logic        udp_here;
  logic        zero_here;

  assign new_sum = ~ones_add(sum_part, new_len);
  assign len_pos = {1'b0, pkt_l3} + (pkt_ipv6 ? 6'd4 : 6'd2);
  assign sum_pos = {1'b0, pkt_l3} + 6'd10;
  assign udp_pos = pkt_l4 + 7'd4;
  assign zero_pos = pkt_l4 + 7'd6;
  assign len_here = ~pkt_bypass & slot_first;
  assign sum_here = ~pkt_bypass & slot_first & ~pkt_ipv6;
  assign udp_here = ~pkt_bypass & (udp_pos[6] ? slot_second : slot_first);
  assign zero_here = ~pkt_bypass & (zero_pos[6] ? slot_second : slot_first);

  always_comb begin
    beat_patched = beat_q;
    for (int i = 0; i < 64; i++) begin
      if (len_here & (len_pos == 6'(i))) beat_patched[8*i +: 8] = new_len[15:8];
      if (len_here & (len_pos == 6'(i - 1))) beat_patched[8*i +: 8] = new_len[7:0];
      if (sum_here & (sum_pos == 6'(i))) beat_patched[8*i +: 8] = new_sum[15:8];
      if (sum_here & (sum_pos == 6'(i - 1))) beat_patched[8*i +: 8] = new_sum[7:0];
      if (udp_here & (udp_pos[5:0] == 6'(i))) beat_patched[8*i +: 8] = new_udp[15:8];
      if (udp_here & (udp_pos[5:0] == 6'(i - 1))) beat_patched[8*i +: 8] = new_udp[7:0];
      if (zero_here & (zero_pos[5:0] == 6'(i))) beat_patched[8*i +: 8] = 8'h00;
      if (zero_here & (zero_pos[5:0] == 6'(i - 1))) beat_patched[8*i +: 8] = 8'h00;
    end
  end

endmodule
