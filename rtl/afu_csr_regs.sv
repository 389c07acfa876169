// Register map on the core clock.
// An access from the bridge is decoded in its first cycle and answered in the next, except an
// SA_COMMAND, which holds sa_cmd_valid until the back end reports sa_cmd_done and is answered then.
module afu_csr_regs #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,

  output logic         ingress_close,
  input  logic         block_idle,

  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic [10:0]  mbist_fail,

  output logic         sa_cmd_valid,
  output logic         sa_cmd_write,
  output logic         sa_cmd_keep_seq,
  output logic [8:0]   sa_cmd_index,
  output logic [127:0] sa_cmd_data,
  input  logic         sa_cmd_done,
  input  logic [127:0] sa_cmd_rdata,

  input  logic         pkt_done,
  input  logic         pkt_dir,
  input  logic         pkt_error
);

  localparam logic [31:0] ID_VALUE = 32'h4146_5501;

  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CONTROL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;
  localparam logic [13:0] ADDR_MBIST_CONTROL = 14'h003;
  localparam logic [13:0] ADDR_MBIST_FAIL = 14'h004;
  localparam logic [13:0] ADDR_SA_DATA0 = 14'h008;
  localparam logic [13:0] ADDR_SA_DATA1 = 14'h009;
  localparam logic [13:0] ADDR_SA_DATA2 = 14'h00A;
  localparam logic [13:0] ADDR_SA_DATA3 = 14'h00B;
  localparam logic [13:0] ADDR_SA_COMMAND = 14'h00C;
  localparam logic [13:0] ADDR_TX_PACKETS = 14'h010;
  localparam logic [13:0] ADDR_RX_PACKETS = 14'h011;
  localparam logic [13:0] ADDR_ERROR_PACKETS = 14'h012;

  logic [13:0]  word;
  logic         known;
  logic [31:0]  read_value;
  logic         command_write;
  logic         start_write;

  logic         control_close;
  logic         quiet;
  logic [31:0]  sa_data [4];
  logic         sa_waiting;

  logic         packet_done;
  logic         packet_dir;
  logic         packet_error;
  logic [31:0]  tx_packets;
  logic [31:0]  rx_packets;
  logic [31:0]  error_packets;

  // address decode
  assign word = req_addr;

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, control_close};
      ADDR_STATUS: read_value = {28'd0, mbist_pass, mbist_done, mbist_busy, quiet};
      ADDR_MBIST_CONTROL: read_value = '0;
      ADDR_MBIST_FAIL: read_value = {21'd0, mbist_done ? mbist_fail : 11'd0};
      ADDR_SA_DATA0: read_value = sa_data[0];
      ADDR_SA_DATA1: read_value = sa_data[1];
      ADDR_SA_DATA2: read_value = sa_data[2];
      ADDR_SA_DATA3: read_value = sa_data[3];
      ADDR_SA_COMMAND: read_value = '0;
      ADDR_TX_PACKETS: read_value = tx_packets;
      ADDR_RX_PACKETS: read_value = rx_packets;
      ADDR_ERROR_PACKETS: read_value = error_packets;
      default: known = 1'b0;
    endcase
  end

  assign command_write = req_valid && req_write && word == ADDR_SA_COMMAND && !mbist_busy;
  assign start_write = req_valid && req_write && word == ADDR_MBIST_CONTROL && req_wdata[0];

  // response
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= (req_valid && !command_write) || (sa_waiting && sa_cmd_done);
    end
  end

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (req_valid) begin
      resp_rdata <= req_write ? 32'd0 : read_value;
      if (!known) resp_error <= 1'b1;
      else if (req_write && word == ADDR_SA_COMMAND) resp_error <= mbist_busy;
      else if (start_write) resp_error <= !quiet || mbist_busy;
      else resp_error <= 1'b0;
    end
  end

  // CONTROL and QUIET
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      control_close <= 1'b0;
      quiet <= 1'b0;
    end else begin
      if (req_valid && req_write && word == ADDR_CONTROL && req_wstrb[0]) control_close <= req_wdata[0];
      quiet <= control_close && block_idle;
    end
  end

  assign ingress_close = control_close | mbist_busy;

  // MBIST start
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) mbist_start <= 1'b0;
    else mbist_start <= start_write && quiet && !mbist_busy;
  end

  // SA staging register, written per byte
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) sa_data[i] <= '0;
    end else if (sa_waiting && sa_cmd_done && !sa_cmd_write) begin
      for (int i = 0; i < 4; i++) sa_data[i] <= sa_cmd_rdata[32 * i +: 32];
    end else if (req_valid && req_write && word[13:2] == ADDR_SA_DATA0[13:2]) begin
      for (int b = 0; b < 4; b++) begin
        if (req_wstrb[b]) sa_data[word[1:0]][8 * b +: 8] <= req_wdata[8 * b +: 8];
      end
    end
  end

  assign sa_cmd_data = {sa_data[3], sa_data[2], sa_data[1], sa_data[0]};

  // SA command, held until the back end is done
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      sa_waiting <= 1'b0;
    end else if (command_write) begin
      sa_waiting <= 1'b1;
    end else if (sa_cmd_done) begin
      sa_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (command_write) begin
      sa_cmd_index <= req_wdata[8:0];
      sa_cmd_write <= req_wdata[16];
      sa_cmd_keep_seq <= req_wdata[17];
    end
  end

  assign sa_cmd_valid = sa_waiting;

  // packet counters
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      packet_done <= 1'b0;
      packet_dir <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      packet_done <= pkt_done;
      packet_dir <= pkt_dir;
      packet_error <= pkt_error;
    end
  end

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      tx_packets <= '0;
      rx_packets <= '0;
      error_packets <= '0;
    end else if (packet_done) begin
      if (!packet_dir) tx_packets <= tx_packets + 32'd1;
      if (packet_dir) rx_packets <= rx_packets + 32'd1;
      if (packet_error) error_packets <= error_packets + 32'd1;
    end
  end

endmodule
