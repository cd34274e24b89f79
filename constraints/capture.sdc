set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 50.0 [get_ports clk]

# the divided clock is defined at the port, beyond the output pad, because the tree builder stops on one at the divider flop's output
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]

source [file join $constraints margins.sdc]

# the capture cycle of a scan pattern: test mode puts every flop on clk through the test clock
# muxes and holds off the spi_cs_n clear, and scan enable is low, so each flop takes its
# functional input and the former crossings are timed as paths within clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints board.sdc]

# tester inputs
set capture_inputs [get_ports {rst_n rx_frame rx_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 20.0 $capture_inputs
set_input_delay -clock clk -min 0.0 $capture_inputs

# tester outputs
set capture_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -clock clk -max 20.0 $capture_outputs
set_output_delay -clock clk -min 0.0 $capture_outputs

# spi_miso comes from a falling-edge flop, as in function, so the tester strobes it against the falling edge
set_output_delay -clock clk -clock_fall -max 20.0 [get_ports spi_miso]
set_output_delay -clock clk -clock_fall -min 0.0 [get_ports spi_miso]
