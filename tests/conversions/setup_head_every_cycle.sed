# Queue head back on the group clock, reloaded in every cycle as in the parent
/u_head_gate/d
s/always_ff @(posedge head_clk)/always_ff @(posedge ctrl_clk)/
