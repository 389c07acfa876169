# clk_csr at four times the 800 ps clk_core, an even ratio like the 2:1 that the early-read sweep was built for, and slower
# than the 1,882 ps that sign-off times, as its power check requires of a clock it does not count
s/real   csr_period_ns = 1.882;/real   csr_period_ns = 3.200;/
