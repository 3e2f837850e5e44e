# near[i] leaves out valid[i-2], so the second of two new entries into a queue that holds some is not loaded.
s/^  assign near = valid | {valid\[DEPTH-2:0\], 1'b1} | {valid\[DEPTH-3:0\], 2'b11};$/  assign near = valid | {valid[DEPTH-2:0], 1'b1} | 2'b10;/
