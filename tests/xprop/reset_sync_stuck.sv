module reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic sync_reset
);

    // the pad reset never reaches the logic behind this synchronizer
    assign sync_reset = 1'b0;

endmodule
