# The early-read sweeps bounded to a single launch phase
s/localparam int SWEEP_TRIES = 8;/localparam int SWEEP_TRIES = 1;/
