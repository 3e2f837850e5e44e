/^ sg13g2_sdfrbp[a-z]*_[0-9] \\u_core\.u_mbist\.addr\[3\]\$/,/;/ s/\.SCE([^)]*)/.SCE(1'b1)/
