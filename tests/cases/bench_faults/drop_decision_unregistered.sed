# The drop decision reaches the counters' adders without its register, so a link or datapath reset that clears
# accept between two link_clk edges moves the counters' next values while the counters are out of reset.
s/^  assign full_a_next = full_a_count + {15'd0, drop_a_q && !drop_for_reset_q};$/  assign full_a_next = full_a_count + {15'd0, event_a \&\& full_drop};/
s/^  assign full_b_next = full_b_count + {15'd0, drop_b_q && !drop_for_reset_q};$/  assign full_b_next = full_b_count + {15'd0, event_b \&\& full_drop};/
s/^  assign reset_a_next = reset_a_count + {15'd0, drop_a_q && drop_for_reset_q};$/  assign reset_a_next = reset_a_count + {15'd0, event_a \&\& reset_drop};/
s/^  assign reset_b_next = reset_b_count + {15'd0, drop_b_q && drop_for_reset_q};$/  assign reset_b_next = reset_b_count + {15'd0, event_b \&\& reset_drop};/
