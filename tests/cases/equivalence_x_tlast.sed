# tlast's reset value left as x
s/if (!rst_n) out_last <= 1'b0;/if (!rst_n) out_last <= 1'bx;/
