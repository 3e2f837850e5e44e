# The entry gates leave out the pop term, so a shift on a pop reaches only the entries that a push opens.
s/ | (pop_may \& (i < DEPTH - 1));$/;/
