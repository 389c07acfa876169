// Egress register with a two-entry skid buffer.
// The back-end pipeline advances on adv, a registered "the skid has room", so
// egr_tready only reaches the output and skid enables. The first beat's packet
// fields are kept and repeated on every later beat of the packet.
module afu_egress #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]    clk,
  input  logic          rst_n,
  output logic          adv,

  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [511:0]  in_data,
  input  logic [63:0]   in_keep,
  input  logic [127:0]  in_mask,
  input  logic [8:0]    in_sa,
  input  logic          in_dir,
  input  logic [2:0]    in_format,
  input  logic [63:0]   in_seq,
  input  logic [127:0]  in_tag,
  input  logic          in_error,

  output logic [511:0]  egr_tdata,
  output logic [63:0]   egr_tkeep,
  output logic          egr_tlast,
  output logic          egr_tvalid,
  input  logic          egr_tready,
  output logic [127:0]  egr_tuser_mask,
  output logic [8:0]    egr_tuser_sa,
  output logic          egr_tuser_dir,
  output logic [63:0]   egr_tuser_seq,
  output logic [2:0]    egr_tuser_format,
  output logic [127:0]  egr_tuser_tag,
  output logic          egr_tuser_error,

  output logic          pkt_done,
  output logic          pkt_dir,
  output logic          pkt_error,

  output logic          busy
);

  typedef struct packed {
    logic         last;
    logic [8:0]   sa;
    logic         dir;
    logic [2:0]   format;
    logic [63:0]  seq;
    logic [127:0] tag;
    logic         error;
  } side_t;

  logic ctrl_clk;

  assign ctrl_clk = clk[CTRL_GROUP];

  // packet fields of the first beat
  logic        push;
  logic [8:0]  held_sa;
  logic        held_dir;
  logic [2:0]  held_format;
  logic [63:0] held_seq;
  side_t       side_in;

  assign push = adv & in_valid;

  always_ff @(posedge ctrl_clk) begin
    if (push & in_first) begin
      held_sa <= in_sa;
      held_dir <= in_dir;
      held_format <= in_format;
      held_seq <= in_seq;
    end
  end

  always_comb begin
    side_in.last = in_last;
    side_in.sa = in_first ? in_sa : held_sa;
    side_in.dir = in_first ? in_dir : held_dir;
    side_in.format = in_first ? in_format : held_format;
    side_in.seq = in_first ? in_seq : held_seq;
    side_in.tag = in_last ? in_tag : 128'd0;
    side_in.error = in_last & in_error;
  end

  // occupancy of output register and skid
  logic       out_valid;
  logic [1:0] skid_count;
  logic       pop;
  logic       out_free;
  logic       load_out;
  logic       load_skid0;
  logic       load_skid1;
  logic       out_from_skid;
  logic       skid0_from_skid1;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  assign pop = out_valid & egr_tready;
  assign out_free = ~out_valid | egr_tready;
  assign out_from_skid = skid_count != 2'd0;
  assign load_out = out_free & (out_from_skid | push);

  always_comb begin
    load_skid0 = 1'b0;
    load_skid1 = 1'b0;
    skid0_from_skid1 = 1'b0;
    if (out_free & out_from_skid) begin
      skid0_from_skid1 = skid_count == 2'd2;
      load_skid0 = (skid_count == 2'd2) | (push & (skid_count == 2'd1));
      load_skid1 = push & (skid_count == 2'd2);
    end else if (!out_free) begin
      load_skid0 = push & (skid_count == 2'd0);
      load_skid1 = push & (skid_count == 2'd1);
    end
  end

  assign occupancy = {1'b0, out_valid} + skid_count;
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      adv <= 1'b0;
    end else begin
      if (out_free) out_valid <= out_from_skid | push;
      skid_count <= occupancy_next - {1'b0, (out_from_skid | push) | (out_valid & ~egr_tready)};
      adv <= occupancy_next != 2'd3;
    end
  end

  // beats
  logic [1:0][511:0] skid_data;
  logic [1:0][63:0]  skid_keep;
  logic [1:0][127:0] skid_mask;
  side_t        skid_side [2];
  side_t        out_side;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    always_ff @(posedge clk[g]) begin
      if (load_out) begin
        egr_tdata[128*g +: 128] <= out_from_skid ? skid_data[0][128*g +: 128] : in_data[128*g +: 128];
        egr_tkeep[16*g +: 16] <= out_from_skid ? skid_keep[0][16*g +: 16] : in_keep[16*g +: 16];
        egr_tuser_mask[32*g +: 32] <= out_from_skid ? skid_mask[0][32*g +: 32] : in_mask[32*g +: 32];
      end
      if (load_skid0) begin
        skid_data[0][128*g +: 128] <= skid0_from_skid1 ? skid_data[1][128*g +: 128] : in_data[128*g +: 128];
        skid_keep[0][16*g +: 16] <= skid0_from_skid1 ? skid_keep[1][16*g +: 16] : in_keep[16*g +: 16];
        skid_mask[0][32*g +: 32] <= skid0_from_skid1 ? skid_mask[1][32*g +: 32] : in_mask[32*g +: 32];
      end
      if (load_skid1) begin
        skid_data[1][128*g +: 128] <= in_data[128*g +: 128];
        skid_keep[1][16*g +: 16] <= in_keep[16*g +: 16];
        skid_mask[1][32*g +: 32] <= in_mask[32*g +: 32];
      end
    end
  end

  // tlast is reset apart from the rest of the side band, so that it is never unknown at the port
  logic        out_last;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) out_last <= 1'b0;
    else if (load_out) out_last <= out_from_skid ? skid_side[0].last : side_in.last;
  end

  always_ff @(posedge ctrl_clk) begin
    if (load_out) out_side <= out_from_skid ? skid_side[0] : side_in;
    if (load_skid0) skid_side[0] <= skid0_from_skid1 ? skid_side[1] : side_in;
    if (load_skid1) skid_side[1] <= side_in;
  end

  // The valid falls with the reset at once, without waiting for a clock edge
  assign egr_tvalid = out_valid & rst_n;
  assign egr_tlast = out_last;
  assign egr_tuser_sa = out_side.sa;
  assign egr_tuser_dir = out_side.dir;
  assign egr_tuser_seq = out_side.seq;
  assign egr_tuser_format = out_side.format;
  assign egr_tuser_tag = out_side.tag;
  assign egr_tuser_error = out_side.error;

  assign pkt_done = egr_tvalid & egr_tready & out_last;
  assign pkt_dir = out_side.dir;
  assign pkt_error = out_side.error;

  assign busy = out_valid | (skid_count != 2'd0);

endmodule
