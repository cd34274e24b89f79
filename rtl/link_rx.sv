module link_rx (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic        datapath_reset,

    input  logic        rx_frame,
    input  logic [23:0] rx_data,

    output logic        hit_valid,
    output logic [47:0] hit,
    output logic        framing_error
);

    logic        frame_capture;
    logic [23:0] data_capture;
    logic        datapath_reset_rx;
    logic        second_expected;
    logic        ignore;

    // pad capture
    always_ff @(posedge rx_clk) begin
        frame_capture <= rx_frame;
        data_capture <= rx_data;
    end

    sync_2ff u_datapath_reset_sync (
        .clk      (rx_clk),
        .async_in (datapath_reset),
        .sync_out (datapath_reset_rx)
    );

    assign ignore = rx_reset || datapath_reset_rx;

    // framing
    always_ff @(posedge rx_clk) begin
        if (ignore) begin
            second_expected <= 1'b0;
            hit_valid <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            second_expected <= frame_capture;
            hit_valid <= second_expected && !frame_capture;
            framing_error <= second_expected && frame_capture;
        end
    end

    // hit assembly
    always_ff @(posedge rx_clk) begin
        if (frame_capture)
            hit[47:24] <= data_capture;
    end

    always_ff @(posedge rx_clk) begin
        if (second_expected && !frame_capture)
            hit[23:0] <= data_capture;
    end

endmodule
