module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic muxed_clk
);

    sg13g2_mux2_1 u_cell (
        .A0 (functional_clk),
        .A1 (test_clk),
        .S  (test_mode),
        .X  (muxed_clk)
    );

endmodule
