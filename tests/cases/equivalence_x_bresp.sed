# The low bit of the write response left as x, where the design drives a constant 0 to the port
s/assign csr_bresp = {bridge_error, 1'b0};/assign csr_bresp = {bridge_error, 1'bx};/
