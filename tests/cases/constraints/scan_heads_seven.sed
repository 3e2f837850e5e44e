# Leave link_a_data[7] out of the scan-input ports, so that seven chain heads are found
s/ link_a_data\[7\]}\]/}]/
