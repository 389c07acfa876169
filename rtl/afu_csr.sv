// AXI4-Lite slave on clk_csr.
// One access at a time: a write is taken when address and data are both waiting, ahead of a read,
// and passed to the core through the bridge. While the core is in reset the access is answered
// with SLVERR without reaching it.
module afu_csr (
  input  logic        clk,
  input  logic        rst_n,

  // Bits [1:0] of an address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [15:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  output logic        bridge_load,
  output logic        bridge_write,
  output logic [15:2] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic [3:0]  bridge_wstrb,
  output logic        bridge_start,
  output logic        bridge_cancel,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        core_in_reset
);

  // The core's reset is seen here a few cycles late. An access that finds it set waits this many
  // cycles for it to clear before it is refused, so one that comes right after the release is served.
  localparam int HOLD_CYCLES = 6;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    REQUEST,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        is_write;
  logic [2:0]  hold_count;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic        accept;
  logic        refuse;
  logic        answer;

  assign accept = state == ACCEPT_WRITE || state == ACCEPT_READ;
  assign refuse = state == REQUEST && core_in_reset && hold_count == 3'(HOLD_CYCLES - 1);
  assign answer = state == WAIT && bridge_done;

  // bridge request
  assign bridge_load = accept;
  assign bridge_write = state == ACCEPT_WRITE;
  assign bridge_addr = state == ACCEPT_WRITE ? csr_awaddr[15:2] : csr_araddr[15:2];
  assign bridge_wdata = csr_wdata;
  assign bridge_wstrb = csr_wstrb;
  assign bridge_start = state == REQUEST && !core_in_reset && bridge_idle;
  assign bridge_cancel = refuse || (state == WAIT && !bridge_done && core_in_reset);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      is_write <= 1'b0;
      hold_count <= '0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;

      case (state)
        IDLE: begin
          if (csr_awvalid && csr_wvalid) begin
            state <= ACCEPT_WRITE;
            awready <= 1'b1;
            wready <= 1'b1;
          end else if (csr_arvalid) begin
            state <= ACCEPT_READ;
            arready <= 1'b1;
          end
        end

        ACCEPT_WRITE, ACCEPT_READ: begin
          state <= REQUEST;
          is_write <= state == ACCEPT_WRITE;
          hold_count <= '0;
        end

        REQUEST: begin
          if (refuse) begin
            state <= RESPOND;
            bvalid <= is_write;
            rvalid <= ~is_write;
          end else if (core_in_reset) begin
            hold_count <= hold_count + 3'd1;
          end else if (bridge_idle) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (answer || bridge_cancel) begin
            state <= RESPOND;
            bvalid <= is_write;
            rvalid <= ~is_write;
          end
        end

        RESPOND: begin
          if ((bvalid && csr_bready) || (rvalid && csr_rready)) begin
            state <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // AXI outputs
  // Ready and valid also take the reset directly, so they fall without a clock edge.
  assign csr_awready = awready & rst_n;
  assign csr_wready = wready & rst_n;
  assign csr_arready = arready & rst_n;
  assign csr_bvalid = bvalid & rst_n;
  assign csr_rvalid = rvalid & rst_n;

  assign csr_bresp = {bridge_error, 1'b0};
  assign csr_rresp = {bridge_error, 1'b0};
  assign csr_rdata = bridge_rdata;

endmodule
