source [file join [file dirname [info script]] func.sdc]

# every macro's BIST_EN pin is held high, as through a march, which is what sets this mode apart from func
set bist_select_pins [get_pins {u_core.u_*ram*.u_macro/*_BIST_EN}]
set_case_analysis 1 $bist_select_pins
