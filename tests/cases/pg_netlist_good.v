// Netlist with supplies for scripts/check_pg_netlist.py, on the instances of cell_usage_bad.def
module afu (a, y, VDD, VSS);
  input a;
  output y;
  inout VDD;
  inout VSS;
  wire n;
  INVx1_ASAP7_75t_SL u_logic0 (.VDD(VDD), .VSS(VSS));
  INVx1_ASAP7_75t_SL u_logic1 (.VDD(VDD), .VSS(VSS));
  NAND2xp5_ASAP7_75t_SL u_logic2 (.VDD(VDD), .VSS(VSS));
  INVx1_ASAP7_75t_R u_logic3 (.VDD(VDD), .VSS(VSS));
  NAND2xp5_ASAP7_75t_R u_logic4 (.VDD(VDD), .VSS(VSS));
  INVx2_ASAP7_75t_R u_logic5 (.VDD(VDD), .VSS(VSS));
  BUFx2_ASAP7_75t_R hold1 (.VDD(VDD), .VSS(VSS));
  BUFx2_ASAP7_75t_R hold2 (.VDD(VDD), .VSS(VSS));
  BUFx2_ASAP7_75t_R hold3 (.VDD(VDD), .VSS(VSS));
  INVx2_ASAP7_75t_L u_logic6 (.VDD(VDD), .VSS(VSS));
endmodule
