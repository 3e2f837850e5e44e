/^ sg13g2_sdfrbp[a-z]*_[0-9] \\u_core\.u_mbist\.addr\[4\]\$/,/;/ s/\.SCD([^)]*)/.SCD()/
