/5'd1: info = /s/last_op: 2'd2\(.*\)invert: 4'b0110/last_op: 2'd1\1invert: 4'b0010/
