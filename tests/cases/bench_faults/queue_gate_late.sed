# The entry gates take near[i] from the valid of the cycle before. A merge still finds its gate open, since
# near[i] spans three places, but a new entry placed just after two entries allocated in the previous cycle is
# lost.
s/^  logic \[DEPTH-1:0\] valid;$/&\
  logic [DEPTH-1:0] valid_before;\
  always_ff @(posedge clk) valid_before <= valid;/
s/^  assign near = valid | {valid\[DEPTH-2:0\], 1'b1} | {valid\[DEPTH-3:0\], 2'b11};$/  assign near = valid_before | {valid_before[DEPTH-2:0], 1'b1} | {valid_before[DEPTH-3:0], 2'b11};/
