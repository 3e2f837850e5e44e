source constraints/func.sdc

# A port that the design does not have
set_false_path -from [get_ports link_c_data*]
