// smaltite-afu top: clocks, resets, clock gates and the units.
// Each scan group g has its own root clock, clk_core in function and clk_test<g> in test, and below
// it three gated domains (front, fifo, back) besides the ungated one. The AXI4-Lite side runs on
// clk_csr, which test mode replaces by clk_test3, so its registers belong to scan group 3.
module afu
  import afu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_csr,
  input  logic         clk_test0,
  input  logic         clk_test1,
  input  logic         clk_test2,
  input  logic         clk_test3,
  input  logic         rst_core_n,
  input  logic         rst_csr_n,

  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic         ing_tuser_dir,
  input  logic [13:0]  ing_tuser_len,
  input  logic [8:0]   ing_tuser_sa,

  output logic [511:0] egr_tdata,
  output logic [63:0]  egr_tkeep,
  output logic         egr_tlast,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [127:0] egr_tuser_mask,
  output logic [8:0]   egr_tuser_sa,
  output logic         egr_tuser_dir,
  output logic [63:0]  egr_tuser_seq,
  output logic [2:0]   egr_tuser_format,
  output logic [127:0] egr_tuser_tag,
  output logic         egr_tuser_error,

  input  logic [15:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [15:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Control register groups, chosen to even out the flop count of the scan groups.
  // The back end takes one group for all its control registers (about 4,250 flops), so group 2
  // carries about twice as many flops as each of the others.
  localparam int INGRESS_GROUP = 2;
  localparam int PARSER_GROUP = 0;
  localparam int FIFO_GROUP = 3;
  localparam int DESC_GROUP = 3;
  localparam int BRIDGE_GROUP = 3;
  localparam int REGS_GROUP = 1;
  localparam int MBIST_GROUP = 2;
  localparam int TOP_GROUP = 0;

  logic [3:0]   clk_grp;
  logic [3:0]   clk_front;
  logic [3:0]   clk_fifo;
  logic [3:0]   clk_back;
  logic         clk_csr_grp;

  logic         rst_n;
  logic         rst_csr_sync_n;
  logic         phase;
  logic         reset_active;

  logic         front_enable;
  logic         fifo_enable;
  logic         back_enable;

  // ingress to the rest
  logic         ingress_close;
  logic         fifo_room;
  logic         desc_room;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [511:0] beat_data;
  logic         beat_dir;
  logic [13:0]  beat_len;
  logic [8:0]   beat_sa;
  logic         beat_len_error;
  logic         ingress_idle;

  logic         desc_push;
  desc_t        desc;
  logic         parser_busy;

  logic         fifo_rd_valid;
  logic [511:0] fifo_rd_data;
  logic         fifo_rd_take;
  logic         fifo_rd_take_last;
  logic         fifo_empty;
  logic         fifo_busy;

  logic         desc_valid;
  desc_t        desc_head;
  logic         desc_pop;
  logic         status_valid;
  logic         status_len_error_head;
  logic         status_pop;
  logic         desc_empty;
  logic         desc_busy;

  logic         back_busy;
  logic         sa_busy;
  logic         back_idle;
  logic         pkt_done;
  logic         pkt_dir;
  logic         pkt_error;

  logic         sa_cmd_valid;
  logic         sa_cmd_write;
  logic         sa_cmd_keep_seq;
  logic [8:0]   sa_cmd_index;
  logic [127:0] sa_cmd_data;
  logic         sa_cmd_done;
  logic [127:0] sa_cmd_rdata;

  // MBIST
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic [10:0]  mbist_fail;
  logic         mbist_active;
  logic         mbist_ce;
  logic         mbist_we;
  logic [7:0]   mbist_addr;
  logic         mbist_data;
  logic         mbist_check;
  logic         mbist_expect;
  logic         mbist_clear;

  // register access
  logic         bridge_load;
  logic         bridge_write;
  logic [15:2]  bridge_addr;
  logic [31:0]  bridge_wdata;
  logic [3:0]   bridge_wstrb;
  logic         bridge_start;
  logic         bridge_cancel;
  logic         bridge_idle;
  logic         bridge_done;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;
  logic         core_in_reset;
  logic         req_valid;
  logic         req_write;
  logic [15:2]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;

  // group clock muxes
  afu_clock_mux u_clock_mux0 (.clk_func(clk_core), .clk_test(clk_test0), .sel(scan_mode), .clk_out(clk_grp[0]));
  afu_clock_mux u_clock_mux1 (.clk_func(clk_core), .clk_test(clk_test1), .sel(scan_mode), .clk_out(clk_grp[1]));
  afu_clock_mux u_clock_mux2 (.clk_func(clk_core), .clk_test(clk_test2), .sel(scan_mode), .clk_out(clk_grp[2]));
  afu_clock_mux u_clock_mux3 (.clk_func(clk_core), .clk_test(clk_test3), .sel(scan_mode), .clk_out(clk_grp[3]));
  afu_clock_mux u_clock_mux_csr (.clk_func(clk_csr), .clk_test(clk_test3), .sel(scan_mode), .clk_out(clk_csr_grp));

  // resets
  afu_reset_sync u_reset_sync_core (
    .clk      (clk_grp[TOP_GROUP]),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  afu_reset_sync u_reset_sync_csr (
    .clk      (clk_csr_grp),
    .rst_in_n (rst_csr_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_csr_sync_n)
  );

  // Every gate is held open during a core reset, so the synchronous reset reaches all flops
  always_ff @(posedge clk_grp[TOP_GROUP]) begin
    reset_active <= !rst_n;
  end

  always_ff @(posedge clk_grp[TOP_GROUP]) begin
    if (!rst_n) phase <= 1'b0;
    else phase <= !phase;
  end

  // gate enables
  assign front_enable = beat_valid | parser_busy | reset_active;
  assign fifo_enable = beat_valid | parser_busy | fifo_busy | desc_busy | sa_busy | mbist_active | reset_active;
  assign back_enable = back_busy | desc_valid | !fifo_empty | reset_active;

  // root clock gates
  afu_clock_gate u_clock_gate_front0 (.clk(clk_grp[0]), .en(front_enable), .test_en(scan_en), .gclk(clk_front[0]));
  afu_clock_gate u_clock_gate_front1 (.clk(clk_grp[1]), .en(front_enable), .test_en(scan_en), .gclk(clk_front[1]));
  afu_clock_gate u_clock_gate_front2 (.clk(clk_grp[2]), .en(front_enable), .test_en(scan_en), .gclk(clk_front[2]));
  afu_clock_gate u_clock_gate_front3 (.clk(clk_grp[3]), .en(front_enable), .test_en(scan_en), .gclk(clk_front[3]));
  afu_clock_gate u_clock_gate_fifo0 (.clk(clk_grp[0]), .en(fifo_enable), .test_en(scan_en), .gclk(clk_fifo[0]));
  afu_clock_gate u_clock_gate_fifo1 (.clk(clk_grp[1]), .en(fifo_enable), .test_en(scan_en), .gclk(clk_fifo[1]));
  afu_clock_gate u_clock_gate_fifo2 (.clk(clk_grp[2]), .en(fifo_enable), .test_en(scan_en), .gclk(clk_fifo[2]));
  afu_clock_gate u_clock_gate_fifo3 (.clk(clk_grp[3]), .en(fifo_enable), .test_en(scan_en), .gclk(clk_fifo[3]));
  afu_clock_gate u_clock_gate_back0 (.clk(clk_grp[0]), .en(back_enable), .test_en(scan_en), .gclk(clk_back[0]));
  afu_clock_gate u_clock_gate_back1 (.clk(clk_grp[1]), .en(back_enable), .test_en(scan_en), .gclk(clk_back[1]));
  afu_clock_gate u_clock_gate_back2 (.clk(clk_grp[2]), .en(back_enable), .test_en(scan_en), .gclk(clk_back[2]));
  afu_clock_gate u_clock_gate_back3 (.clk(clk_grp[3]), .en(back_enable), .test_en(scan_en), .gclk(clk_back[3]));

  // packet path
  afu_ingress #(.CTRL_GROUP(INGRESS_GROUP)) u_ingress (
    .clk           (clk_grp),
    .rst_n         (rst_n),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_tuser_dir (ing_tuser_dir),
    .ing_tuser_len (ing_tuser_len),
    .ing_tuser_sa  (ing_tuser_sa),
    .close         (ingress_close),
    .fifo_room     (fifo_room),
    .desc_room     (desc_room),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_dir      (beat_dir),
    .beat_len      (beat_len),
    .beat_sa       (beat_sa),
    .beat_len_error(beat_len_error),
    .idle          (ingress_idle)
  );

  afu_parser #(.CTRL_GROUP(PARSER_GROUP)) u_parser (
    .clk       (clk_front),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last (beat_last),
    .beat_data (beat_data),
    .beat_dir  (beat_dir),
    .beat_len  (beat_len),
    .beat_sa   (beat_sa),
    .desc_push (desc_push),
    .desc      (desc),
    .busy      (parser_busy)
  );

  afu_fifo #(.CTRL_GROUP(FIFO_GROUP)) u_fifo (
    .clk         (clk_fifo),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .wr_valid    (beat_valid),
    .wr_last     (beat_last),
    .wr_data     (beat_data),
    .rd_valid    (fifo_rd_valid),
    .rd_data     (fifo_rd_data),
    .rd_take     (fifo_rd_take),
    .rd_take_last(fifo_rd_take_last),
    .room        (fifo_room),
    .empty       (fifo_empty),
    .busy        (fifo_busy),
    .mbist_active(mbist_active),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_expect(mbist_expect),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[7:0])
  );

  afu_desc_queue #(.CTRL_GROUP(DESC_GROUP)) u_desc_queue (
    .clk                  (clk_fifo),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .phase                (phase),
    .desc_push            (desc_push),
    .desc_in              (desc),
    .status_push          (beat_valid & beat_last),
    .status_len_error     (beat_len_error),
    .desc_valid           (desc_valid),
    .desc_head            (desc_head),
    .desc_pop             (desc_pop),
    .status_valid         (status_valid),
    .status_len_error_head(status_len_error_head),
    .status_pop           (status_pop),
    .room                 (desc_room),
    .empty                (desc_empty),
    .busy                 (desc_busy),
    .mbist_active         (mbist_active),
    .mbist_ce             (mbist_ce),
    .mbist_we             (mbist_we),
    .mbist_addr           (mbist_addr),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (mbist_fail[10])
  );

  afu_back_end u_back_end (
    .clk_back             (clk_back),
    .clk_fifo             (clk_fifo),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .phase                (phase),
    .rd_valid             (fifo_rd_valid),
    .rd_data              (fifo_rd_data),
    .rd_take              (fifo_rd_take),
    .rd_take_last         (fifo_rd_take_last),
    .fifo_empty           (fifo_empty),
    .desc_valid           (desc_valid),
    .desc_head            (desc_head),
    .desc_pop             (desc_pop),
    .status_valid         (status_valid),
    .status_len_error_head(status_len_error_head),
    .status_pop           (status_pop),
    .peek_valid           (beat_valid & beat_first),
    .peek_sa              (beat_sa),
    .sa_cmd_valid         (sa_cmd_valid),
    .sa_cmd_write         (sa_cmd_write),
    .sa_cmd_keep_seq      (sa_cmd_keep_seq),
    .sa_cmd_index         (sa_cmd_index),
    .sa_cmd_data          (sa_cmd_data),
    .sa_cmd_done          (sa_cmd_done),
    .sa_cmd_rdata         (sa_cmd_rdata),
    .mbist_active         (mbist_active),
    .mbist_ce             (mbist_ce),
    .mbist_we             (mbist_we),
    .mbist_addr           (mbist_addr),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (mbist_fail[9:8]),
    .egr_tdata            (egr_tdata),
    .egr_tkeep            (egr_tkeep),
    .egr_tlast            (egr_tlast),
    .egr_tvalid           (egr_tvalid),
    .egr_tready           (egr_tready),
    .egr_tuser_mask       (egr_tuser_mask),
    .egr_tuser_sa         (egr_tuser_sa),
    .egr_tuser_dir        (egr_tuser_dir),
    .egr_tuser_seq        (egr_tuser_seq),
    .egr_tuser_format     (egr_tuser_format),
    .egr_tuser_tag        (egr_tuser_tag),
    .egr_tuser_error      (egr_tuser_error),
    .pkt_done             (pkt_done),
    .pkt_dir              (pkt_dir),
    .pkt_error            (pkt_error),
    .busy                 (back_busy),
    .sa_busy              (sa_busy),
    .idle                 (back_idle)
  );

  // register access
  afu_csr u_csr (
    .clk          (clk_csr_grp),
    .rst_n        (rst_csr_sync_n),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_bresp    (csr_bresp),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .bridge_load  (bridge_load),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_wstrb (bridge_wstrb),
    .bridge_start (bridge_start),
    .bridge_cancel(bridge_cancel),
    .bridge_idle  (bridge_idle),
    .bridge_done  (bridge_done),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .core_in_reset(core_in_reset)
  );

  afu_csr_bridge #(.CTRL_GROUP(BRIDGE_GROUP)) u_csr_bridge (
    .clk_csr          (clk_csr_grp),
    .rst_csr_n        (rst_csr_sync_n),
    .csr_load         (bridge_load),
    .csr_write        (bridge_write),
    .csr_addr         (bridge_addr),
    .csr_wdata        (bridge_wdata),
    .csr_wstrb        (bridge_wstrb),
    .csr_start        (bridge_start),
    .csr_cancel       (bridge_cancel),
    .csr_idle         (bridge_idle),
    .csr_done         (bridge_done),
    .csr_rdata        (bridge_rdata),
    .csr_error        (bridge_error),
    .csr_core_in_reset(core_in_reset),
    .clk_core         (clk_grp),
    .rst_core_n       (rst_n),
    .core_reset_active(reset_active),
    .core_req_valid   (req_valid),
    .core_req_write   (req_write),
    .core_req_addr    (req_addr),
    .core_req_wdata   (req_wdata),
    .core_req_wstrb   (req_wstrb),
    .core_resp_valid  (resp_valid),
    .core_resp_rdata  (resp_rdata),
    .core_resp_error  (resp_error)
  );

  afu_csr_regs #(.CTRL_GROUP(REGS_GROUP)) u_csr_regs (
    .clk            (clk_grp),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .ingress_close  (ingress_close),
    .block_idle     (ingress_idle & !parser_busy & fifo_empty & desc_empty & back_idle),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_fail     (mbist_fail),
    .sa_cmd_valid   (sa_cmd_valid),
    .sa_cmd_write   (sa_cmd_write),
    .sa_cmd_keep_seq(sa_cmd_keep_seq),
    .sa_cmd_index   (sa_cmd_index),
    .sa_cmd_data    (sa_cmd_data),
    .sa_cmd_done    (sa_cmd_done),
    .sa_cmd_rdata   (sa_cmd_rdata),
    .pkt_done       (pkt_done),
    .pkt_dir        (pkt_dir),
    .pkt_error      (pkt_error)
  );

  afu_mbist #(.CTRL_GROUP(MBIST_GROUP)) u_mbist (
    .clk         (clk_grp),
    .rst_n       (rst_n),
    .start       (mbist_start),
    .fail        (mbist_fail),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .mbist_active(mbist_active),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_expect(mbist_expect),
    .mbist_clear (mbist_clear)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
