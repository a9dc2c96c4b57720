# 98: rf_row[0] inverted on the hold input of its load mux
s/^module mctf_noise_est (/module mctf_noise_est_mutant (/
/^    if (rf_load) begin$/,/^    end$/s/^    end$/    end else begin\
      rf_row[0] <= !rf_row[0];\
    end/
