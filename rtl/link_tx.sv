module link_tx (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        datapath_reset,

    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [63:0] tx_record,

    output logic        tx_clk,
    output logic        tx_frame,
    output logic [15:0] tx_data,
    output logic        record_sent
);

    logic        tx_clock_divider;
    logic        launch;
    logic        take;
    logic [1:0]  beats_left;
    logic [47:0] pending;

    // forwarded clock
    always_ff @(posedge clk) begin
        if (core_reset)
            tx_clock_divider <= 1'b0;
        else
            tx_clock_divider <= !tx_clock_divider;
    end

    assign tx_clk = tx_clock_divider;

    // beats launch on the edge where tx_clk falls and hold for a full clk period on both sides of
    // the rising edge that the receiver samples
    assign launch = tx_clock_divider;
    assign tx_ready = launch && beats_left == 2'd0 && !datapath_reset;
    assign take = tx_ready && tx_valid;

    // beat sequence
    always_ff @(posedge clk) begin
        if (core_reset)
            beats_left <= '0;
        else if (take)
            beats_left <= 2'd3;
        else if (launch && beats_left != 2'd0)
            beats_left <= beats_left - 2'd1;
    end

    // pending beats shift in zeros, which returns the pins to zero after the last beat
    always_ff @(posedge clk) begin
        if (core_reset)
            pending <= '0;
        else if (take)
            pending <= tx_record[47:0];
        else if (launch)
            pending <= {pending[31:0], 16'd0};
    end

    // pad registers
    always_ff @(posedge clk) begin
        if (core_reset) begin
            tx_frame <= 1'b0;
            tx_data <= '0;
        end else if (take) begin
            tx_frame <= 1'b1;
            tx_data <= tx_record[63:48];
        end else if (launch) begin
            tx_frame <= 1'b0;
            tx_data <= pending[47:32];
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset)
            record_sent <= 1'b0;
        else
            record_sent <= launch && beats_left == 2'd1;
    end

endmodule
