// afu netlist cut down to its ports, the eleven macros, one datapath flop and a csr_bvalid flop
// whose reset was removed. The datapath flop also drives the outputs that the full netlist leaves
// unknown after the reset, so that only csr_bvalid is a new finding.
module afu (clk_core, clk_csr, clk_test0, clk_test1, clk_test2, clk_test3, rst_core_n, rst_csr_n,
    ing_tdata, ing_tkeep, ing_tlast, ing_tvalid, ing_tuser_dir, ing_tuser_len, ing_tuser_sa,
    egr_tready, csr_awaddr, csr_awvalid, csr_wdata, csr_wstrb, csr_wvalid, csr_bready, csr_araddr,
    csr_arvalid, csr_rready, scan_mode, scan_en, scan_in, ing_tready, egr_tdata, egr_tkeep,
    egr_tlast, egr_tvalid, egr_tuser_mask, egr_tuser_sa, egr_tuser_dir, egr_tuser_seq,
    egr_tuser_format, egr_tuser_tag, egr_tuser_error, csr_awready, csr_wready, csr_bresp,
    csr_bvalid, csr_arready, csr_rdata, csr_rresp, csr_rvalid, scan_out);
 input clk_core;
 input clk_csr;
 input clk_test0;
 input clk_test1;
 input clk_test2;
 input clk_test3;
 input rst_core_n;
 input rst_csr_n;
 input [511:0] ing_tdata;
 input [63:0] ing_tkeep;
 input ing_tlast;
 input ing_tvalid;
 input ing_tuser_dir;
 input [13:0] ing_tuser_len;
 input [8:0] ing_tuser_sa;
 input egr_tready;
 input [15:0] csr_awaddr;
 input csr_awvalid;
 input [31:0] csr_wdata;
 input [3:0] csr_wstrb;
 input csr_wvalid;
 input csr_bready;
 input [15:0] csr_araddr;
 input csr_arvalid;
 input csr_rready;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output ing_tready;
 output [511:0] egr_tdata;
 output [63:0] egr_tkeep;
 output egr_tlast;
 output egr_tvalid;
 output [127:0] egr_tuser_mask;
 output [8:0] egr_tuser_sa;
 output egr_tuser_dir;
 output [63:0] egr_tuser_seq;
 output [2:0] egr_tuser_format;
 output [127:0] egr_tuser_tag;
 output egr_tuser_error;
 output csr_awready;
 output csr_wready;
 output [1:0] csr_bresp;
 output csr_bvalid;
 output csr_arready;
 output [31:0] csr_rdata;
 output [1:0] csr_rresp;
 output csr_rvalid;
 output [15:0] scan_out;

 wire data_n;
 wire bvalid_n;
 wire zero;

 TIELOx1_ASAP7_75t_R tie (.L(zero));
 DFFHQNx1_ASAP7_75t_R \u_egress.data_reg  (.CLK(clk_core), .D(data_n), .QN(data_n));
 DFFHQNx1_ASAP7_75t_R \u_csr.bvalid_reg  (.CLK(clk_csr), .D(bvalid_n), .QN(bvalid_n));
 INVx1_ASAP7_75t_R bvalid_out (.A(bvalid_n), .Y(csr_bvalid));

 fakeram7_64x256 \u_fifo.gen_bank[0].gen_column[0].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[0].gen_column[1].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[0].gen_column[2].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[0].gen_column[3].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[1].gen_column[0].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[1].gen_column[1].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[1].gen_column[2].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram7_64x256 \u_fifo.gen_bank[1].gen_column[3].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}), .rd_out());
 fakeram_256x128 \u_back_end.u_sa_table.gen_bank[0].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({128{zero}}), .rd_out());
 fakeram_256x128 \u_back_end.u_sa_table.gen_bank[1].u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({128{zero}}), .rd_out());
 fakeram7_128x64 \u_desc_queue.u_sram.u_macro  (
    .clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({7{zero}}), .wd_in({64{zero}}), .rd_out());

 assign egr_tdata = {512{data_n}};
 assign ing_tready = zero;
 assign egr_tkeep = {64{zero}};
 assign egr_tlast = data_n;
 assign egr_tvalid = zero;
 assign egr_tuser_mask = {128{zero}};
 assign egr_tuser_sa = {9{zero}};
 assign egr_tuser_dir = zero;
 assign egr_tuser_seq = {64{zero}};
 assign egr_tuser_format = {3{zero}};
 assign egr_tuser_tag = {128{zero}};
 assign egr_tuser_error = zero;
 assign csr_awready = zero;
 assign csr_wready = zero;
 assign csr_bresp = {data_n, zero};
 assign csr_arready = zero;
 assign csr_rdata = {32{zero}};
 assign csr_rresp = {data_n, zero};
 assign csr_rvalid = zero;
 assign scan_out = {16{zero}};

endmodule
