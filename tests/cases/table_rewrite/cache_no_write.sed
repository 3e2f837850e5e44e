s/^\( *\)\(\(cur\|next\)_entry\[[a-z_]*\]\) <= tbl_wdata;/\1\2 <= \2;/
