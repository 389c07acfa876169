// Core reset through the clock gates, bound into the RTL
`timescale 1ns/1ps

// Root gate enable
// The forced-open term is a register of the synchronized reset, so the enable may still be low at
// the first edge after the reset asserts. We check from the second edge up to the release edge.
module afu_gate_open_check (
  input logic clk,
  input logic en,
  input logic rst_n
);

  logic reset_before;
  int   edges = 0;

  always @(posedge clk) begin
    if (reset_before && rst_n === 1'b0) edges++;
    reset_before <= rst_n === 1'b0;
  end

  gate_open: assert property (@(posedge clk) reset_before && rst_n === 1'b0 |-> en === 1'b1)
    else $error("clock gate closed during the core reset");

  final $display("reset gates: %m: %0d edges in reset", edges);

endmodule

// Gated registers at the release
// Every register listed below resets to zero. We look 10 ps after rst_n rises, when the release
// edge has been applied and the next edge is still far away.
module afu_reset_value_check #(
  parameter int WIDTH = 1,
  parameter string NAMES = ""
) (
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);

  int releases = 0;

  always @(posedge rst_n) begin
    #0.01;
    releases++;
    if (value !== '0) $error("%s hold %b at the core reset release, not zero", NAMES, value);
  end

  final $display("reset gates: %m: %0d releases", releases);

endmodule

// afu_clock_gate has no reset port, so the synchronized reset is taken from the top by name
bind afu_clock_gate afu_gate_open_check u_gate_open_check (.clk(clk), .en(en), .rst_n(afu.rst_n));

// Front domain
bind afu_parser afu_reset_value_check #(
  .WIDTH(5),
  .NAMES("s1_valid s2_valid want_second second_ready desc_push")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({s1_valid, s2_valid, want_second, second_ready, desc_push})
);

// FIFO domain
bind afu_fifo afu_reset_value_check #(
  .WIDTH(28),
  .NAMES("first_valid first_last write_row read_row in_flight flight_row second_valid room")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({first_valid, first_last, write_row, read_row, in_flight, flight_row, second_valid, room})
);

bind afu_desc_queue afu_reset_value_check #(
  .WIDTH(35),
  .NAMES("staged_valid write_ptr read_ptr in_flight head_valid next_valid status_write_ptr status_read_ptr room")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({staged_valid, write_ptr, read_ptr, in_flight, head_valid, next_valid, status_write_ptr,
          status_read_ptr, room})
);

bind afu_sa_table afu_reset_value_check #(
  .WIDTH(20),
  .NAMES("pending_valid forward_valid peek_request read_kind_1 read_kind_2 peek_dirty peek_entry_valid cmd_served cmd_starts cmd_state cmd_age")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({pending_valid, forward_valid, peek_request, read_kind_1, read_kind_2, peek_dirty,
          peek_entry_valid, cmd_served, cmd_starts, cmd_state, cmd_age})
);

// Back domain
bind afu_packet_setup afu_reset_value_check #(
  .WIDTH(37),
  .NAMES("lookup_wait lookup_data outstanding stage_f queue_write queue_read queue_count slot_next slot_base error_hold slot_valid")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({lookup_wait, lookup_data, outstanding, stage_f, queue_write, queue_read, queue_count,
          slot_next, slot_base, error_hold, slot_valid})
);

bind afu_shift_head afu_reset_value_check #(
  .WIDTH(3),
  .NAMES("fresh shift_valid out_valid")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({fresh, shift_valid, out_valid})
);

bind afu_len_crc afu_reset_value_check #(
  .WIDTH(5),
  .NAMES("aligned_valid partial_valid delay_valid")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({aligned_valid, partial_valid, delay_valid})
);

bind afu_egress afu_reset_value_check #(
  .WIDTH(3),
  .NAMES("out_valid skid_valid adv")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({out_valid, skid_valid, adv})
);
