// Arrival of every CSR request at the core's synchronizer output
module sweep_probe;

  always @(posedge afu_tb.dut.u_csr_bridge.request_synced) begin
    @(negedge afu_tb.clk_core);
    $display("PROBE synchronized %0d", afu_tb.cycle);
  end

endmodule

bind afu_tb sweep_probe u_sweep_probe ();
