# 110: pair_best_final stuck at 1 in the logic of done
s/^module mctf_sad_engine (/module mctf_sad_engine_mutant (/
s/^      done <= valid5 && pair_best_final && !pair_best_coarse;$/      done <= valid5 \&\& 1'b1 \&\& !pair_best_coarse;/
