// Descriptor queue in a 128 x 64 macro, with a two-entry output buffer in
// front. A descriptor pushed while the macro side is empty goes straight into
// the buffer and is at desc_head in the next cycle. Otherwise it is staged,
// written on phase 0 and read back on phase 1 as the buffer drains. The end
// status of each packet sits in a separate queue of flip-flops. The staging
// register and the two buffer entries load behind clock gates of their own.
module afu_desc_queue
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0] clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       phase,

  input  logic       desc_push,
  input  desc_t      desc_in,

  input  logic       status_push,
  input  logic       status_len_error,

  output logic       desc_valid,
  output desc_t      desc_head,
  input  logic       desc_pop,

  output logic       status_valid,
  output logic       status_len_error_head,
  input  logic       status_pop,

  output logic       room,
  output logic       empty,
  output logic       busy,

  input  logic       mbist_active,
  input  logic       mbist_ce,
  input  logic       mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic       mbist_data,
  input  logic       mbist_check,
  input  logic       mbist_expect,
  input  logic       mbist_clear,
  output logic       mbist_fail
);

  // The FIFO admits at most 57 packets (56 rows in use, then one more start),
  // and a few more can sit in the back end, so 64 status entries and a limit
  // of 124 descriptors never hold up traffic. The margin of four covers
  // packets that started before room fell.
  localparam int STATUS_DEPTH = 64;
  localparam int DESC_LIMIT = 124;
  localparam int STATUS_LIMIT = STATUS_DEPTH - 4;

  desc_t       staged;
  logic        staged_valid;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic        macro_empty;
  logic        in_flight;
  logic        arriving;
  logic        bypass;
  logic        row_read;
  logic        row_write;
  logic [63:0] macro_rdata;

  desc_t       next_entry;
  logic        head_valid;
  logic        next_valid;
  logic        pop;
  logic        load;
  desc_t       load_data;
  logic        head_valid_after_pop;
  logic        next_valid_after_pop;

  logic [8:0]  desc_count;
  logic [STATUS_DEPTH-1:0] status_entries;
  logic [6:0]  status_write_ptr;
  logic [6:0]  status_read_ptr;
  logic [6:0]  status_count;

  assign macro_empty = write_ptr == read_ptr;
  assign pop = desc_pop & head_valid;

  // Staging and macro access
  assign bypass = desc_push & ~staged_valid & macro_empty & ~in_flight & ~next_valid;
  assign row_write = ~phase & staged_valid;
  // A head popped in this cycle frees its place. Without it the buffer refills twice in three
  // phase-1 cycles and short packets leave every third cycle until the macro side runs empty.
  assign row_read = phase & ~macro_empty
                  & ({1'b0, head_valid} + {1'b0, next_valid} + {1'b0, in_flight} < 2'd2 + {1'b0, pop});
  assign arriving = phase & in_flight;

  logic        stage_load;
  logic        stage_clk;

  assign stage_load = desc_push & ~bypass;

  afu_clock_gate u_stage_gate (.clk(clk[CTRL_GROUP]), .en(stage_load), .test_en(scan_en), .gclk(stage_clk));

  always_ff @(posedge stage_clk) staged <= desc_in;

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      in_flight <= 1'b0;
    end else begin
      if (stage_load) staged_valid <= 1'b1;
      else if (row_write) staged_valid <= 1'b0;
      if (row_write) write_ptr <= write_ptr + 8'd1;
      if (row_read) read_ptr <= read_ptr + 8'd1;
      if (phase) in_flight <= row_read;
    end
  end

  afu_sram_128x64 u_sram (
    .clk         (clk[CTRL_GROUP]),
    .clk_q       (clk[CTRL_GROUP]),
    .ce          (row_write | row_read),
    .we          (~phase),
    .addr        (phase ? read_ptr[6:0] : write_ptr[6:0]),
    .wdata       (staged),
    .rdata       (macro_rdata),
    .mbist_active(mbist_active),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_expect(mbist_expect),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail)
  );

  // Output buffer
  assign load = bypass | arriving;
  assign load_data = bypass ? desc_in : desc_t'(macro_rdata);

  assign head_valid_after_pop = pop ? next_valid : head_valid;
  assign next_valid_after_pop = pop ? 1'b0 : next_valid;

  logic        head_load;
  logic        head_clk;
  logic        next_load;
  logic        next_clk;

  assign head_load = load & ~head_valid_after_pop;
  assign next_load = load & head_valid_after_pop;

  afu_clock_gate u_head_gate (.clk(clk[CTRL_GROUP]), .en(head_load | pop), .test_en(scan_en), .gclk(head_clk));
  afu_clock_gate u_next_gate (.clk(clk[CTRL_GROUP]), .en(next_load), .test_en(scan_en), .gclk(next_clk));

  always_ff @(posedge head_clk) desc_head <= head_load ? load_data : next_entry;
  always_ff @(posedge next_clk) next_entry <= load_data;

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_after_pop | load;
      next_valid <= next_valid_after_pop | load & head_valid_after_pop;
    end
  end

  assign desc_valid = head_valid;

  // End status queue
  assign status_count = status_write_ptr - status_read_ptr;
  assign status_valid = status_write_ptr != status_read_ptr;
  assign status_len_error_head = status_entries[status_read_ptr[5:0]];

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (status_push) status_entries[status_write_ptr[5:0]] <= status_len_error;
  end

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      status_write_ptr <= '0;
      status_read_ptr <= '0;
    end else begin
      if (status_push) status_write_ptr <= status_write_ptr + 7'd1;
      if (status_pop & status_valid) status_read_ptr <= status_read_ptr + 7'd1;
    end
  end

  // Status
  assign desc_count = {1'b0, write_ptr - read_ptr}
                    + {8'd0, staged_valid}
                    + {8'd0, in_flight}
                    + {8'd0, head_valid}
                    + {8'd0, next_valid};

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) room <= 1'b0;
    else room <= desc_count <= 9'(DESC_LIMIT) && status_count <= 7'(STATUS_LIMIT);
  end

  assign empty = macro_empty && !staged_valid && !in_flight && !head_valid && !status_valid;
  assign busy = ~empty | ~room;

endmodule
