// Egress register with a one-entry skid buffer.
// The back-end pipeline advances on adv, a register that is high while the skid is empty, so
// egr_tready only reaches the output register and the occupancy. Every pushed beat is written into
// the skid on a gated clock, and it stays there while the output register is held. The first
// beat's packet fields are kept and repeated on every later beat of the packet.
module afu_egress #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]    clk,
  input  logic          rst_n,
  input  logic          scan_en,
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
    side_in.sa = in_first ? in_sa : held_sa;
    side_in.dir = in_first ? in_dir : held_dir;
    side_in.format = in_first ? in_format : held_format;
    side_in.seq = in_first ? in_seq : held_seq;
    side_in.tag = in_last ? in_tag : 128'd0;
    side_in.error = in_last & in_error;
  end

  // occupancy of output register and skid
  // adv is set from the occupancy after the edge, so it already counts the beat pushed in this
  // cycle, and the pipeline never pushes into a full skid. A beat pushed while the output register
  // is held takes the skid, and adv falls at that edge. While egr_tready is high the occupancy stays
  // at one and adv stays high, so one skid entry keeps one beat a cycle.
  logic       out_valid;
  logic       skid_valid;
  logic       pop;
  logic       out_free;
  logic       load_out;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  assign pop = out_valid & egr_tready;
  assign out_free = ~out_valid | egr_tready;
  assign load_out = out_free & (skid_valid | push);

  assign occupancy = {1'b0, out_valid} + {1'b0, skid_valid};
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      adv <= 1'b0;
    end else begin
      out_valid <= occupancy_next != 2'd0;
      skid_valid <= occupancy_next == 2'd2;
      adv <= occupancy_next != 2'd2;
    end
  end

  // a push never meets a full skid
  skid_free: assert property (@(posedge ctrl_clk) disable iff (rst_n !== 1'b1) !(push && skid_valid));

  // skid clock gates
  // The skid loads on every push, whatever egr_tready does, so its enable comes from registers
  // alone. Nothing behind it has a reset, so it stays shut in a core reset like the other stage gates.
  logic [3:0] skid_clk;
  logic       skid_load;

  assign skid_load = push;

  for (genvar g = 0; g < 4; g++) begin : g_skid_gate
    afu_clock_gate u_clock_gate (
      .clk    (clk[g]),
      .en     (skid_load),
      .test_en(scan_en),
      .gclk   (skid_clk[g])
    );
  end

  // beats
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [127:0] skid_mask;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    always_ff @(posedge skid_clk[g]) begin
      skid_data[128*g +: 128] <= in_data[128*g +: 128];
      skid_keep[16*g +: 16] <= in_keep[16*g +: 16];
      skid_mask[32*g +: 32] <= in_mask[32*g +: 32];
    end

    always_ff @(posedge clk[g]) begin
      if (load_out) begin
        egr_tdata[128*g +: 128] <= skid_valid ? skid_data[128*g +: 128] : in_data[128*g +: 128];
        egr_tkeep[16*g +: 16] <= skid_valid ? skid_keep[16*g +: 16] : in_keep[16*g +: 16];
        egr_tuser_mask[32*g +: 32] <= skid_valid ? skid_mask[32*g +: 32] : in_mask[32*g +: 32];
      end
    end
  end

  // side band
  // The skid keeps only the fields that change from beat to beat. No beat is pushed while it holds
  // one, so the held packet fields still belong to the skid's beat when it moves on.
  logic         skid_last;
  logic [127:0] skid_tag;
  logic         skid_error;
  side_t        skid_side;
  side_t        out_side;

  always_ff @(posedge skid_clk[CTRL_GROUP]) begin
    skid_last <= in_last;
    skid_tag <= side_in.tag;
    skid_error <= side_in.error;
  end

  always_comb begin
    skid_side.sa = held_sa;
    skid_side.dir = held_dir;
    skid_side.format = held_format;
    skid_side.seq = held_seq;
    skid_side.tag = skid_tag;
    skid_side.error = skid_error;
  end

  always_ff @(posedge ctrl_clk) begin
    if (load_out) out_side <= skid_valid ? skid_side : side_in;
  end

  // tlast is reset apart from the rest of the side band, so that it is never unknown at the port
  logic out_last;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) out_last <= 1'b0;
    else if (load_out) out_last <= skid_valid ? skid_last : in_last;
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

  // The skid holds a beat only behind a full output register
  assign busy = out_valid;

endmodule
