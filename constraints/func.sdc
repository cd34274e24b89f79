set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name spi_sck -period 80.0 [get_ports spi_sck]

# the divided clock is defined at the port, beyond the output pad, because the tree builder stops on one at the divider flop's output
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]

source [file join $constraints margins.sdc]

# test mode and scan enable are held low, which leaves the link and spi flops on their own clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints board.sdc]

# input link
set rx_inputs [get_ports {rx_frame rx_data[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# output link
set tx_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -clock tx_clk -max 7.0 $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs

# the pad registers change only on the clk edge at which tx_clk falls (checked at the pins by the testbench's tx monitor in every run),
# so the hold check skips the clk edge that raises tx_clk, at which nothing is launched, and takes the next one
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $tx_outputs

# spi, launched by the host on the falling edge and sampled on the rising one
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# rst_n is asynchronous and reaches only the reset synchronizers of clk and rx_clk,
# so its delay is bounded by the shorter period and it has no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Gray pointers, reset handshakes and FIFO words read behind the synchronized pointer cross here,
# so each direction is bounded by the clk period, the shorter one, and has no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# the spi request and acknowledge levels and the data held under them cross here,
# so each direction is bounded by the clk period, the shorter one, and has no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
