module hakodate_clu (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rx_clk,
    input  wire        rx_frame,
    input  wire [23:0] rx_data,
    output wire        tx_clk,
    output wire        tx_frame,
    output wire [15:0] tx_data,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        test_mode,
    input  wire        scan_en
);

    logic        clk_core;
    logic        rst_n_core;
    logic        rx_clk_core;
    logic        rx_frame_core;
    logic [23:0] rx_data_core;
    logic        tx_clk_core;
    logic        tx_frame_core;
    logic [15:0] tx_data_core;
    logic        spi_sck_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        spi_miso_core;
    logic        test_mode_core;
    logic        scan_en_core;

    // core clock, reset and test
    pad_input u_pad_clk (.pad (clk), .core (clk_core));
    pad_input u_pad_rst_n (.pad (rst_n), .core (rst_n_core));
    pad_input u_pad_test_mode (.pad (test_mode), .core (test_mode_core));
    pad_input u_pad_scan_en (.pad (scan_en), .core (scan_en_core));

    // input link
    pad_input u_pad_rx_clk (.pad (rx_clk), .core (rx_clk_core));
    pad_input u_pad_rx_frame (.pad (rx_frame), .core (rx_frame_core));
    pad_input u_pad_rx_data_0 (.pad (rx_data[0]), .core (rx_data_core[0]));
    pad_input u_pad_rx_data_1 (.pad (rx_data[1]), .core (rx_data_core[1]));
    pad_input u_pad_rx_data_2 (.pad (rx_data[2]), .core (rx_data_core[2]));
    pad_input u_pad_rx_data_3 (.pad (rx_data[3]), .core (rx_data_core[3]));
    pad_input u_pad_rx_data_4 (.pad (rx_data[4]), .core (rx_data_core[4]));
    pad_input u_pad_rx_data_5 (.pad (rx_data[5]), .core (rx_data_core[5]));
    pad_input u_pad_rx_data_6 (.pad (rx_data[6]), .core (rx_data_core[6]));
    pad_input u_pad_rx_data_7 (.pad (rx_data[7]), .core (rx_data_core[7]));
    pad_input u_pad_rx_data_8 (.pad (rx_data[8]), .core (rx_data_core[8]));
    pad_input u_pad_rx_data_9 (.pad (rx_data[9]), .core (rx_data_core[9]));
    pad_input u_pad_rx_data_10 (.pad (rx_data[10]), .core (rx_data_core[10]));
    pad_input u_pad_rx_data_11 (.pad (rx_data[11]), .core (rx_data_core[11]));
    pad_input u_pad_rx_data_12 (.pad (rx_data[12]), .core (rx_data_core[12]));
    pad_input u_pad_rx_data_13 (.pad (rx_data[13]), .core (rx_data_core[13]));
    pad_input u_pad_rx_data_14 (.pad (rx_data[14]), .core (rx_data_core[14]));
    pad_input u_pad_rx_data_15 (.pad (rx_data[15]), .core (rx_data_core[15]));
    pad_input u_pad_rx_data_16 (.pad (rx_data[16]), .core (rx_data_core[16]));
    pad_input u_pad_rx_data_17 (.pad (rx_data[17]), .core (rx_data_core[17]));
    pad_input u_pad_rx_data_18 (.pad (rx_data[18]), .core (rx_data_core[18]));
    pad_input u_pad_rx_data_19 (.pad (rx_data[19]), .core (rx_data_core[19]));
    pad_input u_pad_rx_data_20 (.pad (rx_data[20]), .core (rx_data_core[20]));
    pad_input u_pad_rx_data_21 (.pad (rx_data[21]), .core (rx_data_core[21]));
    pad_input u_pad_rx_data_22 (.pad (rx_data[22]), .core (rx_data_core[22]));
    pad_input u_pad_rx_data_23 (.pad (rx_data[23]), .core (rx_data_core[23]));

    // output link
    pad_output u_pad_tx_clk (.core (tx_clk_core), .pad (tx_clk));
    pad_output u_pad_tx_frame (.core (tx_frame_core), .pad (tx_frame));
    pad_output u_pad_tx_data_0 (.core (tx_data_core[0]), .pad (tx_data[0]));
    pad_output u_pad_tx_data_1 (.core (tx_data_core[1]), .pad (tx_data[1]));
    pad_output u_pad_tx_data_2 (.core (tx_data_core[2]), .pad (tx_data[2]));
    pad_output u_pad_tx_data_3 (.core (tx_data_core[3]), .pad (tx_data[3]));
    pad_output u_pad_tx_data_4 (.core (tx_data_core[4]), .pad (tx_data[4]));
    pad_output u_pad_tx_data_5 (.core (tx_data_core[5]), .pad (tx_data[5]));
    pad_output u_pad_tx_data_6 (.core (tx_data_core[6]), .pad (tx_data[6]));
    pad_output u_pad_tx_data_7 (.core (tx_data_core[7]), .pad (tx_data[7]));
    pad_output u_pad_tx_data_8 (.core (tx_data_core[8]), .pad (tx_data[8]));
    pad_output u_pad_tx_data_9 (.core (tx_data_core[9]), .pad (tx_data[9]));
    pad_output u_pad_tx_data_10 (.core (tx_data_core[10]), .pad (tx_data[10]));
    pad_output u_pad_tx_data_11 (.core (tx_data_core[11]), .pad (tx_data[11]));
    pad_output u_pad_tx_data_12 (.core (tx_data_core[12]), .pad (tx_data[12]));
    pad_output u_pad_tx_data_13 (.core (tx_data_core[13]), .pad (tx_data[13]));
    pad_output u_pad_tx_data_14 (.core (tx_data_core[14]), .pad (tx_data[14]));
    pad_output u_pad_tx_data_15 (.core (tx_data_core[15]), .pad (tx_data[15]));

    // spi
    pad_input u_pad_spi_sck (.pad (spi_sck), .core (spi_sck_core));
    pad_input u_pad_spi_cs_n (.pad (spi_cs_n), .core (spi_cs_n_core));
    pad_input u_pad_spi_mosi (.pad (spi_mosi), .core (spi_mosi_core));
    pad_output u_pad_spi_miso (.core (spi_miso_core), .pad (spi_miso));

    // supplies
    // supply pins have no port in the cell views that simulation reads, and the flow joins them
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

    clu_core u_core (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .rx_clk    (rx_clk_core),
        .rx_frame  (rx_frame_core),
        .rx_data   (rx_data_core),
        .tx_clk    (tx_clk_core),
        .tx_frame  (tx_frame_core),
        .tx_data   (tx_data_core),
        .spi_sck   (spi_sck_core),
        .spi_cs_n  (spi_cs_n_core),
        .spi_mosi  (spi_mosi_core),
        .spi_miso  (spi_miso_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core)
    );

endmodule
