module sram_2p_512x32 (
    input  logic        clk,

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic [8:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    output logic [31:0] bist_a_dout,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    output logic [31:0] bist_b_dout
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;

    // port A writes, port B reads in functional mode
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (bist_a_ren),
        .A_BIST_ADDR (bist_a_addr),
        .A_BIST_DIN  (bist_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (bist_b_wen),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_b_addr),
        .B_BIST_DIN  (bist_b_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    assign rd_data = b_dout;
    assign bist_a_dout = a_dout;
    assign bist_b_dout = b_dout;

endmodule
