# board drivers with 0.5 ns edges
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad -input_transition_rise 0.5 -input_transition_fall 0.5 [all_inputs]

# board load in pF
set_load 10.0 [all_outputs]
