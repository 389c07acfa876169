// One-cell afu for flow/sdc_check.tcl
module afu (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));
endmodule
