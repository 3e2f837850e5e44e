# A return port reset cuts the return under way at once instead of waiting for its end.
s/^\( *\)state <= mid_return ? FINISH : HOLD;$/\1state <= HOLD;/
