// SA table: two 256 x 128 banks split by index bit 0, read in phase-1 cycles
// and written in phase-0 cycles. The last write-back is also kept in a forward
// register, so that a read issued before the write reached the macro still
// returns the live entry. A CSR command reads its entry in a phase-1 slot that
// neither a lookup nor the early read of a packet entering an empty block
// takes, and after two more descriptor pops we hold the set-up side off for
// one start to free such a slot. A command write then goes out like a
// write-back, through the pending and forward registers, which orders it
// against the reads in flight, and also refreshes a held early entry of the
// same SA. The wide entry registers load behind clock gates of their own.
module afu_sa_table
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,

  // set-up side
  output logic         lookup_ready,
  input  logic         lookup_valid,
  input  logic [8:0]   lookup_index,
  output sa_entry_t    lookup_entry,
  input  logic         setup_idle,
  input  logic         desc_pop,
  input  logic         desc_valid,
  input  logic         fifo_empty,
  output logic         peek_entry_valid,
  output logic [8:0]   peek_entry_index,
  output sa_entry_t    peek_entry,
  input  logic         peek_take,
  input  logic         writeback_valid,
  input  logic         writeback_window,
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
  cmd_state_t   cmd_state;
  logic         cmd_served;
  logic         cmd_pending;
  logic [1:0]   cmd_starts;
  logic         cmd_claim;
  logic         cmd_read_now;
  logic         cmd_read_back;
  logic         cmd_update;
  logic [8:0]   command_index;
  sa_entry_t    command_entry;

  assign cmd_pending = sa_cmd_valid & ~cmd_served & ~mbist_active;
  assign cmd_claim = cmd_state != CMD_IDLE;
  assign command_index = sa_cmd_index;

  // The set-up side is held off for the start after two pops, and in the
  // phase-0 cycle after the command read, so that every packet popped before
  // the read has its write-back in the forward register when the read returns.
  // It is also held off in the cycle of the command write, which a write-back
  // from an early entry would meet in the pending register.
  read_kind_t  read_kind;
  read_kind_t  read_kind_1;
  read_kind_t  read_kind_2;

  assign lookup_ready = ~mbist_active & ~((cmd_state == CMD_CLAIM) & (cmd_starts == 2'd2))
                      & (read_kind_1 != READ_COMMAND) & ~cmd_update;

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
    end else if (writeback_valid | cmd_update) begin
      pending_valid <= 1'b1;
    end else if (pending_valid & ~phase) begin
      pending_valid <= 1'b0;
    end
  end

  // pending and forward registers
  logic        entry_update;
  logic        update_clk;

  // The gate opens on registered state only (the write-back window and the command update), since a
  // gate near the root of this branch has too little of the cycle for the write-back decision. That
  // decision selects the load at the registers instead.
  assign entry_update = cmd_update | writeback_window;

  afu_clock_gate u_update_gate (.clk(ctrl_clk), .en(entry_update), .test_en(scan_en), .gclk(update_clk));

  always_ff @(posedge update_clk) begin
    if (cmd_update) begin
      pending_index <= command_index;
      pending_entry <= command_entry;
      forward_index <= command_index;
      forward_entry <= command_entry;
    end else if (writeback_valid) begin
      pending_index <= writeback_index;
      pending_entry <= writeback_entry;
      forward_index <= writeback_index;
      forward_entry <= writeback_entry;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (mbist_active) begin
      forward_valid <= 1'b0;
    end else if (writeback_valid | cmd_update) begin
      forward_valid <= 1'b1;
    end
  end

  // early read request
  logic        peek_request;
  logic [8:0]  peek_request_index;
  logic        peek_read_now;
  logic        quiet;

  assign quiet = setup_idle & ~desc_valid & fifo_empty & ~mbist_active;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      peek_request <= 1'b0;
    end else if (peek_valid & quiet & ~phase) begin
      peek_request <= 1'b1;
    end else if (peek_read_now | desc_pop | mbist_active) begin
      peek_request <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (peek_valid) peek_request_index <= peek_sa;
  end

  // read and write slots
  logic [8:0]  read_index_1;
  logic [8:0]  read_index_2;

  // A first beat seen in a phase-1 cycle is read at once, otherwise in the next cycle
  assign peek_read_now = phase & ~lookup_valid & (peek_request | (peek_valid & quiet));

  always_comb begin
    read_kind = READ_NONE;
    if (phase) begin
      if (lookup_valid) read_kind = READ_LOOKUP;
      else if (peek_read_now) read_kind = READ_PEEK;
      else if (cmd_read_now) read_kind = READ_COMMAND;
    end
  end

  assign write_now = ~phase & pending_valid;
  assign access_data = pending_entry;

  always_comb begin
    access_index = lookup_index;
    if (write_now) begin
      access_index = pending_index;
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
  logic        peek_stale;
  logic        peek_dirty;

  // A command write needs no stale rule here. It refreshes a held entry of its
  // SA, and an early read issued in the same cycle returns it by the forward.
  assign peek_stale = writeback_valid | desc_pop | mbist_active;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      peek_dirty <= 1'b0;
    end else if (peek_read_now) begin
      peek_dirty <= 1'b0;
    end else if (peek_stale) begin
      peek_dirty <= 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      peek_entry_valid <= 1'b0;
    end else if (read_kind_2 == READ_PEEK) begin
      peek_entry_valid <= ~peek_dirty & ~peek_stale;
    end else if (peek_take | peek_stale) begin
      peek_entry_valid <= 1'b0;
    end
  end

  logic        peek_load;
  logic        peek_refresh;
  logic        peek_clk;

  assign peek_load = read_kind_2 == READ_PEEK;
  assign peek_refresh = cmd_update & (command_index == peek_entry_index);

  always_ff @(posedge ctrl_clk) begin
    if (peek_load) peek_entry_index <= read_index_2;
  end

  afu_clock_gate u_peek_gate (.clk(ctrl_clk), .en(peek_load | peek_refresh), .test_en(scan_en), .gclk(peek_clk));

  always_ff @(posedge peek_clk) peek_entry <= peek_load ? read_entry : command_entry;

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
    end else if (cmd_state != CMD_CLAIM) begin
      cmd_starts <= '0;
    end else if (desc_pop & (cmd_starts != 2'd2)) begin
      cmd_starts <= cmd_starts + 2'd1;
    end
  end

  // The early read has the slot. The command also skips the slot in which an
  // early read returns, because its write would land on the packet's pop.
  assign cmd_read_now = (cmd_state == CMD_CLAIM) & phase & ~lookup_valid & ~peek_read_now
                      & (read_kind_2 != READ_PEEK);
  assign cmd_read_back = (cmd_state == CMD_WAIT) & (read_kind_2 == READ_COMMAND);
  assign cmd_update = cmd_read_back & sa_cmd_write;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
    end else if (mbist_active) begin
      cmd_state <= CMD_IDLE;
    end else begin
      case (cmd_state)
        CMD_IDLE:
          if (cmd_pending) cmd_state <= CMD_CLAIM;
        CMD_CLAIM:
          if (cmd_read_now) cmd_state <= CMD_WAIT;
        CMD_WAIT:
          if (cmd_read_back) cmd_state <= sa_cmd_write ? CMD_WRITE : CMD_DONE;
        CMD_WRITE:
          if (!phase) cmd_state <= CMD_DONE;
        default:
          cmd_state <= CMD_IDLE;
      endcase
    end
  end

  // new entry, with the live sequence number for KEEP_SEQ
  always_comb begin
    command_entry = sa_cmd_data;
    if (sa_cmd_keep_seq) command_entry.seq = read_entry.seq;
  end

  logic        command_clk;

  afu_clock_gate u_command_gate (.clk(ctrl_clk), .en(cmd_read_back), .test_en(scan_en), .gclk(command_clk));

  always_ff @(posedge command_clk) sa_cmd_rdata <= read_entry;

  assign sa_cmd_done = cmd_state == CMD_DONE;

  assign busy = sa_cmd_valid | cmd_served | cmd_claim | pending_valid | peek_request | (read_kind_1 != READ_NONE)
              | (read_kind_2 != READ_NONE);

  // access bound, counted from the first cycle of sa_cmd_valid to sa_cmd_done
  logic [4:0] cmd_age;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n | !cmd_pending) cmd_age <= '0;
    else if (cmd_age != 5'd31) cmd_age <= cmd_age + 5'd1;
  end

  access_bound: assert property (@(posedge ctrl_clk) disable iff (rst_n !== 1'b1 || mbist_active)
                                 cmd_pending |-> cmd_age <= 5'd20);

  // the command write and a write-back never share the pending register
  update_alone: assert property (@(posedge ctrl_clk) disable iff (rst_n !== 1'b1)
                                 !(cmd_update && writeback_valid));

endmodule
