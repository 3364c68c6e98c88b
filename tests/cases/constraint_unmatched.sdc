
# a false path to a synchronizer stage under a name that the netlist does not have
set_false_path -hold -to [get_cells u_regs/request_meta_reg*]
