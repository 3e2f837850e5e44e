s/^\( *\)\(\(cur\|next\)_line\) <= tbl_wdata;/\1\2 <= \2;/
