source [file join [file dirname [info script]] .. .. constraints func.sdc]

# a false path to a register that the design does not have
set_false_path -to [get_pins u_core.u_link_tx.no_such_register/D]
