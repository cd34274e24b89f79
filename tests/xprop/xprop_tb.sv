`timescale 1ns/1ps

// the netlist keeps the hierarchy only in escaped instance names, so each macro is named in full
`ifdef NETLIST
`define SORTER_RAM_0 dut.\u_core.u_sorter_ram_0.u_macro 
`define SORTER_RAM_1 dut.\u_core.u_sorter_ram_1.u_macro 
`define SORTER_RAM_2 dut.\u_core.u_sorter_ram_2.u_macro 
`define SORTER_RAM_3 dut.\u_core.u_sorter_ram_3.u_macro 
`define QUEUE_RAM_0 dut.\u_core.u_queue_ram_0.u_macro 
`define QUEUE_RAM_1 dut.\u_core.u_queue_ram_1.u_macro 
`define SUMS_RAM dut.\u_core.u_sums_ram.u_macro 
`define META_RAM dut.\u_core.u_meta_ram.u_macro 
`else
`define SORTER_RAM_0 dut.u_core.u_sorter_ram_0.u_macro
`define SORTER_RAM_1 dut.u_core.u_sorter_ram_1.u_macro
`define SORTER_RAM_2 dut.u_core.u_sorter_ram_2.u_macro
`define SORTER_RAM_3 dut.u_core.u_sorter_ram_3.u_macro
`define QUEUE_RAM_0 dut.u_core.u_queue_ram_0.u_macro
`define QUEUE_RAM_1 dut.u_core.u_queue_ram_1.u_macro
`define SUMS_RAM dut.u_core.u_sums_ram.u_macro
`define META_RAM dut.u_core.u_meta_ram.u_macro
`endif

`define DUAL_PORT_CONTROLS(ram) {ram.A_MEN, ram.A_WEN, ram.A_REN, ram.A_BIST_EN, ram.A_BIST_MEN, ram.A_BIST_WEN, ram.A_BIST_REN, \
                                 ram.B_MEN, ram.B_WEN, ram.B_REN, ram.B_BIST_EN, ram.B_BIST_MEN, ram.B_BIST_WEN, ram.B_BIST_REN}
`define SINGLE_PORT_CONTROLS(ram) {ram.A_MEN, ram.A_WEN, ram.A_REN, ram.A_BIST_EN, ram.A_BIST_MEN, ram.A_BIST_WEN, ram.A_BIST_REN}

module xprop_tb;

    localparam real CLK_PERIOD = 8.695;
    localparam real RX_CLK_PERIOD = 10.0;
    localparam real SPI_SCK_PERIOD = 80.0;
    localparam int RESET_CYCLES = 16;
    localparam int SETTLE_CYCLES = 4;
    localparam int CHECK_CYCLES = 600;

    logic        clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        spi_sck = 1'b0;
    logic        rst_n = 1'b0;
    logic        rx_frame = 1'bx;
    wire         tx_clk;
    wire         tx_frame;
    wire  [15:0] tx_data;
    wire         spi_miso;

    // data inputs unknown throughout, functional mode, spi deselected
    hakodate_clu dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (rx_clk),
        .rx_frame  (rx_frame),
        .rx_data   ({24{1'bx}}),
        .tx_clk    (tx_clk),
        .tx_frame  (tx_frame),
        .tx_data   (tx_data),
        .spi_sck   (spi_sck),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'bx),
        .spi_miso  (spi_miso),
        .test_mode (1'b0),
        .scan_en   (1'b0)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(RX_CLK_PERIOD / 2) rx_clk = ~rx_clk;
    always #(SPI_SCK_PERIOD / 2) spi_sck = ~spi_sck;

    // control outputs and every macro's enables
    wire [2:0] port_controls = {tx_clk, tx_frame, spi_miso};
    wire [13:0] sorter_controls [4] = '{`DUAL_PORT_CONTROLS(`SORTER_RAM_0), `DUAL_PORT_CONTROLS(`SORTER_RAM_1),
                                        `DUAL_PORT_CONTROLS(`SORTER_RAM_2), `DUAL_PORT_CONTROLS(`SORTER_RAM_3)};
    wire [13:0] queue_controls [2] = '{`DUAL_PORT_CONTROLS(`QUEUE_RAM_0), `DUAL_PORT_CONTROLS(`QUEUE_RAM_1)};
    wire [6:0] cluster_controls [2] = '{`SINGLE_PORT_CONTROLS(`SUMS_RAM), `SINGLE_PORT_CONTROLS(`META_RAM)};

    int errors = 0;
    bit checking = 1'b0;

    task automatic report(string name, string value);
        errors++;
        if (errors <= 20) begin
            $display("%t: %s is %s", $time, name, value);
        end
    endtask

    // sampled on both clk edges so the divided tx_clk is seen in each phase
    always @(clk) begin
        if (checking) begin
            if ($isunknown(port_controls)) begin
                report("tx_clk, tx_frame, spi_miso", $sformatf("%b", port_controls));
            end
            if ($isunknown(tx_data)) begin
                report("tx_data", $sformatf("%b", tx_data));
            end
            for (int index = 0; index < 4; index++) begin
                if ($isunknown(sorter_controls[index])) begin
                    report($sformatf("u_sorter_ram_%0d MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN (A, B)", index),
                           $sformatf("%b", sorter_controls[index]));
                end
            end
            for (int index = 0; index < 2; index++) begin
                if ($isunknown(queue_controls[index])) begin
                    report($sformatf("u_queue_ram_%0d MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN (A, B)", index),
                           $sformatf("%b", queue_controls[index]));
                end
            end
            for (int index = 0; index < 2; index++) begin
                if ($isunknown(cluster_controls[index])) begin
                    report($sformatf("%s MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN", index == 0 ? "u_sums_ram" : "u_meta_ram"),
                           $sformatf("%b", cluster_controls[index]));
                end
            end
        end
    end

    initial begin
        // 16 cycles of the slower rx_clk cover 16 of clk as well
        repeat (RESET_CYCLES) @(posedge rx_clk);
        // the link goes idle as reset ends, since a frame of unknown data would only carry its X onward
        @(negedge clk);
        rst_n = 1'b1;
        rx_frame = 1'b0;

        // the reset synchronizers take two edges to let go
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;

        if (errors != 0) begin
            $error("FAIL xprop: %0d samples with an unknown control output", errors);
        end
        else begin
            $display("PASS xprop: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
        end
        $finish;
    end

endmodule
