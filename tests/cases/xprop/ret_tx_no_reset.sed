/^ *bytes_left <= '0;$/d
