# A facet strobe that arrives while the buffers are cleared is kept, so the events after the clear enter the
# datapath instead of counting in DROP_RESET.
/^    end else if (!accept) begin$/,/^      facet_seen <= 1'b0;$/d
