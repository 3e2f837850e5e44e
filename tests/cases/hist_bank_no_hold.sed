s/^  assign hold = op_valid\[0\] & /  assign hold = 1'b0 \& op_valid[0] \& /
