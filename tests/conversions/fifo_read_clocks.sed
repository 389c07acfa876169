# Read registers back on the group clocks, as in the parent
/accessed <= bank_ce/d
/gen_read_gate/,/^    end$/d
/\.clk_q/s/read_clk\[/clk[/g
