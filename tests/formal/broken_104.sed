# Failing case: the reload condition of the running minimum stuck at 0 for best_sad too
s/^module mctf_sad_engine (/module mctf_sad_engine_mutant (/
s/^    if ((start && state == IDLE) || (state == WAIT_COARSE && coarse_done)) begin$/    if (1'b0) begin/
