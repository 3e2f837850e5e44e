# facet_seen is cleared by rst_n alone, so a link or datapath reset clears accept between two link_clk edges while
# facet_seen, which reads it, is out of reset.
s/^  always_ff @(posedge link_clk or negedge wr_rst_n) begin$/  always_ff @(posedge link_clk or negedge chip_link_rst_n) begin/
s/^    if (!wr_rst_n) begin$/    if (!chip_link_rst_n) begin/
