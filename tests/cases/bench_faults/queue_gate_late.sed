# The merge enable of a queue entry is held to entries that were already valid a cycle before, so an increment
# that meets the entry allocated in the previous cycle is selected for it and then lost.
s/^  logic \[DEPTH-1:0\] valid;$/&\
  logic [DEPTH-1:0] valid_before;\
  always_ff @(posedge clk) valid_before <= valid;/
s/\.enable    (place_first\[i\] || place_second\[i\] || select_a\[i\] || select_b\[i\] || new_token$/.enable    (place_first[i] || place_second[i] || (select_a[i] || select_b[i]) \&\& valid_before[i] || new_token/
