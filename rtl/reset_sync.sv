module reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic sync_reset
);

    logic first_stage;
    logic second_stage;

    // the pad reset is sampled like data, so every flop behind it resets synchronously
    always_ff @(posedge clk) begin
        first_stage <= async_reset_n;
        second_stage <= first_stage;
    end

    assign sync_reset = ~second_stage;

endmodule
