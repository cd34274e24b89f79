`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD = 50.0;
    localparam int PATTERN_LENGTH = 256;

    logic        clk = 1'b0;
    logic [23:0] rx_data = '0;
    wire         tx_clk;
    wire         tx_frame;
    wire  [15:0] tx_data;
    wire         spi_miso;

    // shift mode, with the spi frame clear held off by spi_cs_n high
    hakodate_clu dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .rx_clk    (1'b0),
        .rx_frame  (1'b0),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_frame  (tx_frame),
        .tx_data   (tx_data),
        .spi_sck   (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .test_mode (1'b1),
        .scan_en   (1'b1)
    );

    always #(PERIOD / 2) clk = ~clk;

    bit pattern [CHAIN_COUNT][PATTERN_LENGTH];
    int longest;
    int errors;
    int checked [CHAIN_COUNT];

    // one pseudo-random pattern per chain
    initial begin
        logic [15:0] lfsr;

        lfsr = 16'hace1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (int index = 0; index < PATTERN_LENGTH; index++) begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                pattern[chain][index] = lfsr[0];
            end
        end

        longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            longest = CHAIN_DELAY[chain] > longest ? CHAIN_DELAY[chain] : longest;
        end

        // drive just after each rising edge, sample just before the next
        errors = 0;
        for (int cycle = 0; cycle < longest + PATTERN_LENGTH; cycle++) begin
            @(posedge clk);
            #(PERIOD / 5);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                rx_data[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
            end
            #(PERIOD * 0.7);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                int index;
                logic expected;
                logic seen;

                index = cycle - CHAIN_DELAY[chain];
                if (index < 0 || index >= PATTERN_LENGTH) begin
                    continue;
                end
                expected = pattern[chain][index] ^ CHAIN_INVERTED[chain];
                seen = tx_data[CHAIN_TAIL[chain]];
                checked[chain]++;
                if (seen !== expected) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("chain %0d: bit %0d at tx_data[%0d] is %b, expected %b (cycle %0d)",
                                 chain, index, CHAIN_TAIL[chain], seen, expected, cycle);
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: rx_data[%0d] to tx_data[%0d], %0d flops, %0d bits checked",
                     chain, chain, CHAIN_TAIL[chain], CHAIN_LENGTH[chain], checked[chain]);
        end
        if (errors != 0) begin
            $error("FAIL scan shift: %0d bits wrong", errors);
        end
        else begin
            $display("PASS scan shift through %0d chains", CHAIN_COUNT);
        end
        $finish;
    end

endmodule
