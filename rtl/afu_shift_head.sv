// Head shifter: turns n_in input beats into n_out output beats.
// A window of three input beats (previous, current, next) feeds two shifted
// copies of the stream, copy A moved by P for the packet head and copy B moved
// by P+H (transmit) or P-H (receive) for the payload. The merge stage then
// takes each output byte from A, the header, B or zero by its place against
// the packet edges, and adds keep, mask and trailer marks. A packet's last
// output beat is worked out while the slot after it sits in the next-beat
// register, so its tag and length error are at hand there.
// The window, shift and merge registers sit behind a clock gate per lane group,
// which the stage's load opens.
module afu_shift_head
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]    clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          adv,
  input  logic          move,

  // next-beat register, as read and as patched
  input  logic [511:0]  beat_next,
  input  logic [511:0]  beat_patched,

  // slot registers, aligned with the next-beat register
  input  logic          slot_valid,
  input  logic          slot_first,
  input  logic          slot_emit,
  input  logic          slot_last,
  input  logic          slot_end,
  input  logic          slot_error,
  input  logic          slot_crc_use,
  input  logic          pkt_bypass,
  input  logic          pkt_dir,
  input  logic          pkt_ipv6,
  input  logic [3:0]    pkt_shift_a,
  input  logic [6:0]    pkt_shift_b,
  input  logic [6:0]    pkt_seq_offset,
  input  logic [7:0]    pkt_tag_offset,
  input  logic [2:0]    pkt_format,
  input  logic [8:0]    pkt_sa,
  input  logic [63:0]   pkt_seq,
  input  logic [5:0]    pkt_trailer,
  input  logic [6:0]    edge_a,
  input  logic [6:0]    edge_a4,
  input  logic [6:0]    edge_b,
  input  logic [6:0]    edge_h,
  input  logic [6:0]    edge_e,
  input  logic [6:0]    edge_t,
  input  logic [6:0]    edge_l,
  input  logic [6:0]    edge_auth,
  input  logic [5:0]    edge_l3,
  input  logic [4:0]    header_word,

  // merged beat
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic [511:0]  out_data,
  output logic [63:0]   out_keep,
  output logic [127:0]  out_mask,
  output logic [63:0]   out_trailer,
  output logic          out_crc_use,
  output logic [5:0]    out_crc_pos,
  output logic [6:0]    out_edge_a4,
  output logic [6:0]    out_edge_t,
  output logic [8:0]    out_sa,
  output logic          out_dir,
  output logic [2:0]    out_format,
  output logic [63:0]   out_seq,
  output logic [127:0]  out_tag,
  output logic          out_error,

  output logic          busy
);

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        emit;
    logic        last;
    logic        last_slot;
    logic        error;
    logic        crc_use;
    logic        bypass;
    logic        dir;
    logic        ipv6;
    logic [3:0]  shift_a;
    logic [6:0]  shift_b;
    logic [6:0]  seq_offset;
    logic [7:0]  tag_offset;
    logic [2:0]  format;
    logic [8:0]  sa;
    logic [63:0] seq;
    logic [5:0]  trailer;
    logic [6:0]  edge_a;
    logic [6:0]  edge_a4;
    logic [6:0]  edge_b;
    logic [6:0]  edge_h;
    logic [6:0]  edge_e;
    logic [6:0]  edge_t;
    logic [6:0]  edge_l;
    logic [6:0]  edge_auth;
    logic [5:0]  edge_l3;
    logic [4:0]  header_word;
  } slot_t;

  // fields the merge stage still needs
  typedef struct packed {
    logic        first;
    logic        last;
    logic        crc_use;
    logic        bypass;
    logic        dir;
    logic        ipv6;
    logic [2:0]  format;
    logic [8:0]  sa;
    logic [63:0] seq;
    logic [5:0]  trailer;
    logic [6:0]  edge_a;
    logic [6:0]  edge_a4;
    logic [6:0]  edge_b;
    logic [6:0]  edge_h;
    logic [6:0]  edge_e;
    logic [6:0]  edge_t;
    logic [6:0]  edge_l;
    logic [6:0]  edge_auth;
    logic [5:0]  edge_l3;
    logic [4:0]  header_word;
  } merge_t;

  // B moves by -32 to +47 bytes, and the window reaches one beat either way
  localparam int MOVE_BACK = 32;
  localparam int MOVE_AHEAD = 15 + 32;

  logic   ctrl_clk;
  slot_t  slot_in;

  always_comb begin
    assert (MOVE_BACK <= SHIFT_REACH && MOVE_AHEAD < SHIFT_REACH);
  end

  assign ctrl_clk = clk[CTRL_GROUP];

  always_comb begin
    slot_in.valid = slot_valid;
    slot_in.first = slot_first;
    slot_in.emit = slot_emit;
    slot_in.last = slot_last;
    slot_in.last_slot = slot_end;
    slot_in.error = slot_error;
    slot_in.crc_use = slot_crc_use;
    slot_in.bypass = pkt_bypass;
    slot_in.dir = pkt_dir;
    slot_in.ipv6 = pkt_ipv6;
    slot_in.shift_a = pkt_shift_a;
    slot_in.shift_b = pkt_shift_b;
    slot_in.seq_offset = pkt_seq_offset;
    slot_in.tag_offset = pkt_tag_offset;
    slot_in.format = pkt_format;
    slot_in.sa = pkt_sa;
    slot_in.seq = pkt_seq;
    slot_in.trailer = pkt_trailer;
    slot_in.edge_a = edge_a;
    slot_in.edge_a4 = edge_a4;
    slot_in.edge_b = edge_b;
    slot_in.edge_h = edge_h;
    slot_in.edge_e = edge_e;
    slot_in.edge_t = edge_t;
    slot_in.edge_l = edge_l;
    slot_in.edge_auth = edge_auth;
    slot_in.edge_l3 = edge_l3;
    slot_in.header_word = header_word;
  end

  // window: current and previous beats
  logic [3:0]   window_clk;
  logic [511:0] current_q;
  logic [511:0] previous_q;
  slot_t        current;
  logic         fresh;

  for (genvar g = 0; g < 4; g++) begin : g_window
    afu_clock_gate u_window_gate (.clk(clk[g]), .en(move), .test_en(scan_en), .gclk(window_clk[g]));

    always_ff @(posedge window_clk[g]) begin
      current_q[128*g +: 128] <= beat_patched[128*g +: 128];
      previous_q[128*g +: 128] <= current_q[128*g +: 128];
    end
  end

  always_ff @(posedge window_clk[CTRL_GROUP]) current <= slot_in;

  // The window is worked on once, in the first advancing cycle after it moved
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) fresh <= 1'b0;
    else if (move) fresh <= 1'b1;
    else if (adv) fresh <= 1'b0;
  end

  // shifted copies
  logic [1535:0] window;
  logic [1663:0] window_padded;
  logic [511:0]  copy_a;
  logic [511:0]  copy_b;

  // Only payload and header bytes are taken from the next beat, so it enters
  // the window unpatched to keep the patch adders off the shifter paths.
  assign window = {beat_next, current_q, previous_q};

  // Copy B and the sequence number are read through 16 zero bytes past the
  // window. Real packets stay inside it, but the 7-bit offsets can reach further.
  assign window_padded = {128'b0, window};
  assign copy_a = window[8 * (7'd64 - {3'b0, current.shift_a}) +: 512];
  assign copy_b = window_padded[8 * (8'd17 + {1'b0, current.shift_b}) +: 512];

  // receive sequence number, from input bytes ins+4 on
  logic [63:0] seq_bytes;
  logic [63:0] rx_seq;

  assign seq_bytes = window_padded[512 + 8 * current.seq_offset +: 64];

  always_comb begin
    if (current.format == 3'd1) begin
      rx_seq = {32'b0, seq_bytes[7:0], seq_bytes[15:8], seq_bytes[23:16], seq_bytes[31:24]};
    end else begin
      rx_seq = {seq_bytes[7:0], seq_bytes[15:8], seq_bytes[23:16], seq_bytes[31:24],
                seq_bytes[39:32], seq_bytes[47:40], seq_bytes[55:48], seq_bytes[63:56]};
    end
  end

  // shift stage
  logic [3:0]   shift_clk;
  logic [511:0] shift_a_q;
  logic [511:0] shift_b_q;
  merge_t       shifted;
  logic         shift_valid;
  logic [127:0] tag_window;
  logic [63:0]  shift_seq;
  logic [127:0] shift_tag;
  logic         shift_error;
  logic         take;

  assign take = adv & fresh & current.valid & current.emit;

  for (genvar g = 0; g < 4; g++) begin : g_shift
    afu_clock_gate u_shift_gate (.clk(clk[g]), .en(take), .test_en(scan_en), .gclk(shift_clk[g]));

    always_ff @(posedge shift_clk[g]) begin
      shift_a_q[128*g +: 128] <= copy_a[128*g +: 128];
      shift_b_q[128*g +: 128] <= copy_b[128*g +: 128];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) shift_valid <= 1'b0;
    else if (adv) shift_valid <= take;
  end

  always_ff @(posedge shift_clk[CTRL_GROUP]) begin
    shifted.first <= current.first;
    shifted.last <= current.last;
    shifted.crc_use <= current.crc_use;
    shifted.bypass <= current.bypass;
    shifted.dir <= current.dir;
    shifted.ipv6 <= current.ipv6;
    shifted.format <= current.format;
    shifted.sa <= current.sa;
    shifted.seq <= current.seq;
    shifted.trailer <= current.trailer;
    shifted.edge_a <= current.edge_a;
    shifted.edge_a4 <= current.edge_a4;
    shifted.edge_b <= current.edge_b;
    shifted.edge_h <= current.edge_h;
    shifted.edge_e <= current.edge_e;
    shifted.edge_t <= current.edge_t;
    shifted.edge_l <= current.edge_l;
    shifted.edge_auth <= current.edge_auth;
    shifted.edge_l3 <= current.edge_l3;
    shifted.header_word <= current.header_word;
    shift_seq <= (current.bypass | ~current.dir) ? current.seq : rx_seq;
    shift_tag <= (current.last & current.dir & ~current.bypass) ? tag_window : 128'd0;
    shift_error <= current.last & (current.bypass | current.error | (slot_valid & slot_error & ~current.last_slot));
  end

  // merge stage
  logic [511:0] header;
  logic [127:0] mask;
  logic [63:0]  trailer;
  logic [511:0] merged;
  logic [63:0]  keep;

  afu_header_build u_header (
    .format      (shifted.format),
    .sa          (shifted.sa),
    .seq         (shifted.seq),
    .header_word (shifted.header_word),
    .header      (header)
  );

  afu_mask u_mask (
    .first     (shifted.first),
    .bypass    (shifted.bypass),
    .ipv6      (shifted.ipv6),
    .edge_a    (shifted.edge_a),
    .edge_b    (shifted.edge_b),
    .edge_h    (shifted.edge_h),
    .edge_e    (shifted.edge_e),
    .edge_t    (shifted.edge_t),
    .edge_auth (shifted.edge_auth),
    .edge_l3   (shifted.edge_l3),
    .mask      (mask)
  );

  // The tag is picked from the window in the shift stage, the trailer marks
  // belong to the merge stage.
  afu_shift_tail u_tail (
    .window     (window),
    .tag_offset (current.tag_offset),
    .crc_enable (~shifted.bypass),
    .edge_t     (shifted.edge_t),
    .edge_l     (shifted.edge_l),
    .tag        (tag_window),
    .trailer    (trailer)
  );

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (7'(i) < shifted.edge_a) merged[8*i +: 8] = 8'h00;
      else if (7'(i) < shifted.edge_b) merged[8*i +: 8] = shift_a_q[8*i +: 8];
      else if (7'(i) < shifted.edge_h) merged[8*i +: 8] = header[8*i +: 8];
      else if (7'(i) < shifted.edge_e) merged[8*i +: 8] = shift_b_q[8*i +: 8];
      else merged[8*i +: 8] = 8'h00;
      keep[i] = (7'(i) >= shifted.edge_a) & (7'(i) < shifted.edge_l);
    end
  end

  logic [3:0] merge_clk;
  logic       merge_load;

  assign merge_load = adv & shift_valid;

  for (genvar g = 0; g < 4; g++) begin : g_merge
    afu_clock_gate u_merge_gate (.clk(clk[g]), .en(merge_load), .test_en(scan_en), .gclk(merge_clk[g]));

    always_ff @(posedge merge_clk[g]) begin
      out_data[128*g +: 128] <= merged[128*g +: 128];
      out_keep[16*g +: 16] <= keep[16*g +: 16];
      out_mask[32*g +: 32] <= mask[32*g +: 32];
      out_trailer[16*g +: 16] <= trailer[16*g +: 16];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) out_valid <= 1'b0;
    else if (adv) out_valid <= shift_valid;
  end

  always_ff @(posedge merge_clk[CTRL_GROUP]) begin
    out_first <= shifted.first;
    out_last <= shifted.last;
    out_crc_use <= shifted.crc_use;
    out_crc_pos <= shifted.trailer;
    out_edge_a4 <= shifted.edge_a4;
    out_edge_t <= shifted.edge_t;
    out_sa <= shifted.sa;
    out_dir <= shifted.dir;
    out_format <= shifted.format;
    out_seq <= shift_seq;
    out_tag <= shift_tag;
    out_error <= shift_error;
  end

  assign busy = (fresh & current.valid) | shift_valid | out_valid;

endmodule
