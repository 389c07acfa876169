// Core reset through the clock gates, bound into the RTL
`timescale 1ns/1ps

// Clock gate in a core reset and in shift
// Root gates must be open through a core reset. The forced-open term is a register of the
// synchronized reset, so we check from the second edge up to the release edge.
// Stage gates have only registers without a reset behind them and need not open. Their enables come
// from registers that the reset clears, so a stage gate still open from the third edge on reads a
// port or a register without a reset. The FIFO read gates take a register of the macro enables,
// which clears one edge after the rest.
// In shift scan_en opens every gate.
module afu_gate_check (
  input logic clk,
  input logic en,
  input logic gclk,
  input logic rst_n,
  input logic scan_en
);

  bit root;
  int edge_in_reset = 0;
  int reset_edges = 0;
  int shift_edges = 0;

  // Root gates are the u_clock_gate_* instances of afu itself
  function automatic bit names_root_gate(string path);
    string key = ".u_clock_gate_";
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial root = names_root_gate($sformatf("%m"));

  always @(posedge clk) begin
    edge_in_reset = rst_n === 1'b0 ? edge_in_reset + 1 : 0;
    if (edge_in_reset >= (root ? 2 : 3)) begin
      reset_edges++;
      if (root && en !== 1'b1) $error("%m: root gate closed during the core reset");
      if (!root && en !== 1'b0) $error("%m: stage gate open during the core reset");
    end
  end

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      #0.01;
      shift_edges++;
      if (gclk !== 1'b1) $error("%m: %s gate closed during shift", root ? "root" : "stage");
    end
  end

  final $display("reset gates: %m: %0d edges in reset, %0d in shift (%s gate)", reset_edges, shift_edges,
                 root ? "root" : "stage");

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

// afu_clock_gate has no reset port, so the synchronized reset and scan_en are taken from the top by name
bind afu_clock_gate afu_gate_check u_gate_check (
  .clk    (clk),
  .en     (en),
  .gclk   (gclk),
  .rst_n  (afu.rst_n),
  .scan_en(afu.scan_en)
);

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
  .WIDTH(24),
  .NAMES("first_valid first_last write_row read_row holding1 reading1 holding0 reading0 second_valid room")
) u_reset_value_check (
  .rst_n(rst_n),
  .value({first_valid, first_last, write_row, read_row, gen_bank[1].holding, gen_bank[1].reading, gen_bank[0].holding, gen_bank[0].reading, second_valid, room})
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
