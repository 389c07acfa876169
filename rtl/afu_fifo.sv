// Packet FIFO of 128 rows, each row two beats wide (1024 bits) across the four
// 64 x 256 macros of one bank. Row r lives in bank r[0] at address r[6:1].
// The ingress delivers beat 2k of a packet in a phase-1 cycle and beat 2k+1 in
// the following phase-0 cycle, so the first half waits in one beat register and
// the row is written straight from it and the incoming beat. Reads go out on
// phase 1, and each bank's read registers keep the row they fetched until it is
// taken. The head row and the row after it sit in different banks, so both can
// wait there, and the head beat is ready in either phase. The second half of a
// taken row waits in another beat register.
// The beat registers and the macros' read registers sit behind clock gates of
// their own, one per lane group.
module afu_fifo
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         wr_valid,
  input  logic         wr_last,
  input  logic [511:0] wr_data,

  output logic         rd_valid,
  output logic [511:0] rd_data,
  input  logic         rd_take,
  input  logic         rd_take_last,

  output logic         room,
  output logic         empty,
  output logic         busy,

  input  logic         mbist_active,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  input  logic         mbist_clear,
  output logic [7:0]   mbist_fail
);

  localparam int ROWS = 128;
  localparam int LARGEST_ROWS = MAX_BEATS / 2;

  // Room is sampled two cycles before a start reaches the ingress, and up to
  // two rows of earlier packets can be written in that time.
  localparam int ROOM_ROWS = LARGEST_ROWS + 2;

  logic [511:0]  first_half;
  logic          pair_load;
  logic          first_valid;
  logic          first_last;
  logic          row_write;
  logic [7:0]    write_row;

  logic [7:0]    read_row;
  logic [7:0]    next_row;
  logic [7:0]    used_rows;
  logic          head_bank;
  logic [1:0]    held;
  logic          arrival_ready;

  logic [511:0]  second_half;
  logic          second_valid;
  logic          take_arrival;
  logic          take_second;

  logic [1023:0] row_wdata;
  logic [1023:0] bank_rdata [2];
  logic [1023:0] row_rdata;

  assign used_rows = write_row - read_row;

  // Write side
  assign pair_load = phase & wr_valid;
  assign row_write = ~phase & (wr_valid | first_valid & first_last);
  assign row_wdata = {wr_data, first_half};

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_last <= 1'b0;
      write_row <= '0;
    end else begin
      if (pair_load) begin
        first_valid <= 1'b1;
        first_last <= wr_last;
      end else if (row_write) begin
        first_valid <= 1'b0;
      end
      if (row_write) write_row <= write_row + 8'd1;
    end
  end

  // Read side
  assign head_bank = read_row[0];
  assign next_row = read_row + 8'd1;
  assign arrival_ready = held[head_bank] & ~second_valid;
  assign take_arrival = arrival_ready & rd_take;
  assign take_second = second_valid & rd_take;

  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      read_row <= '0;
      second_valid <= 1'b0;
    end else begin
      if (take_arrival) read_row <= next_row;
      if (take_arrival) second_valid <= ~rd_take_last;
      else if (take_second) second_valid <= 1'b0;
    end
  end

  assign row_rdata = bank_rdata[head_bank];

  assign rd_valid = second_valid | arrival_ready;
  assign rd_data = second_valid ? second_half : row_rdata[511:0];

  // Beat registers per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic         first_clk;
    logic         second_clk;
    logic [127:0] first_lane;
    logic [127:0] second_lane;

    afu_clock_gate u_first_gate (.clk(clk[lane]), .en(pair_load), .test_en(scan_en), .gclk(first_clk));
    afu_clock_gate u_second_gate (.clk(clk[lane]), .en(take_arrival), .test_en(scan_en), .gclk(second_clk));

    always_ff @(posedge first_clk) first_lane <= wr_data[128*lane +: 128];
    always_ff @(posedge second_clk) second_lane <= row_rdata[512 + 128*lane +: 128];

    assign first_half[128*lane +: 128] = first_lane;
    assign second_half[128*lane +: 128] = second_lane;
  end

  // Macros, 0 to 3 in bank 0 and 4 to 7 in bank 1. The head bank fetches the
  // head row, or the row two on once its held head is taken, and the other
  // bank fetches the row after the head. Each address is therefore set by
  // registers alone, and the late rd_take only reaches the head bank's enable.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic       bank_ce;
    logic [5:0] bank_addr;
    logic       head_here;
    logic       row_read;
    logic [5:0] read_addr;
    logic       reading;
    logic       holding;
    logic       accessed;
    logic [3:0] read_clk;

    assign head_here = head_bank == bank[0];

    always_comb begin
      if (!head_here) begin
        row_read = ~held[bank] & used_rows >= 8'd2;
        read_addr = next_row[6:1];
      end else if (held[bank]) begin
        row_read = take_arrival & used_rows >= 8'd3;
        read_addr = read_row[6:1] + 6'd1;
      end else begin
        row_read = used_rows != '0;
        read_addr = read_row[6:1];
      end
    end

    assign bank_ce = phase ? row_read : row_write & write_row[0] == bank[0];
    assign bank_addr = phase ? read_addr : write_row[6:1];

    // A fetched row lands in the read registers two cycles after its read and
    // stays there until taken. Writes to the bank leave the read registers alone.
    always_ff @(posedge clk[CTRL_GROUP]) begin
      if (!rst_n) begin
        reading <= 1'b0;
        holding <= 1'b0;
      end else begin
        reading <= phase & row_read;
        if (reading) holding <= 1'b1;
        else if (take_arrival & head_here) holding <= 1'b0;
      end
    end

    assign held[bank] = holding;

    // A macro's output changes only after an access, so its read registers
    // take it only in the cycle after a read. Every cycle of a memory test
    // counts as one.
    always_ff @(posedge clk[CTRL_GROUP]) accessed <= phase & row_read | mbist_active;

    for (genvar group = 0; group < 4; group++) begin : gen_read_gate
      afu_clock_gate u_read_gate (.clk(clk[group]), .en(accessed), .test_en(scan_en), .gclk(read_clk[group]));
    end

    for (genvar column = 0; column < 4; column++) begin : gen_column
      afu_sram_64x256 u_sram (
        .clk         (clk[CTRL_GROUP]),
        .clk_q       ({read_clk[2 * (column % 2) + 1], read_clk[2 * (column % 2)]}),
        .ce          (bank_ce),
        .we          (~phase),
        .addr        (bank_addr),
        .wdata       (row_wdata[256*column +: 256]),
        .rdata       (bank_rdata[bank][256*column +: 256]),
        .mbist_active(mbist_active),
        .mbist_ce    (mbist_ce),
        .mbist_we    (mbist_we),
        .mbist_addr  (mbist_addr),
        .mbist_data  (mbist_data),
        .mbist_check (mbist_check),
        .mbist_expect(mbist_expect),
        .mbist_clear (mbist_clear),
        .mbist_fail  (mbist_fail[4*bank + column])
      );
    end
  end

  // Status
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) room <= 1'b0;
    else room <= used_rows <= 8'(ROWS - ROOM_ROWS);
  end

  assign empty = write_row == read_row && !first_valid && !second_valid;
  assign busy = ~empty | ~room;

endmodule
