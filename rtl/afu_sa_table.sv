// SA table: two 256 x 128 banks split by index bit 0, read in phase-1 cycles
// and written in phase-0 cycles. The last transmit write-back is also kept in
// a forward register, so that a read that was issued before the write reached
// the macro still returns the live entry. A CSR command takes the table only
// after the set-up side has no lookup or write-back in flight, which keeps it
// free of hazards against traffic.
module afu_sa_table
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,
  input  logic         phase,

  // set-up side
  output logic         lookup_ready,
  input  logic         lookup_valid,
  input  logic [8:0]   lookup_index,
  output sa_entry_t    lookup_entry,
  input  logic         lookup_pending,
  input  logic         setup_idle,
  input  logic         desc_pop,
  input  logic         desc_valid,
  input  logic         fifo_empty,
  output logic         peek_entry_valid,
  output logic [8:0]   peek_entry_index,
  output sa_entry_t    peek_entry,
  input  logic         peek_take,
  input  logic         writeback_valid,
  input  logic [8:0]   writeback_index,
  input  sa_entry_t    writeback_entry,

  // early read from the ingress first beat
  input  logic         peek_valid,
  input  logic [8:0]   peek_sa,

  // CSR command
  input  logic         sa_cmd_valid,
  input  logic         sa_cmd_write,
  input  logic         sa_cmd_keep_seq,
  input  logic [8:0]   sa_cmd_index,
  input  logic [127:0] sa_cmd_data,
  output logic         sa_cmd_done,
  output logic [127:0] sa_cmd_rdata,

  // MBIST
  input  logic         mbist_active,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  input  logic         mbist_clear,
  output logic [1:0]   mbist_fail,

  output logic         busy
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_LOOKUP,
    READ_PEEK,
    READ_COMMAND
  } read_kind_t;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_CLAIM,
    CMD_READ,
    CMD_WAIT,
    CMD_WRITE,
    CMD_DONE
  } cmd_state_t;

  logic        ctrl_clk;

  assign ctrl_clk = clk[CTRL_GROUP];

  // macro ports
  logic [1:0]   bank_ce;
  logic         write_now;
  logic [8:0]   access_index;
  logic [127:0] access_data;
  logic [127:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    afu_sram_256x128 u_bank (
      .clk         (ctrl_clk),
      .clk_q       (clk[CTRL_GROUP]),
      .ce          (bank_ce[b]),
      .we          (write_now),
      .addr        (access_index[8:1]),
      .wdata       (access_data),
      .rdata       (bank_rdata[b]),
      .mbist_active(mbist_active),
      .mbist_ce    (mbist_ce),
      .mbist_we    (mbist_we),
      .mbist_addr  (mbist_addr),
      .mbist_data  (mbist_data),
      .mbist_check (mbist_check),
      .mbist_expect(mbist_expect),
      .mbist_clear (mbist_clear),
      .mbist_fail  (mbist_fail[b])
    );
  end

  // command request
  cmd_state_t  cmd_state;
  logic        cmd_served;
  logic        cmd_pending;
  logic [1:0]  cmd_starts;
  logic        cmd_claim;
  logic        cmd_read_now;
  logic        cmd_write_now;

  assign cmd_pending = sa_cmd_valid & ~cmd_served & ~mbist_active;
  assign lookup_ready = ~cmd_claim & ~mbist_active;

  // write-back and forward
  logic        pending_valid;
  logic [8:0]  pending_index;
  sa_entry_t   pending_entry;
  logic        forward_valid;
  logic [8:0]  forward_index;
  sa_entry_t   forward_entry;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (mbist_active) begin
      pending_valid <= 1'b0;
    end else if (writeback_valid) begin
      pending_valid <= 1'b1;
    end else if (pending_valid & ~phase) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (writeback_valid) begin
      pending_index <= writeback_index;
      pending_entry <= writeback_entry;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (mbist_active | cmd_write_now) begin
      forward_valid <= 1'b0;
    end else if (writeback_valid) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (writeback_valid) begin
      forward_index <= writeback_index;
      forward_entry <= writeback_entry;
    end
  end

  // early read request
  logic        peek_request;
  logic [8:0]  peek_request_index;
  logic        peek_read_now;
  logic        quiet;

  assign quiet = setup_idle & ~desc_valid & fifo_empty & ~cmd_claim & ~mbist_active;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      peek_request <= 1'b0;
    end else if (peek_valid & quiet & ~phase) begin
      peek_request <= 1'b1;
    end else if (peek_read_now | desc_pop | cmd_claim | mbist_active) begin
      peek_request <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (peek_valid) peek_request_index <= peek_sa;
  end

  // read and write slots
  read_kind_t  read_kind;
  read_kind_t  read_kind_1;
  read_kind_t  read_kind_2;
  logic [8:0]  read_index_1;
  logic [8:0]  read_index_2;
  logic [8:0]  command_index;
  logic [127:0] command_data;

  // A first beat seen in a phase-1 cycle is read at once, otherwise in the next cycle
  assign peek_read_now = phase & ~lookup_valid & ~cmd_read_now & (peek_request | (peek_valid & quiet));

  always_comb begin
    read_kind = READ_NONE;
    if (phase) begin
      if (lookup_valid) read_kind = READ_LOOKUP;
      else if (cmd_read_now) read_kind = READ_COMMAND;
      else if (peek_read_now) read_kind = READ_PEEK;
    end
  end

  assign write_now = ~phase & (pending_valid | cmd_write_now);

  always_comb begin
    access_index = lookup_index;
    access_data = pending_entry;
    if (write_now) begin
      access_index = pending_valid ? pending_index : command_index;
      access_data = pending_valid ? pending_entry : command_data;
    end else if (read_kind == READ_COMMAND) begin
      access_index = command_index;
    end else if (read_kind == READ_PEEK) begin
      access_index = peek_request ? peek_request_index : peek_sa;
    end
  end

  always_comb begin
    bank_ce = 2'b00;
    if (write_now | (read_kind != READ_NONE)) begin
      bank_ce[access_index[0]] = 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      read_kind_1 <= READ_NONE;
      read_kind_2 <= READ_NONE;
    end else begin
      read_kind_1 <= read_kind;
      read_kind_2 <= read_kind_1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    read_index_1 <= access_index;
    read_index_2 <= read_index_1;
  end

  // read result, with the forward applied
  sa_entry_t   read_raw;
  sa_entry_t   read_entry;

  assign read_raw = bank_rdata[read_index_2[0]];
  assign read_entry = (forward_valid & (forward_index == read_index_2)) ? forward_entry : read_raw;
  assign lookup_entry = read_entry;

  // early read result
  logic        peek_dirty;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      peek_dirty <= 1'b0;
    end else if (peek_read_now) begin
      peek_dirty <= 1'b0;
    end else if (writeback_valid | cmd_write_now | desc_pop) begin
      peek_dirty <= 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      peek_entry_valid <= 1'b0;
    end else if (read_kind_2 == READ_PEEK) begin
      peek_entry_valid <= ~peek_dirty & ~writeback_valid & ~cmd_write_now & ~desc_pop & ~mbist_active;
    end else if (peek_take | writeback_valid | cmd_write_now | desc_pop | mbist_active) begin
      peek_entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (read_kind_2 == READ_PEEK) begin
      peek_entry_index <= read_index_2;
      peek_entry <= read_entry;
    end
  end

  // CSR command sequence
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      cmd_served <= 1'b0;
    end else if (sa_cmd_done) begin
      cmd_served <= 1'b1;
    end else if (!sa_cmd_valid) begin
      cmd_served <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      cmd_starts <= '0;
    end else if (!cmd_pending) begin
      cmd_starts <= '0;
    end else if (desc_pop & (cmd_starts != 2'd2)) begin
      cmd_starts <= cmd_starts + 2'd1;
    end
  end

  assign cmd_claim = cmd_state != CMD_IDLE;
  assign cmd_read_now = (cmd_state == CMD_READ) & phase;
  assign cmd_write_now = (cmd_state == CMD_WRITE) & ~phase & ~pending_valid;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
    end else if (mbist_active) begin
      cmd_state <= CMD_IDLE;
    end else begin
      case (cmd_state)
        CMD_IDLE:
          if (cmd_pending & ((cmd_starts == 2'd2) | ~desc_valid) & ~desc_pop) cmd_state <= CMD_CLAIM;
        CMD_CLAIM:
          if (!lookup_pending & !writeback_valid & !pending_valid) begin
            cmd_state <= (sa_cmd_write & ~sa_cmd_keep_seq) ? CMD_WRITE : CMD_READ;
          end
        CMD_READ:
          if (phase) cmd_state <= CMD_WAIT;
        CMD_WAIT:
          if (read_kind_2 == READ_COMMAND) cmd_state <= sa_cmd_write ? CMD_WRITE : CMD_DONE;
        CMD_WRITE:
          if (cmd_write_now) cmd_state <= CMD_DONE;
        default:
          cmd_state <= CMD_IDLE;
      endcase
    end
  end

  assign command_index = sa_cmd_index;

  always_ff @(posedge ctrl_clk) begin
    if ((cmd_state == CMD_CLAIM) & ~(sa_cmd_write & sa_cmd_keep_seq)) begin
      command_data <= sa_cmd_data;
    end else if ((cmd_state == CMD_WAIT) & (read_kind_2 == READ_COMMAND)) begin
      command_data <= sa_cmd_keep_seq ? {read_entry.seq, sa_cmd_data[63:0]} : sa_cmd_data;
      sa_cmd_rdata <= read_entry;
    end
  end

  assign sa_cmd_done = cmd_state == CMD_DONE;

  assign busy = sa_cmd_valid | cmd_served | cmd_claim | pending_valid | peek_request | (read_kind_1 != READ_NONE)
              | (read_kind_2 != READ_NONE);

endmodule
