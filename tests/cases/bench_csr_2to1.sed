# clk_csr at twice the 800 ps clk_core, the ratio that the early-read sweep was built for
s/real   csr_period_ns = 1.882;/real   csr_period_ns = 1.600;/
