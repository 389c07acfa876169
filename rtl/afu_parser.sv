// Header parser: one descriptor per packet from its first two beats.
// Stage 1 finds the VLAN tags and picks the layer 3 bytes out of beat 0,
// stage 2 checks IPv4 or IPv6 and places UDP, and stage 3 reads the receive
// header at ins = l4 + 8 out of a window of beats 0 and 1. With consecutive
// beats the descriptor is pushed three cycles after beat 0 is in the ingress
// register. If beat 1 is late, stage 2 holds until it has arrived. Each stage's
// registers load behind a clock gate of their own.
module afu_parser
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  input  logic         beat_dir,
  input  logic [13:0]  beat_len,
  input  logic [8:0]   beat_sa,

  output logic         desc_push,
  output desc_t        desc,
  output logic         busy
);

  localparam int WINDOW_LOW = 42;
  localparam int WINDOW_HIGH = 92;

  function automatic logic [7:0] byte_at(input logic [511:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic is_tag(input logic [15:0] ether_type);
    return ether_type == 16'h8100 || ether_type == 16'h88A8;
  endfunction

  logic        first_beat;
  logic        want_second;
  logic        second_ready;

  // Stage 1
  logic [15:0] type_outer;
  logic [15:0] type_middle;
  logic [15:0] type_inner;
  logic [1:0]  vlans;
  logic [15:0] l3_type;
  logic [7:0]  l3_byte0;
  logic [7:0]  l3_byte6;
  logic [7:0]  l3_byte7;
  logic [7:0]  l3_byte9;

  logic        s1_valid;
  logic        s1_l2_ok;
  logic        s1_ipv4;
  logic        s1_ipv6;
  logic [1:0]  s1_vlans;
  logic [7:0]  s1_byte0;
  logic [7:0]  s1_byte6;
  logic [7:0]  s1_byte7;
  logic [7:0]  s1_byte9;
  logic [13:0] s1_len;
  logic        s1_dir;
  logic [8:0]  s1_sa;

  // Stage 2
  logic        ipv4_ok;
  logic        ipv6_ok;
  logic [6:0]  l3;
  logic [6:0]  l4;

  logic        s2_valid;
  logic        s2_layers_ok;
  logic        s2_ipv6;
  logic [1:0]  s2_vlans;
  logic [3:0]  s2_ihl;
  logic [6:0]  s2_l4;
  logic [13:0] s2_len;
  logic        s2_dir;
  logic [8:0]  s2_sa;

  // Stage 3
  logic [WINDOW_HIGH:WINDOW_LOW][7:0] window;
  logic        fire;
  logic [2:0]  rx_format;
  logic [8:0]  rx_sa;

  assign first_beat = beat_valid & beat_first;

  // VLAN tags and layer 3 type
  assign type_outer = {byte_at(beat_data, 12), byte_at(beat_data, 13)};
  assign type_middle = {byte_at(beat_data, 16), byte_at(beat_data, 17)};
  assign type_inner = {byte_at(beat_data, 20), byte_at(beat_data, 21)};

  always_comb begin
    if (!is_tag(type_outer)) begin
      vlans = 2'd0;
      l3_type = type_outer;
      l3_byte0 = byte_at(beat_data, 14);
      l3_byte6 = byte_at(beat_data, 20);
      l3_byte7 = byte_at(beat_data, 21);
      l3_byte9 = byte_at(beat_data, 23);
    end else if (!is_tag(type_middle)) begin
      vlans = 2'd1;
      l3_type = type_middle;
      l3_byte0 = byte_at(beat_data, 18);
      l3_byte6 = byte_at(beat_data, 24);
      l3_byte7 = byte_at(beat_data, 25);
      l3_byte9 = byte_at(beat_data, 27);
    end else begin
      vlans = 2'd2;
      l3_type = type_inner;
      l3_byte0 = byte_at(beat_data, 22);
      l3_byte6 = byte_at(beat_data, 28);
      l3_byte7 = byte_at(beat_data, 29);
      l3_byte9 = byte_at(beat_data, 31);
    end
  end

  logic        s1_clk;

  afu_clock_gate u_s1_gate (.clk(clk[CTRL_GROUP]), .en(first_beat), .test_en(scan_en), .gclk(s1_clk));

  // A third tag fails here because its TPID is neither IP type
  always_ff @(posedge s1_clk) begin
    s1_l2_ok <= l3_type == 16'h0800 || l3_type == 16'h86DD;
    s1_ipv4 <= l3_type == 16'h0800;
    s1_ipv6 <= l3_type == 16'h86DD;
    s1_vlans <= vlans;
    s1_byte0 <= l3_byte0;
    s1_byte6 <= l3_byte6;
    s1_byte7 <= l3_byte7;
    s1_byte9 <= l3_byte9;
    s1_len <= beat_len;
    s1_dir <= beat_dir;
    s1_sa <= beat_sa;
  end

  // IP checks and UDP offset
  assign ipv4_ok = s1_ipv4
                 && s1_byte0[7:4] == 4'd4
                 && s1_byte0[3:0] >= 4'd5
                 && s1_byte9 == 8'd17
                 && !s1_byte6[5]
                 && s1_byte6[4:0] == 5'd0
                 && s1_byte7 == 8'd0;
  assign ipv6_ok = s1_ipv6 && s1_byte0[7:4] == 4'd6 && s1_byte6 == 8'd17;

  assign l3 = 7'd14 + {3'd0, s1_vlans, 2'd0};
  assign l4 = l3 + (s1_ipv6 ? 7'd40 : {1'b0, s1_byte0[3:0], 2'd0});

  logic        s2_clk;

  afu_clock_gate u_s2_gate (.clk(clk[CTRL_GROUP]), .en(s1_valid), .test_en(scan_en), .gclk(s2_clk));

  always_ff @(posedge s2_clk) begin
    s2_layers_ok <= s1_l2_ok & (ipv4_ok | ipv6_ok);
    s2_ipv6 <= s1_ipv6;
    s2_vlans <= s1_vlans;
    s2_ihl <= s1_ipv6 ? 4'd0 : s1_byte0[3:0];
    s2_l4 <= l4;
    s2_len <= s1_len;
    s2_dir <= s1_dir;
    s2_sa <= s1_sa;
  end

  // Header window, bytes 42 to 92 of the packet, one block per source lane.
  // A one-beat packet has zeros in place of beat 1. Beat 0 fills lanes 2 and 3
  // and beat 1 lanes 0 and 1, each behind the gate of its group.
  logic [47:42][7:0] window_lane2;
  logic [63:48][7:0] window_lane3;
  logic [79:64][7:0] window_lane0;
  logic [92:80][7:0] window_lane1;
  logic              load_second;
  logic [3:0]        window_clk;

  assign load_second = want_second & beat_valid | first_beat & beat_last;

  for (genvar g = 0; g < 4; g++) begin : g_window
    afu_clock_gate u_window_gate (
      .clk    (clk[g]),
      .en     (g >= 2 ? first_beat : load_second),
      .test_en(scan_en),
      .gclk   (window_clk[g])
    );
  end

  always_ff @(posedge window_clk[2]) window_lane2 <= beat_data[8*42 +: 8*6];
  always_ff @(posedge window_clk[3]) window_lane3 <= beat_data[8*48 +: 8*16];
  always_ff @(posedge window_clk[0]) window_lane0 <= beat_first ? '0 : beat_data[0 +: 8*16];
  always_ff @(posedge window_clk[1]) window_lane1 <= beat_first ? '0 : beat_data[8*16 +: 8*13];

  assign window = {window_lane1, window_lane0, window_lane3, window_lane2};

  // Receive header at ins = l4 + 8, always an even offset
  always_comb begin
    rx_format = '0;
    rx_sa = '0;
    for (int ins = WINDOW_LOW; ins <= WINDOW_HIGH - 2; ins += 2) begin
      if (s2_l4 == 7'(ins - 8)) begin
        rx_format = window[ins][2:0];
        rx_sa = {window[ins + 1][0], window[ins + 2]};
      end
    end
  end

  assign fire = s2_valid & second_ready;

  logic        desc_clk;

  afu_clock_gate u_desc_gate (.clk(clk[CTRL_GROUP]), .en(fire), .test_en(scan_en), .gclk(desc_clk));

  always_ff @(posedge desc_clk) begin
    desc.reserved <= '0;
    desc.len <= s2_len;
    desc.dir <= s2_dir;
    desc.sa <= s2_sa;
    desc.layers_ok <= s2_layers_ok;
    desc.ipv6 <= s2_ipv6;
    desc.vlans <= s2_vlans;
    desc.ihl <= s2_ihl;
    desc.l4 <= s2_l4;
    desc.rx_format <= rx_format;
    desc.rx_sa <= rx_sa;
  end

  // Control
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      want_second <= 1'b0;
      second_ready <= 1'b0;
      desc_push <= 1'b0;
    end else begin
      s1_valid <= first_beat;
      if (s1_valid) s2_valid <= 1'b1;
      else if (fire) s2_valid <= 1'b0;
      if (first_beat) want_second <= ~beat_last;
      else if (beat_valid) want_second <= 1'b0;
      if (load_second) second_ready <= 1'b1;
      else if (fire) second_ready <= 1'b0;
      desc_push <= fire;
    end
  end

  assign busy = s1_valid | s2_valid | want_second | second_ready | desc_push;

endmodule
