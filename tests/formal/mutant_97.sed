# 97: 'state != IDLE' stuck at 1 in the clock gate enable
s/^module mctf_sad_engine (/module mctf_sad_engine_mutant (/
s/^  assign clock_enable = start || state != IDLE || !rst_n;$/  assign clock_enable = start || 1'b1 || !rst_n;/
