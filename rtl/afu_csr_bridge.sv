// Register access crossing between clk_csr and clk_core.
// The csr side raises request with the access held in its registers, the core side takes it once
// its synchronized copy is high and answers by raising acknowledge with the response held, and both
// fall again in turn. The core side only takes a request whose low level it has seen since its last
// take or reset, and drops the answer to one that fell while it was being served, so either reset
// alone leaves the two sides in step.
module afu_csr_bridge #(
  parameter int CTRL_GROUP = 0
) (
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        csr_load,
  input  logic        csr_write,
  input  logic [15:2] csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_start,
  input  logic        csr_cancel,
  output logic        csr_idle,
  output logic        csr_done,
  output logic [31:0] csr_rdata,
  output logic        csr_error,
  output logic        csr_core_in_reset,

  input  logic [3:0]  clk_core,
  input  logic        rst_core_n,
  input  logic        core_reset_active,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:2] core_req_addr,
  output logic [31:0] core_req_wdata,
  output logic [3:0]  core_req_wstrb,
  input  logic        core_resp_valid,
  input  logic [31:0] core_resp_rdata,
  input  logic        core_resp_error
);

  logic        request;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        answer_taken;
  logic [31:0] answer_rdata;
  logic        answer_error;

  logic        request_synced;
  logic        armed;
  logic        serving;
  logic        take;

  // csr side synchronizers
  // Both come out of reset high, so the csr side waits for the true levels before it starts.
  afu_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk  (clk_csr),
    .rst_n(rst_csr_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  afu_sync #(.RESET_VALUE(1'b1)) u_sync_core_reset (
    .clk  (clk_csr),
    .rst_n(rst_csr_n),
    .d    (core_reset_active),
    .q    (csr_core_in_reset)
  );

  // csr side request
  assign answer_taken = request & acknowledge_synced & ~csr_cancel;

  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) request <= 1'b0;
    else if (csr_start) request <= 1'b1;
    else if (csr_cancel | answer_taken) request <= 1'b0;
  end

  always_ff @(posedge clk_csr) begin
    if (csr_load) begin
      request_write <= csr_write;
      request_addr <= csr_addr;
      request_wdata <= csr_wdata;
      request_wstrb <= csr_wstrb;
    end
  end

  assign csr_idle = ~request & ~acknowledge_synced;

  // csr side answer
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) csr_done <= 1'b0;
    else csr_done <= answer_taken;
  end

  always_ff @(posedge clk_csr) begin
    if (csr_cancel) begin
      answer_rdata <= '0;
    end else if (answer_taken) begin
      answer_rdata <= response_rdata;
    end
  end

  // The response code is reset, so that bresp and rresp are never unknown at the ports
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) answer_error <= 1'b0;
    else if (csr_cancel) answer_error <= 1'b1;
    else if (answer_taken) answer_error <= response_error;
  end

  assign csr_rdata = answer_rdata;
  assign csr_error = answer_error;

  // core side synchronizer
  // Out of reset high, so a request left up across a core reset is never taken.
  afu_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk  (clk_core[CTRL_GROUP]),
    .rst_n(rst_core_n),
    .d    (request),
    .q    (request_synced)
  );

  // core side handshake
  assign take = request_synced & armed & ~serving & ~acknowledge;

  always_ff @(posedge clk_core[CTRL_GROUP]) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      serving <= 1'b0;
      acknowledge <= 1'b0;
      core_req_valid <= 1'b0;
    end else begin
      core_req_valid <= take;

      if (!request_synced) armed <= 1'b1;
      else if (take) armed <= 1'b0;

      if (take) serving <= 1'b1;
      else if (core_resp_valid) serving <= 1'b0;

      // A request that fell while it was served gets no acknowledge
      if (serving & core_resp_valid & request_synced & ~armed) acknowledge <= 1'b1;
      else if (!request_synced) acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core[CTRL_GROUP]) begin
    if (take) begin
      core_req_write <= request_write;
      core_req_addr <= request_addr;
      core_req_wdata <= request_wdata;
      core_req_wstrb <= request_wstrb;
    end
  end

  // core side answer, held while acknowledge is up
  always_ff @(posedge clk_core[CTRL_GROUP]) begin
    if (serving & core_resp_valid) begin
      response_rdata <= core_resp_rdata;
      response_error <= core_resp_error;
    end
  end

endmodule
