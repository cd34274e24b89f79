read_db $::env(FLOW_DB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(FLOW_NETLIST)
