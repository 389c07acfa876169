// March C- controller for all eleven macros at once.
// A start pulse clears the wrappers' fail flags and then runs the six elements over addresses
// 0 to 255, one access a cycle, through the broadcast bundle. The wrappers suppress addresses
// past their depth and compare each read two cycles after it, when mbist_check is high. Element 4
// leaves zeros everywhere and element 5 only reads, so every macro is clear at the end.
module afu_mbist #(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]  clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] fail,
  output logic        busy,
  output logic        done,
  output logic        pass,

  output logic        mbist_active,
  output logic        mbist_ce,
  output logic        mbist_we,
  output logic [7:0]  mbist_addr,
  output logic        mbist_data,
  output logic        mbist_check,
  output logic        mbist_expect,
  output logic        mbist_clear
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam int LAST_ELEMENT = 5;

  // Active stays up until the last compare has reached the wrappers' fail flags
  localparam int DRAIN_CYCLES = 4;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [2:0] drain_count;
  logic       draining;

  logic       paired;
  logic       descending;
  logic       last_op;
  logic       last_address;
  logic       op_write;
  logic       op_value;

  logic       read_stage1;
  logic       expect_stage1;

  // current operation
  assign paired = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_op = !paired || second;
  assign op_write = element == 3'd0 || (paired && second);

  // write data, or the value a read expects
  always_comb begin
    case (element)
      3'd1, 3'd3: op_value = op_write;
      3'd2, 3'd4: op_value = !op_write;
      default: op_value = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'(LAST_ELEMENT)) begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= '0;
        end else begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == 3'(DRAIN_CYCLES - 1)) draining <= 1'b0;
    end
  end

  // status
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !running && !draining) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  assign pass = done && fail == '0;

  // broadcast bundle
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      mbist_active <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_ce <= 1'b0;
      mbist_we <= 1'b0;
      read_stage1 <= 1'b0;
      mbist_check <= 1'b0;
    end else begin
      mbist_active <= (start && !busy) || running || draining || mbist_clear;
      mbist_clear <= start && !busy;
      mbist_ce <= running;
      mbist_we <= running && op_write;
      read_stage1 <= mbist_ce && !mbist_we;
      mbist_check <= read_stage1;
    end
  end

  always_ff @(posedge clk[CTRL_GROUP]) begin
    mbist_addr <= address;
    mbist_data <= op_value;
    expect_stage1 <= mbist_data;
    mbist_expect <= expect_stage1;
  end

endmodule
