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

  // Sums, as Kogge-Stone trees
  // The first three take rd_data, which comes late from the FIFO. The tree nodes
  // are kept, or synthesis trades their depth back for area. The one's complement
  // sums (first half of the checksum, new checksum) wrap the tree around, which
  // folds the end-around carry into the same four levels.
  logic [15:0] new_len;
  logic [15:0] sum_part;
  logic [15:0] new_udp;
  logic [15:0] add_a [4];
  logic [15:0] add_b [4];
  logic [15:0] add_sum [4];

  assign add_a[0] = old_len;
  assign add_b[0] = next_delta;
  assign add_a[1] = ~old_sum;
  assign add_b[1] = ~old_len;
  assign add_a[2] = old_udp;
  assign add_b[2] = next_delta;
  assign add_a[3] = sum_part;
  assign add_b[3] = new_len;

  for (genvar k = 0; k < 4; k++) begin : g_add
    localparam bit END_AROUND = k % 2 == 1;

    (* keep *) logic [15:0] carry_g [5];
    (* keep *) logic [15:0] carry_t [4];
    logic [15:0] half_sum;

    assign half_sum = add_a[k] ^ add_b[k];
    assign carry_g[0] = add_a[k] & add_b[k];
    assign carry_t[0] = add_a[k] | add_b[k];

    for (genvar level = 1; level < 5; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 16; i++) begin : g_bit
        if (i >= SPAN || END_AROUND) begin : g_join
          localparam int J = (i - SPAN + 16) % 16;
          assign carry_g[level][i] = carry_g[level - 1][i] | carry_t[level - 1][i] & carry_g[level - 1][J];
          if (level < 4) begin : g_transmit
            assign carry_t[level][i] = carry_t[level - 1][i] & carry_t[level - 1][J];
          end
        end else begin : g_pass
          assign carry_g[level][i] = carry_g[level - 1][i];
          if (level < 4) begin : g_transmit
            assign carry_t[level][i] = carry_t[level - 1][i];
          end
        end
      end
    end

    assign add_sum[k] = half_sum ^ {carry_g[4][14:0], END_AROUND & carry_g[4][15]};
  end

  // beat register, behind a gate per lane group
  logic [3:0]   move_clk;
  logic [511:0] beat_q;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    afu_clock_gate u_move_gate (.clk(clk[g]), .en(move), .test_en(scan_en), .gclk(move_clk[g]));

    always_ff @(posedge move_clk[g]) beat_q[128*g +: 128] <= rd_data[128*g +: 128];
  end

  // new length and UDP length, first half of the checksum
  always_ff @(posedge move_clk[CTRL_GROUP]) begin
    new_len <= add_sum[0];
    sum_part <= add_sum[1];
    new_udp <= add_sum[2];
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

  assign new_sum = ~add_sum[3];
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
