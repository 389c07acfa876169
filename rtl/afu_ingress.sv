// Ingress register and framing by the declared length.
// Every accepted beat lands in the beat register, framed to n = ceil(len / 64)
// beats: an early ing_tlast is padded out with zero beats while ing_tready is
// low, and beats after the n-th are dropped up to ing_tlast. A packet's first
// beat is accepted only in a phase-0 cycle, and every later beat on the parity
// of its index, so beat 2k of a packet always reaches the FIFO in a phase-1
// cycle and beat 2k+1 in a phase-0 cycle, which is what the FIFO's row writes
// rely on.
module afu_ingress
  import afu_pkg::*;
#(
  parameter int CTRL_GROUP = 0
) (
  input  logic [3:0]   clk,
  input  logic         rst_n,

  input  logic [511:0] ing_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ing_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic         ing_tuser_dir,
  input  logic [13:0]  ing_tuser_len,
  input  logic [8:0]   ing_tuser_sa,

  input  logic         close,
  input  logic         fifo_room,
  input  logic         desc_room,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [511:0] beat_data,
  output logic         beat_dir,
  output logic [13:0]  beat_len,
  output logic [8:0]   beat_sa,
  output logic         beat_len_error,
  output logic         idle
);

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    PAD,
    DROP
  } state_t;

  typedef struct packed {
    state_t state;
    logic   ready;
    logic   expect_odd;
    logic   emit;
    logic   last;
    logic   error;
    logic   idle;
  } step_t;

  state_t      state;
  logic        ready;
  logic        phase;
  logic        expect_odd;
  logic [7:0]  beats_left;
  logic        len_bad;
  logic        accept;
  logic        first;
  logic        at_last;
  logic        start_room;
  logic        padding;
  step_t       step;

  (* keep *) logic        low_zero;
  (* keep *) logic        middle_zero;
  (* keep *) logic        top_zero;
  (* keep *) logic [3:0]  middle_less;
  (* keep *) logic [3:0]  top_less;
  (* keep *) logic        len_over;
  (* keep *) logic        len_at_max;
  (* keep *) logic        len_under;
  (* keep *) logic        len_one_beat;
  (* keep *) logic [13:0] len_floored;
  (* keep *) logic [7:0]  last_index;
  (* keep *) step_t       first_step;
  (* keep *) step_t       other_step;

  // Ready for the next cycle. A packet starts only in a phase-0 cycle, and a
  // beat that missed its cycle waits one more so that it keeps its parity.
  function automatic logic ready_next(input state_t next, input logic odd_next, input logic now_phase,
                                      input logic room);
    case (next)
      IDLE: return now_phase & room;
      BODY: return odd_next == ~now_phase;
      DROP: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  assign ing_tready = ready & rst_n;
  assign accept = ing_tvalid & ready;
  assign first = accept & state == IDLE;

  assign at_last = beats_left == 8'd1;
  assign start_room = ~close & fifo_room & desc_room;
  assign padding = state == PAD;

  // Declared length
  // Synthesis expects the clock tree to give the stream inputs about 100 ps
  // more than the layout does, and left to itself it builds the length decode
  // as one long chain. The decodes are therefore kept nets, made from the zero
  // tests of len[5:0], len[9:6] and len[13:10] so that none waits for another
  // or for a subtraction.
  assign low_zero = ing_tuser_len[5:0] == 6'd0;
  assign middle_zero = ing_tuser_len[9:6] == 4'd0;
  assign top_zero = ing_tuser_len[13:10] == 4'd0;

  // len_at_max (9,216 and up) gives the same clamped values as len_over
  // without its ten-bit zero test, and len_one_beat is 64 and below.
  assign len_over = ing_tuser_len[13]
                    && (ing_tuser_len[12:11] != 2'd0 || ing_tuser_len[10] && !(middle_zero && low_zero));
  assign len_at_max = ing_tuser_len[13] && ing_tuser_len[12:10] != 3'd0;
  assign len_under = top_zero && middle_zero;
  assign len_one_beat = top_zero && (middle_zero || ing_tuser_len[9:6] == 4'd1 && low_zero);
  assign len_floored = len_under ? 14'(MIN_LEN) : ing_tuser_len;

  // Last beat index (len - 1) >> 6 of a length in range
  // It is a carry select over len[9:6] and len[13:10], since synthesis would
  // otherwise build one borrow chain through all eight bits.
  assign middle_less = ing_tuser_len[9:6] - 4'd1;
  assign top_less = ing_tuser_len[13:10] - 4'd1;
  assign last_index[3:0] = low_zero ? middle_less : ing_tuser_len[9:6];
  assign last_index[7:4] = low_zero && middle_zero ? top_less : ing_tuser_len[13:10];

  // Framing
  // Only a packet's first beat reads the length, so its step is built apart
  // from that of every other cycle, and first picks one of the two kept steps
  // in front of the registers.
  always_comb begin
    state_t next;

    if (len_one_beat) next = ing_tlast ? IDLE : DROP;
    else next = ing_tlast ? PAD : BODY;

    first_step.state = next;
    first_step.ready = ready_next(next, 1'b1, phase, start_room);
    first_step.expect_odd = 1'b1;
    first_step.emit = 1'b1;
    first_step.last = len_one_beat;
    first_step.error = len_one_beat & (len_under | ~ing_tlast);
    first_step.idle = 1'b0;
  end

  always_comb begin
    state_t next;
    logic   odd_next;
    logic   emit;

    next = state;
    odd_next = expect_odd;
    emit = 1'b0;
    other_step.last = 1'b0;
    other_step.error = 1'b0;

    case (state)
      BODY: begin
        if (accept) begin
          emit = 1'b1;
          odd_next = ~expect_odd;
          if (at_last) begin
            other_step.last = 1'b1;
            other_step.error = len_bad | ~ing_tlast;
            next = ing_tlast ? IDLE : DROP;
          end else if (ing_tlast) begin
            next = PAD;
          end
        end
      end

      PAD: begin
        emit = 1'b1;
        if (at_last) begin
          other_step.last = 1'b1;
          other_step.error = 1'b1;
          next = IDLE;
        end
      end

      DROP: begin
        if (accept & ing_tlast) next = IDLE;
      end

      default: ;
    endcase

    other_step.state = next;
    other_step.ready = ready_next(next, odd_next, phase, start_room);
    other_step.expect_odd = odd_next;
    other_step.emit = emit;
    other_step.idle = next == IDLE && !emit;
  end

  assign step = first ? first_step : other_step;

  // Control registers. The phase flop follows the top's phase bit, which has
  // the same reset and the same ungated clock.
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      phase <= 1'b0;
      expect_odd <= 1'b0;
      beats_left <= '0;
      len_bad <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_len_error <= 1'b0;
      idle <= 1'b1;
    end else begin
      state <= step.state;
      ready <= step.ready;
      phase <= ~phase;
      expect_odd <= step.expect_odd;
      if (step.emit) begin
        if (state != IDLE) beats_left <= beats_left - 8'd1;
        else if (len_at_max) beats_left <= 8'(MAX_BEATS - 1);
        else if (len_under) beats_left <= 8'd0;
        else beats_left <= last_index;
      end
      if (first) len_bad <= len_over | len_under;
      beat_valid <= step.emit;
      beat_first <= first;
      beat_last <= step.last;
      beat_len_error <= step.error;
      idle <= step.idle;
    end
  end

  // Packet fields
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (first) begin
      beat_dir <= ing_tuser_dir;
      beat_len <= len_at_max ? 14'(MAX_LEN) : len_floored;
      beat_sa <= ing_tuser_sa;
    end
  end

  // Beat data per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [127:0] data;

    always_ff @(posedge clk[lane]) begin
      if (step.emit) data <= padding ? '0 : ing_tdata[128*lane +: 128];
    end

    assign beat_data[128*lane +: 128] = data;
  end

endmodule
