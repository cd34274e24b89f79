module hakodate_clu (clk, rst_n, rx_clk, rx_frame, rx_data, tx_clk, tx_frame, tx_data,
    spi_sck, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en);
  input clk;
  input rst_n;
  input rx_clk;
  input rx_frame;
  input [23:0] rx_data;
  output tx_clk;
  output tx_frame;
  output [15:0] tx_data;
  input spi_sck;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input test_mode;
  input scan_en;
  wire clk_core;
  wire clk_inverted;
  wire clk_gated;
  wire test_mode_core;
  wire scan_en_core;
  wire scan_en_buffered;
  wire head_0;
  wire head_1;
  wire head_2;
  wire head_3;
  wire low;
  wire high;
  wire chain_0_0;
  wire chain_0_1;
  wire chain_0_1_buffered;
  wire chain_0_2;
  wire chain_1_0;
  wire chain_1_1_n;
  wire chain_2_0;
  wire chain_2_1;
  wire chain_3_0;
  wire chain_3_1;
  wire chain_3_2;
  wire out_0;
  wire out_1;
  wire out_2;
  wire out_3;

  sg13g2_IOPadIn u_pad_clk (.p2c(clk_core), .pad(clk));
  sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_core), .pad(test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_core), .pad(scan_en));
  sg13g2_IOPadIn u_pad_rx_data_0 (.p2c(head_0), .pad(rx_data[0]));
  sg13g2_IOPadIn u_pad_rx_data_1 (.p2c(head_1), .pad(rx_data[1]));
  sg13g2_IOPadIn u_pad_rx_data_2 (.p2c(head_2), .pad(rx_data[2]));
  sg13g2_IOPadIn u_pad_rx_data_3 (.p2c(head_3), .pad(rx_data[3]));
  sg13g2_IOPadOut16mA u_pad_tx_data_0 (.c2p(out_0), .pad(tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_tx_data_1 (.c2p(out_1), .pad(tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_tx_data_2 (.c2p(out_2), .pad(tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_tx_data_3 (.c2p(out_3), .pad(tx_data[3]));

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_buf_2 scan_en_buffer (.A(scan_en_core), .X(scan_en_buffered));
  sg13g2_inv_1 clock_inverter (.A(clk_core), .Y(clk_inverted));
  sg13g2_slgcp_1 clock_gate (.CLK(clk_core), .GATE(low), .SCE(scan_en_buffered), .GCLK(clk_gated));

  sg13g2_sdfrbp_1 flop_0_0 (.CLK(clk_inverted), .D(low), .RESET_B(high), .SCD(head_0), .SCE(scan_en_buffered), .Q(chain_0_0), .Q_N());
  sg13g2_sdfrbp_1 flop_0_1 (.CLK(clk_core), .D(low), .RESET_B(high), .SCD(chain_0_0), .SCE(scan_en_buffered), .Q(chain_0_1), .Q_N());
  sg13g2_buf_1 chain_buffer (.A(chain_0_1), .X(chain_0_1_buffered));
  sg13g2_sdfrbp_1 flop_0_2 (.CLK(clk_core), .D(low), .RESET_B(high), .SCD(chain_0_1_buffered), .SCE(scan_en_buffered), .Q(chain_0_2), .Q_N());

  sg13g2_sdfrbp_1 flop_1_0 (.CLK(clk_core), .D(high), .RESET_B(high), .SCD(head_1), .SCE(scan_en_buffered), .Q(chain_1_0), .Q_N());
  sg13g2_sdfrbp_1 flop_1_1 (.CLK(clk_core), .D(high), .RESET_B(high), .SCD(chain_1_0), .SCE(scan_en_buffered), .Q(), .Q_N(chain_1_1_n));

  sg13g2_sdfrbp_1 flop_2_0 (.CLK(clk_gated), .D(low), .RESET_B(high), .SCD(head_2), .SCE(scan_en_buffered), .Q(chain_2_0), .Q_N());
  sg13g2_sdfrbpq_1 flop_2_1 (.CLK(clk_gated), .D(low), .RESET_B(high), .SCD(chain_2_0), .SCE(scan_en_buffered), .Q(chain_2_1));

  sg13g2_sdfrbp_1 flop_3_0 (.CLK(clk_core), .D(high), .RESET_B(high), .SCD(head_3), .SCE(scan_en_buffered), .Q(chain_3_0), .Q_N());
  sg13g2_sdfrbp_1 flop_3_1 (.CLK(clk_core), .D(high), .RESET_B(high), .SCD(chain_3_0), .SCE(scan_en_buffered), .Q(chain_3_1), .Q_N());
  sg13g2_sdfrbp_1 flop_3_2 (.CLK(clk_core), .D(high), .RESET_B(high), .SCD(chain_3_1), .SCE(scan_en_buffered), .Q(chain_3_2), .Q_N());

  sg13g2_mux2_1 scan_out_mux_0 (.A0(low), .A1(chain_0_2), .S(test_mode_core), .X(out_0));
  sg13g2_mux2_1 scan_out_mux_1 (.A0(low), .A1(chain_1_1_n), .S(test_mode_core), .X(out_1));
  sg13g2_mux2_1 scan_out_mux_2 (.A0(low), .A1(chain_3_2), .S(test_mode_core), .X(out_2));
  sg13g2_mux2_1 scan_out_mux_3 (.A0(low), .A1(chain_2_1), .S(test_mode_core), .X(out_3));
endmodule
