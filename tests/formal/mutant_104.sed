# 104: reload condition of the running minimum stuck at 0 in the logic of best_vx alone
s/^module mctf_sad_engine (/module mctf_sad_engine_mutant (/
/^      best_vx <= pair_best_vx;$/d
/^  \/\/ Pipeline valids and completion$/i\
  always_ff @(posedge gclk) begin\
    if (valid5 \&\& pair_sad < best_sad) begin\
      best_vx <= pair_best_vx;\
    end\
  end\

