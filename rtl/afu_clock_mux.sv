// Clock mux built from kit cells, so that every copy is one AO22 the flow can find by name
module afu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_inv (
    .A(sel),
    .Y(sel_n)
  );

  // sel is static in each mode, since the AO22 can pass a glitch while it changes
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(sel),
    .B1(clk_func),
    .B2(sel_n),
    .Y (clk_out)
  );

endmodule
