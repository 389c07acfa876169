// Back end: set-up, SA table, patch, head shift, merge, CRC and egress
module afu_back_end
  import afu_pkg::*;
#(
  parameter int SETUP_GROUP = 0,
  parameter logic [7:0] SETUP_QUEUE_GROUPS = 8'b10_01_00_00,
  parameter int SA_GROUP = 1,
  parameter int EGRESS_GROUP = 2,
  parameter int CRC_GROUP = 2,
  parameter int SHIFT_GROUP = 3,
  parameter int PATCH_GROUP = 3
) (
  input  logic [3:0]    clk_back,
  input  logic [3:0]    clk_fifo,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          phase,

  // FIFO read port
  input  logic          rd_valid,
  input  logic [511:0]  rd_data,
  output logic          rd_take,
  output logic          rd_take_last,
  input  logic          fifo_empty,

  // descriptor and end status
  input  logic          desc_valid,
  input  desc_t         desc_head,
  output logic          desc_pop,
  input  logic          status_valid,
  input  logic          status_len_error_head,
  output logic          status_pop,

  // ingress first beat
  input  logic          peek_valid,
  input  logic [8:0]    peek_sa,

  // SA command
  input  logic          sa_cmd_valid,
  input  logic          sa_cmd_write,
  input  logic          sa_cmd_keep_seq,
  input  logic [8:0]    sa_cmd_index,
  input  logic [127:0]  sa_cmd_data,
  output logic          sa_cmd_done,
  output logic [127:0]  sa_cmd_rdata,

  // MBIST
  input  logic          mbist_active,
  input  logic          mbist_ce,
  input  logic          mbist_we,
  input  logic [7:0]    mbist_addr,
  input  logic          mbist_data,
  input  logic          mbist_check,
  input  logic          mbist_expect,
  input  logic          mbist_clear,
  output logic [1:0]    mbist_fail,

  // egress stream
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

  output logic          busy,
  output logic          sa_busy,
  output logic          idle
);

  logic         adv;

  // set-up and SA table
  logic         lookup_ready;
  logic         lookup_valid;
  logic [8:0]   lookup_index;
  sa_entry_t    lookup_entry;
  logic         peek_entry_valid;
  logic [8:0]   peek_entry_index;
  sa_entry_t    peek_entry;
  logic         peek_take;
  logic         writeback_valid;
  logic         writeback_window;
  logic [8:0]   writeback_index;
  sa_entry_t    writeback_entry;
  logic         setup_idle;
  logic         setup_busy;

  logic         next_ipv6;
  logic [4:0]   next_l3;
  logic [6:0]   next_l4;
  logic [15:0]  next_delta;

  logic         move;
  logic         slot_valid;
  logic         slot_first;
  logic         slot_second;
  logic         slot_emit;
  logic         slot_last;
  logic         slot_end;
  logic         slot_error;
  logic         slot_crc_use;
  logic         pkt_bypass;
  logic         pkt_dir_slot;
  logic         pkt_ipv6;
  logic [4:0]   pkt_l3;
  logic [6:0]   pkt_l4;
  logic [3:0]   pkt_shift_a;
  logic [6:0]   pkt_shift_b;
  logic [6:0]   pkt_seq_offset;
  logic [7:0]   pkt_tag_offset;
  logic [2:0]   pkt_format;
  logic [8:0]   pkt_sa;
  logic [63:0]  pkt_seq;
  logic [5:0]   pkt_trailer;
  logic [6:0]   edge_a;
  logic [6:0]   edge_a4;
  logic [6:0]   edge_b;
  logic [6:0]   edge_h;
  logic [6:0]   edge_e;
  logic [6:0]   edge_t;
  logic [6:0]   edge_l;
  logic [6:0]   edge_auth;
  logic [5:0]   edge_l3;
  logic [4:0]   header_word;

  afu_packet_setup #(.CTRL_GROUP(SETUP_GROUP), .QUEUE_GROUPS(SETUP_QUEUE_GROUPS)) u_setup (
    .clk                   (clk_back),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .phase                 (phase),
    .adv                   (adv),
    .desc_valid            (desc_valid),
    .desc_head             (desc_head),
    .desc_pop              (desc_pop),
    .status_valid          (status_valid),
    .status_len_error_head (status_len_error_head),
    .status_pop            (status_pop),
    .rd_valid              (rd_valid),
    .rd_take               (rd_take),
    .rd_take_last          (rd_take_last),
    .lookup_ready          (lookup_ready),
    .lookup_valid          (lookup_valid),
    .lookup_index          (lookup_index),
    .lookup_entry          (lookup_entry),
    .peek_entry_valid      (peek_entry_valid),
    .peek_entry_index      (peek_entry_index),
    .peek_entry            (peek_entry),
    .peek_take             (peek_take),
    .writeback_valid       (writeback_valid),
    .writeback_window      (writeback_window),
    .writeback_index       (writeback_index),
    .writeback_entry       (writeback_entry),
    .setup_idle            (setup_idle),
    .next_ipv6             (next_ipv6),
    .next_l3               (next_l3),
    .next_l4               (next_l4),
    .next_delta            (next_delta),
    .move                  (move),
    .slot_valid            (slot_valid),
    .slot_first            (slot_first),
    .slot_second           (slot_second),
    .slot_emit             (slot_emit),
    .slot_last             (slot_last),
    .slot_end              (slot_end),
    .slot_error            (slot_error),
    .slot_crc_use          (slot_crc_use),
    .pkt_bypass            (pkt_bypass),
    .pkt_dir               (pkt_dir_slot),
    .pkt_ipv6              (pkt_ipv6),
    .pkt_l3                (pkt_l3),
    .pkt_l4                (pkt_l4),
    .pkt_shift_a           (pkt_shift_a),
    .pkt_shift_b           (pkt_shift_b),
    .pkt_seq_offset        (pkt_seq_offset),
    .pkt_tag_offset        (pkt_tag_offset),
    .pkt_format            (pkt_format),
    .pkt_sa                (pkt_sa),
    .pkt_seq               (pkt_seq),
    .pkt_trailer           (pkt_trailer),
    .edge_a                (edge_a),
    .edge_a4               (edge_a4),
    .edge_b                (edge_b),
    .edge_h                (edge_h),
    .edge_e                (edge_e),
    .edge_t                (edge_t),
    .edge_l                (edge_l),
    .edge_auth             (edge_auth),
    .edge_l3               (edge_l3),
    .header_word           (header_word),
    .busy                  (setup_busy)
  );

  afu_sa_table #(.CTRL_GROUP(SA_GROUP)) u_sa_table (
    .clk              (clk_fifo),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .lookup_ready     (lookup_ready),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_entry     (lookup_entry),
    .setup_idle       (setup_idle),
    .desc_pop         (desc_pop),
    .desc_valid       (desc_valid),
    .fifo_empty       (fifo_empty),
    .peek_entry_valid (peek_entry_valid),
    .peek_entry_index (peek_entry_index),
    .peek_entry       (peek_entry),
    .peek_take        (peek_take),
    .writeback_valid  (writeback_valid),
    .writeback_window (writeback_window),
    .writeback_index  (writeback_index),
    .writeback_entry  (writeback_entry),
    .peek_valid       (peek_valid),
    .peek_sa          (peek_sa),
    .sa_cmd_valid     (sa_cmd_valid),
    .sa_cmd_write     (sa_cmd_write),
    .sa_cmd_keep_seq  (sa_cmd_keep_seq),
    .sa_cmd_index     (sa_cmd_index),
    .sa_cmd_data      (sa_cmd_data),
    .sa_cmd_done      (sa_cmd_done),
    .sa_cmd_rdata     (sa_cmd_rdata),
    .mbist_active     (mbist_active),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_check      (mbist_check),
    .mbist_expect     (mbist_expect),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (mbist_fail),
    .busy             (sa_busy)
  );

  // patch and head shift
  logic [511:0] beat_next;
  logic [511:0] beat_patched;

  afu_len_patch #(.CTRL_GROUP(PATCH_GROUP)) u_len_patch (
    .clk          (clk_back),
    .scan_en      (scan_en),
    .move         (move),
    .rd_data      (rd_data),
    .next_ipv6    (next_ipv6),
    .next_l3      (next_l3),
    .next_l4      (next_l4),
    .next_delta   (next_delta),
    .slot_first   (slot_first),
    .slot_second  (slot_second),
    .pkt_bypass   (pkt_bypass),
    .pkt_ipv6     (pkt_ipv6),
    .pkt_l3       (pkt_l3),
    .pkt_l4       (pkt_l4),
    .beat_next    (beat_next),
    .beat_patched (beat_patched)
  );

  logic         merge_valid;
  logic         merge_first;
  logic         merge_last;
  logic [511:0] merge_data;
  logic [63:0]  merge_keep;
  logic [127:0] merge_mask;
  logic [63:0]  merge_trailer;
  logic         merge_crc_use;
  logic [5:0]   merge_crc_pos;
  logic [6:0]   merge_edge_a4;
  logic [6:0]   merge_edge_t;
  logic [8:0]   merge_sa;
  logic         merge_dir;
  logic [2:0]   merge_format;
  logic [63:0]  merge_seq;
  logic [127:0] merge_tag;
  logic         merge_error;
  logic         shift_busy;

  afu_shift_head #(.CTRL_GROUP(SHIFT_GROUP)) u_shift_head (
    .clk            (clk_back),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adv            (adv),
    .move           (move),
    .beat_next      (beat_next),
    .beat_patched   (beat_patched),
    .slot_valid     (slot_valid),
    .slot_first     (slot_first),
    .slot_emit      (slot_emit),
    .slot_last      (slot_last),
    .slot_end       (slot_end),
    .slot_error     (slot_error),
    .slot_crc_use   (slot_crc_use),
    .pkt_bypass     (pkt_bypass),
    .pkt_dir        (pkt_dir_slot),
    .pkt_ipv6       (pkt_ipv6),
    .pkt_shift_a    (pkt_shift_a),
    .pkt_shift_b    (pkt_shift_b),
    .pkt_seq_offset (pkt_seq_offset),
    .pkt_tag_offset (pkt_tag_offset),
    .pkt_format     (pkt_format),
    .pkt_sa         (pkt_sa),
    .pkt_seq        (pkt_seq),
    .pkt_trailer    (pkt_trailer),
    .edge_a         (edge_a),
    .edge_a4        (edge_a4),
    .edge_b         (edge_b),
    .edge_h         (edge_h),
    .edge_e         (edge_e),
    .edge_t         (edge_t),
    .edge_l         (edge_l),
    .edge_auth      (edge_auth),
    .edge_l3        (edge_l3),
    .header_word    (header_word),
    .out_valid      (merge_valid),
    .out_first      (merge_first),
    .out_last       (merge_last),
    .out_data       (merge_data),
    .out_keep       (merge_keep),
    .out_mask       (merge_mask),
    .out_trailer    (merge_trailer),
    .out_crc_use    (merge_crc_use),
    .out_crc_pos    (merge_crc_pos),
    .out_edge_a4    (merge_edge_a4),
    .out_edge_t     (merge_edge_t),
    .out_sa         (merge_sa),
    .out_dir        (merge_dir),
    .out_format     (merge_format),
    .out_seq        (merge_seq),
    .out_tag        (merge_tag),
    .out_error      (merge_error),
    .busy           (shift_busy)
  );

  // CRC and egress
  logic         crc_valid;
  logic         crc_first;
  logic         crc_last;
  logic [511:0] crc_data;
  logic [63:0]  crc_keep;
  logic [127:0] crc_mask;
  logic [8:0]   crc_sa;
  logic         crc_dir;
  logic [2:0]   crc_format;
  logic [63:0]  crc_seq;
  logic [127:0] crc_tag;
  logic         crc_error;
  logic         crc_busy;
  logic         egress_busy;

  afu_len_crc #(.CTRL_GROUP(CRC_GROUP)) u_len_crc (
    .clk         (clk_back),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .adv         (adv),
    .in_valid    (merge_valid),
    .in_first    (merge_first),
    .in_last     (merge_last),
    .in_data     (merge_data),
    .in_keep     (merge_keep),
    .in_mask     (merge_mask),
    .in_trailer  (merge_trailer),
    .in_crc_use  (merge_crc_use),
    .in_crc_pos  (merge_crc_pos),
    .in_edge_a4  (merge_edge_a4),
    .in_edge_t   (merge_edge_t),
    .in_sa       (merge_sa),
    .in_dir      (merge_dir),
    .in_format   (merge_format),
    .in_seq      (merge_seq),
    .in_tag      (merge_tag),
    .in_error    (merge_error),
    .out_valid   (crc_valid),
    .out_first   (crc_first),
    .out_last    (crc_last),
    .out_data    (crc_data),
    .out_keep    (crc_keep),
    .out_mask    (crc_mask),
    .out_sa      (crc_sa),
    .out_dir     (crc_dir),
    .out_format  (crc_format),
    .out_seq     (crc_seq),
    .out_tag     (crc_tag),
    .out_error   (crc_error),
    .busy        (crc_busy)
  );

  afu_egress #(.CTRL_GROUP(EGRESS_GROUP)) u_egress (
    .clk              (clk_back),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .adv              (adv),
    .in_valid         (crc_valid),
    .in_first         (crc_first),
    .in_last          (crc_last),
    .in_data          (crc_data),
    .in_keep          (crc_keep),
    .in_mask          (crc_mask),
    .in_sa            (crc_sa),
    .in_dir           (crc_dir),
    .in_format        (crc_format),
    .in_seq           (crc_seq),
    .in_tag           (crc_tag),
    .in_error         (crc_error),
    .egr_tdata        (egr_tdata),
    .egr_tkeep        (egr_tkeep),
    .egr_tlast        (egr_tlast),
    .egr_tvalid       (egr_tvalid),
    .egr_tready       (egr_tready),
    .egr_tuser_mask   (egr_tuser_mask),
    .egr_tuser_sa     (egr_tuser_sa),
    .egr_tuser_dir    (egr_tuser_dir),
    .egr_tuser_seq    (egr_tuser_seq),
    .egr_tuser_format (egr_tuser_format),
    .egr_tuser_tag    (egr_tuser_tag),
    .egr_tuser_error  (egr_tuser_error),
    .pkt_done         (pkt_done),
    .pkt_dir          (pkt_dir),
    .pkt_error        (pkt_error),
    .busy             (egress_busy)
  );

  assign busy = setup_busy | shift_busy | crc_busy | egress_busy;
  assign idle = ~busy;

endmodule
