// Packet set-up and beat sequencer of the back end.
// We pop a descriptor, look up its SA entry, decide bypass and work out every
// per-packet offset in two stages, then queue the result. The sequencer walks
// each queued packet through max(n_in, n_out, 2) beat slots, taking FIFO beats
// for the first n_in of them, and presents one slot a cycle to the datapath.
// The registers without a reset load behind clock gates of their own.
module afu_packet_setup
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0,
  // scan group of each parameter queue entry, two bits per entry
  parameter logic [7:0] QUEUE_GROUPS = 8'b00_00_00_00
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,
  input  logic         adv,

  // descriptor and end status
  input  logic         desc_valid,
  input  desc_t        desc_head,
  output logic         desc_pop,
  input  logic         status_valid,
  input  logic         status_len_error_head,
  output logic         status_pop,

  // FIFO read side
  input  logic         rd_valid,
  output logic         rd_take,
  output logic         rd_take_last,

  // SA table
  input  logic         lookup_ready,
  output logic         lookup_valid,
  output logic [8:0]   lookup_index,
  input  sa_entry_t    lookup_entry,
  input  logic         peek_entry_valid,
  input  logic [8:0]   peek_entry_index,
  input  sa_entry_t    peek_entry,
  output logic         peek_take,
  output logic         writeback_valid,
  output logic         writeback_window,
  output logic [8:0]   writeback_index,
  output sa_entry_t    writeback_entry,
  output logic         setup_idle,

  // packet of the next slot, for the patch unit
  output logic         next_ipv6,
  output logic [4:0]   next_l3,
  output logic [6:0]   next_l4,
  output logic [15:0]  next_delta,

  // beat slot, aligned with the first datapath register
  output logic         move,
  output logic         slot_valid,
  output logic         slot_first,
  output logic         slot_second,
  output logic         slot_emit,
  output logic         slot_last,
  output logic         slot_end,
  output logic         slot_error,
  output logic         slot_crc_use,
  output logic         pkt_bypass,
  output logic         pkt_dir,
  output logic         pkt_ipv6,
  output logic [4:0]   pkt_l3,
  output logic [6:0]   pkt_l4,
  output logic [3:0]   pkt_shift_a,
  output logic [6:0]   pkt_shift_b,
  output logic [6:0]   pkt_seq_offset,
  output logic [7:0]   pkt_tag_offset,
  output logic [2:0]   pkt_format,
  output logic [8:0]   pkt_sa,
  output logic [63:0]  pkt_seq,
  output logic [5:0]   pkt_trailer,
  output logic [6:0]   edge_a,
  output logic [6:0]   edge_a4,
  output logic [6:0]   edge_b,
  output logic [6:0]   edge_h,
  output logic [6:0]   edge_e,
  output logic [6:0]   edge_t,
  output logic [6:0]   edge_l,
  output logic [6:0]   edge_auth,
  output logic [5:0]   edge_l3,
  output logic [4:0]   header_word,

  output logic         busy
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        bypass;
    logic        dir;
    logic        ipv6;
    logic [4:0]  l3;
    logic [6:0]  l4;
    logic [15:0] delta;
    logic [3:0]  shift_a;
    logic [6:0]  shift_b;
    logic [6:0]  seq_offset;
    logic [7:0]  tag_offset;
    logic [2:0]  format;
    logic [8:0]  sa;
    logic [63:0] seq;
    logic [5:0]  trailer;
    logic [7:0]  beats_in;
    logic [7:0]  beats_out;
    logic [7:0]  slots;
    logic [7:0]  crc_last;
    logic [13:0] pos_a;
    logic [13:0] pos_b;
    logic [13:0] pos_h;
    logic [13:0] pos_e;
    logic [13:0] pos_t;
    logic [13:0] pos_l;
    logic [13:0] pos_auth;
    logic [5:0]  pos_l3;
  } params_t;

  logic        ctrl_clk;

  assign ctrl_clk = clk[CTRL_GROUP];

  // descriptor pop and SA lookup
  logic        lookup_wait;
  logic        lookup_data;
  desc_t       desc_q;
  logic [2:0]  outstanding;
  logic        room;
  logic        peek_hit;
  logic        pop_now;
  logic        queue_pop;
  logic        lookup_pending;

  assign room = outstanding < 3'd4;
  assign peek_hit = peek_entry_valid & (peek_entry_index == desc_head.sa) & ~lookup_data;
  assign pop_now = desc_valid & room & lookup_ready & ~lookup_wait & (peek_hit | phase);
  assign desc_pop = pop_now;
  assign peek_take = pop_now & peek_hit;
  assign lookup_valid = pop_now & ~peek_hit;
  assign lookup_index = desc_head.sa;
  assign lookup_pending = lookup_wait | lookup_data;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      lookup_wait <= 1'b0;
      lookup_data <= 1'b0;
    end else begin
      lookup_wait <= lookup_valid;
      lookup_data <= lookup_wait;
    end
  end

  logic        pop_clk;

  afu_clock_gate u_pop_gate (.clk(ctrl_clk), .en(pop_now), .test_en(scan_en), .gclk(pop_clk));

  always_ff @(posedge pop_clk) desc_q <= desc_head;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) outstanding <= '0;
    else outstanding <= outstanding + {2'b0, pop_now} - {2'b0, queue_pop};
  end

  assign setup_idle = outstanding == '0;

  // entry stage: validity, bypass and write-back
  desc_t       desc_e;
  sa_entry_t   entry_e;
  logic        stage_e;
  logic        entry_ok;
  logic [5:0]  head_len;
  logic [6:0]  insert_e;
  logic [13:0] rx_need;
  logic        entry_last;
  logic        entry_stopped;
  logic        bypass_e;

  // A lookup's data and an early entry never meet in one cycle (peek_hit needs ~lookup_data), so the
  // stage selects by the registered lookup_data and keeps the pop decision out of the wide muxes.
  assign stage_e = peek_take | lookup_data;
  assign desc_e = lookup_data ? desc_q : desc_head;
  assign entry_e = lookup_data ? lookup_entry : peek_entry;

  assign entry_ok = (entry_e.format >= 3'd1) & (entry_e.format <= 3'd4) & (entry_e.tag_len == 8'd16);
  assign head_len = {entry_e.format, 3'b000};
  assign insert_e = desc_e.l4 + 7'd8;
  assign rx_need = {7'b0, insert_e} + {8'b0, head_len} + 14'd20;

  // The last sequence number is all ones in the bits that the header carries, and it is never sent.
  // A transmit packet that finds it is bypassed but still writes its entry back, with the number
  // unchanged. The write-back then follows the usual forward and CSR write rules, and the entry stays
  // stopped until a write without KEEP_SEQ.
  assign entry_last = (&entry_e.seq[31:0]) & ((entry_e.format == 3'd1) | (&entry_e.seq[63:32]));
  assign entry_stopped = ~desc_e.dir & entry_last;

  always_comb begin
    bypass_e = ~desc_e.layers_ok | ~entry_ok;
    if (!desc_e.dir) begin
      if (desc_e.len < {7'b0, insert_e} + 14'd4) bypass_e = 1'b1;
    end else begin
      if (desc_e.len < rx_need) bypass_e = 1'b1;
      if (desc_e.rx_format != entry_e.format) bypass_e = 1'b1;
      if (desc_e.rx_sa != desc_e.sa) bypass_e = 1'b1;
    end
  end

  assign writeback_valid = stage_e & ~desc_e.dir & ~bypass_e;
  // Registered cover of every cycle that can write back, for the SA table's update gate
  assign writeback_window = lookup_data | peek_entry_valid;
  assign writeback_index = desc_e.sa;

  always_comb begin
    writeback_entry = entry_e;
    writeback_entry.seq = entry_stopped ? entry_e.seq : entry_e.seq + 64'd1;
  end

  // offset stage registers
  logic        offset_clk;
  logic        stage_f;
  logic [13:0] len_f;
  logic        dir_f;
  logic [8:0]  sa_f;
  logic        ipv6_f;
  logic [1:0]  vlans_f;
  logic [6:0]  l4_f;
  logic        bypass_f;
  logic [2:0]  format_f;
  logic [63:0] seq_f;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) stage_f <= 1'b0;
    else stage_f <= stage_e;
  end

  afu_clock_gate u_offset_gate (.clk(ctrl_clk), .en(stage_e), .test_en(scan_en), .gclk(offset_clk));

  always_ff @(posedge offset_clk) begin
    len_f <= desc_e.len;
    dir_f <= desc_e.dir;
    sa_f <= desc_e.sa;
    ipv6_f <= desc_e.ipv6;
    vlans_f <= desc_e.vlans;
    l4_f <= desc_e.l4;
    bypass_f <= bypass_e | entry_stopped;
    format_f <= entry_e.format;
    seq_f <= entry_e.seq;
  end

  // offset stage
  params_t     next_params;
  logic [13:0] head_f;
  logic [13:0] insert_f;
  logic [13:0] l3_f;
  logic [13:0] pad_f;
  logic [13:0] out_len;
  logic [7:0]  beats_in_f;
  logic [7:0]  beats_out_f;

  always_comb begin
    head_f = {8'b0, format_f, 3'b000};
    insert_f = {7'b0, l4_f} + 14'd8;
    l3_f = 14'd14 + {10'b0, vlans_f, 2'b00};

    if (bypass_f) pad_f = '0;
    else if (!dir_f) pad_f = {10'b0, 4'(14'd0 - insert_f - head_f)};
    else pad_f = {10'b0, 4'(14'd0 - insert_f)};

    if (bypass_f) out_len = len_f;
    else if (!dir_f) out_len = pad_f + head_f + len_f + 14'd16;
    else out_len = pad_f + len_f - head_f - 14'd16;

    beats_in_f = 8'((len_f + 14'd63) >> 6);
    beats_out_f = 8'((out_len + 14'd63) >> 6);

    next_params = '0;
    next_params.bypass = bypass_f;
    next_params.dir = dir_f;
    next_params.ipv6 = ipv6_f;
    next_params.l3 = l3_f[4:0];
    next_params.l4 = l4_f;
    next_params.delta = dir_f ? 16'(16'd0 - {2'b0, head_f} - 16'd16) : 16'({2'b0, head_f} + 16'd16);
    next_params.shift_a = pad_f[3:0];
    next_params.shift_b = dir_f ? 7'(7'd47 - pad_f[6:0] + head_f[6:0]) : 7'(7'd47 - pad_f[6:0] - head_f[6:0]);
    next_params.seq_offset = 7'(insert_f + 14'd4);
    next_params.tag_offset = 8'(len_f + 14'd44 - {beats_out_f - 8'd1, 6'b0});
    next_params.format = bypass_f ? 3'd0 : format_f;
    next_params.sa = sa_f;
    next_params.seq = (bypass_f | dir_f) ? 64'd0 : seq_f;
    next_params.trailer = 6'(out_len - 14'd4);
    next_params.beats_in = beats_in_f;
    next_params.beats_out = beats_out_f;
    next_params.slots = (beats_in_f > beats_out_f) ? beats_in_f : beats_out_f;
    if (next_params.slots < 8'd2) next_params.slots = 8'd2;
    next_params.crc_last = 8'((out_len - 14'd5) >> 6);
    next_params.pos_a = pad_f;
    next_params.pos_l = out_len;
    if (bypass_f) begin
      next_params.pos_b = len_f;
      next_params.pos_h = len_f;
      next_params.pos_e = len_f;
      next_params.pos_t = len_f;
    end else begin
      next_params.pos_b = pad_f + insert_f;
      next_params.pos_h = dir_f ? pad_f + insert_f : pad_f + insert_f + head_f;
      next_params.pos_e = dir_f ? out_len - 14'd4 : out_len - 14'd20;
      next_params.pos_t = out_len - 14'd4;
    end
    next_params.pos_auth = pad_f + {7'b0, l4_f} + 14'd4;
    next_params.pos_l3 = 6'(pad_f + l3_f);
  end

  // parameter queue, with its head kept in a register
  params_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_read_next;
  logic [2:0]  queue_count;
  params_t     head;
  logic        head_valid;

  assign queue_read_next = queue_read + {1'b0, queue_pop};

  // The queue entries are spread over the scan groups to even out their flop counts
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = stage_f & (queue_write == 2'(entry));

    afu_clock_gate u_queue_gate (
      .clk    (clk[QUEUE_GROUPS[2 * entry +: 2]]),
      .en     (entry_write),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) queue[entry] <= next_params;
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (stage_f) queue_write <= queue_write + 2'd1;
      queue_read <= queue_read_next;
      queue_count <= queue_count + {2'b0, stage_f} - {2'b0, queue_pop};
    end
  end

  // The head changes only with a new entry or a pop. It keeps its old contents
  // through a core reset, and no slot is issued from it before the next entry
  // loads it.
  logic        head_load;
  logic        head_clk;

  assign head_load = stage_f | queue_pop;

  afu_clock_gate u_head_gate (.clk(ctrl_clk), .en(head_load), .test_en(scan_en), .gclk(head_clk));

  always_ff @(posedge head_clk) begin
    if (stage_f & (queue_count == {2'b0, queue_pop})) head <= next_params;
    else head <= queue[queue_read_next];
  end

  assign head_valid = queue_count != '0;

  // slot sequencer
  logic [7:0]  slot_next;
  logic [13:0] slot_base;
  logic        needs_beat;
  logic        last_beat;
  logic        issue_ok;
  logic        mid_packet;
  logic        issue;
  logic        error_hold;
  logic        error_now;

  assign needs_beat = slot_next < head.beats_in;
  assign last_beat = slot_next == head.beats_in - 8'd1;
  assign issue_ok = head_valid & (~needs_beat | (rd_valid & (~last_beat | status_valid)));
  assign mid_packet = head_valid & (slot_next != '0);
  assign move = adv & (issue_ok | ~mid_packet);
  assign issue = move & issue_ok;
  assign rd_take = issue & needs_beat;
  assign rd_take_last = issue & last_beat;
  assign status_pop = rd_take_last;
  assign queue_pop = issue & (slot_next == head.slots - 8'd1);
  assign error_now = last_beat ? status_len_error_head : error_hold;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      slot_next <= '0;
      slot_base <= '0;
      error_hold <= 1'b0;
    end else if (issue) begin
      if (queue_pop) begin
        slot_next <= '0;
        slot_base <= '0;
      end else begin
        slot_next <= slot_next + 8'd1;
        slot_base <= slot_base + 14'd64;
      end
      if (last_beat) error_hold <= status_len_error_head;
    end
  end

  assign next_ipv6 = head.ipv6;
  assign next_l3 = head.l3;
  assign next_l4 = head.l4;
  assign next_delta = head.delta;

  // beat edges, clamped to 0..64 within the slot's beat
  function automatic logic [6:0] beat_edge(input logic [13:0] position, input logic [13:0] base);
    logic [13:0] offset;
    offset = position - base;
    if (position <= base) return 7'd0;
    if (offset >= 14'd64) return 7'd64;
    return offset[6:0];
  endfunction

  logic [4:0]  header_offset;

  assign header_offset = 5'((head.pos_b - slot_base) >> 3);

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) slot_valid <= 1'b0;
    else if (move) slot_valid <= issue;
  end

  logic        issue_clk;

  afu_clock_gate u_issue_gate (.clk(ctrl_clk), .en(issue), .test_en(scan_en), .gclk(issue_clk));

  always_ff @(posedge issue_clk) begin
    slot_first <= slot_next == 8'd0;
    slot_second <= slot_next == 8'd1;
    slot_emit <= slot_next < head.beats_out;
    slot_last <= slot_next == head.beats_out - 8'd1;
    slot_end <= slot_next == head.slots - 8'd1;
    slot_error <= (slot_next >= head.beats_in - 8'd1) & error_now;
    slot_crc_use <= ~head.bypass & (slot_next <= head.crc_last);
    pkt_bypass <= head.bypass;
    pkt_dir <= head.dir;
    pkt_ipv6 <= head.ipv6;
    pkt_l3 <= head.l3;
    pkt_l4 <= head.l4;
    pkt_shift_a <= head.shift_a;
    pkt_shift_b <= head.shift_b;
    pkt_seq_offset <= head.seq_offset;
    pkt_tag_offset <= head.tag_offset;
    pkt_format <= head.format;
    pkt_sa <= head.sa;
    pkt_seq <= head.seq;
    pkt_trailer <= head.trailer;
    edge_a <= beat_edge(head.pos_a, slot_base);
    edge_a4 <= beat_edge(head.pos_a + 14'd4, slot_base);
    edge_b <= beat_edge(head.pos_b, slot_base);
    edge_h <= beat_edge(head.pos_h, slot_base);
    edge_e <= beat_edge(head.pos_e, slot_base);
    edge_t <= beat_edge(head.pos_t, slot_base);
    edge_l <= beat_edge(head.pos_l, slot_base);
    edge_auth <= beat_edge(head.pos_auth, slot_base);
    edge_l3 <= head.pos_l3;
    header_word <= header_offset;
  end

  assign busy = ~setup_idle | lookup_pending | stage_f | slot_valid;

endmodule
