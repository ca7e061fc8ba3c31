# The partition's constraints with one exception on a register that does not exist
source constraints/member_rx.func.sdc
set_false_path -to [get_pins u_no_such_register/D]
