# The offset labelled by the fixed reach of the locked bench
s/return int'(reach_cycle - (it.accept_cycle + 1));/return int'(data_cycle + REQUEST_REACH - (it.accept_cycle + 1));/
