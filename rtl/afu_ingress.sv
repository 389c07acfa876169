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

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic        ready_next;
  logic        phase;
  logic        expect_odd;
  logic        expect_odd_next;
  logic [7:0]  beats_left;
  logic [7:0]  beats_left_next;
  logic        len_bad;
  logic        accept;
  logic        len_over;
  logic        len_under;
  logic [13:0] len_clamped;
  logic [7:0]  last_index;
  logic        emit;
  logic        emit_first;
  logic        emit_last;
  logic        emit_error;
  logic        padding;

  assign ing_tready = ready & rst_n;
  assign accept = ing_tvalid & ready;

  // Declared length
  assign len_over = ing_tuser_len > 14'(MAX_LEN);
  assign len_under = ing_tuser_len < 14'(MIN_LEN);

  always_comb begin
    if (len_over) begin
      len_clamped = 14'(MAX_LEN);
      last_index = 8'(MAX_BEATS - 1);
    end else if (len_under) begin
      len_clamped = 14'(MIN_LEN);
      last_index = 8'd0;
    end else begin
      len_clamped = ing_tuser_len;
      last_index = 8'((ing_tuser_len - 14'd1) >> 6);
    end
  end

  // Framing
  always_comb begin
    state_next = state;
    beats_left_next = beats_left;
    expect_odd_next = expect_odd;
    emit = 1'b0;
    emit_first = 1'b0;
    emit_last = 1'b0;
    emit_error = 1'b0;
    padding = 1'b0;

    case (state)
      IDLE: begin
        if (accept) begin
          emit = 1'b1;
          emit_first = 1'b1;
          expect_odd_next = 1'b1;
          beats_left_next = last_index;
          if (last_index == 8'd0) begin
            emit_last = 1'b1;
            emit_error = len_under | ~ing_tlast;
            state_next = ing_tlast ? IDLE : DROP;
          end else begin
            state_next = ing_tlast ? PAD : BODY;
          end
        end
      end

      BODY: begin
        if (accept) begin
          emit = 1'b1;
          expect_odd_next = ~expect_odd;
          beats_left_next = beats_left - 8'd1;
          if (beats_left == 8'd1) begin
            emit_last = 1'b1;
            emit_error = len_bad | ~ing_tlast;
            state_next = ing_tlast ? IDLE : DROP;
          end else if (ing_tlast) begin
            state_next = PAD;
          end
        end
      end

      PAD: begin
        emit = 1'b1;
        padding = 1'b1;
        beats_left_next = beats_left - 8'd1;
        if (beats_left == 8'd1) begin
          emit_last = 1'b1;
          emit_error = 1'b1;
          state_next = IDLE;
        end
      end

      DROP: begin
        if (accept & ing_tlast) state_next = IDLE;
      end

      default: state_next = IDLE;
    endcase
  end

  // Ready for the next cycle. A packet starts only in a phase-0 cycle, and a
  // beat that missed its cycle waits one more so that it keeps its parity.
  always_comb begin
    case (state_next)
      IDLE: ready_next = phase & ~close & fifo_room & desc_room;
      BODY: ready_next = expect_odd_next == ~phase;
      DROP: ready_next = 1'b1;
      default: ready_next = 1'b0;
    endcase
  end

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
      state <= state_next;
      ready <= ready_next;
      phase <= ~phase;
      expect_odd <= expect_odd_next;
      beats_left <= beats_left_next;
      if (emit_first) len_bad <= len_over | len_under;
      beat_valid <= emit;
      beat_first <= emit_first;
      beat_last <= emit_last;
      beat_len_error <= emit_error;
      idle <= state_next == IDLE && !emit;
    end
  end

  // Packet fields
  always_ff @(posedge clk[CTRL_GROUP]) begin
    if (emit_first) begin
      beat_dir <= ing_tuser_dir;
      beat_len <= len_clamped;
      beat_sa <= ing_tuser_sa;
    end
  end

  // Beat data per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [127:0] data;

    always_ff @(posedge clk[lane]) begin
      if (emit) data <= padding ? '0 : ing_tdata[128*lane +: 128];
    end

    assign beat_data[128*lane +: 128] = data;
  end

endmodule
