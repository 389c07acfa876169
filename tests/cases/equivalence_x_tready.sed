# ing_tready left as x in reset instead of low
s/assign ing_tready = ready & rst_n;/assign ing_tready = rst_n ? ready : 1'bx;/
