# The link FIFO accepts beats while the buffers are cleared, without the synchronized accepting flag.
s/^  assign accept = wr_run && accepting_synced;$/  assign accept = wr_run;/
