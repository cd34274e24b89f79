module centroid_unit (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        cl_valid,
    output logic        cl_ready,
    input  logic [1:0]  cl_sensor,
    input  logic [63:0] cl_sums,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] cl_meta,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [63:0] rec
);

    localparam logic [2:0] LAST_STEP = 3'd5;

    // one radix-4 restoring step
    // the partial remainder is below four divisors, and a difference that is not negative then fits
    // 16 bits, which is what the digit test looks at
    function automatic logic [17:0] divide_step(
        input logic [15:0] remainder,
        input logic [1:0]  dividend_bits,
        input logic [15:0] divisor,
        input logic [17:0] divisor_triple
    );
        logic [18:0] partial;
        logic [18:0] less_one;
        logic [18:0] less_two;
        logic [18:0] less_three;
        partial = {1'b0, remainder, dividend_bits};
        less_one = partial - {3'd0, divisor};
        less_two = partial - {2'd0, divisor, 1'b0};
        less_three = partial - {1'b0, divisor_triple};
        if (less_three[18:16] == 3'd0)
            divide_step = {2'd3, less_three[15:0]};
        else if (less_two[18:16] == 3'd0)
            divide_step = {2'd2, less_two[15:0]};
        else if (less_one[18:16] == 3'd0)
            divide_step = {2'd1, less_one[15:0]};
        else
            divide_step = {2'd0, partial[15:0]};
    endfunction

    // close register
    logic        close_valid;
    logic [1:0]  close_sensor;
    logic [15:0] close_charge;
    logic [23:0] close_sum_x;
    logic [23:0] close_sum_y;
    logic [19:0] close_first_time;
    logic [4:0]  close_size;
    logic [15:0] close_peak_pixel;

    // divider state
    logic        busy;
    logic [2:0]  step;
    logic [15:0] divisor;
    logic [17:0] divisor_triple;
    logic [15:0] remainder_x;
    logic [15:0] remainder_y;
    logic [11:0] shift_x;
    logic [11:0] shift_y;
    logic        zero_charge;
    logic [1:0]  sensor;
    logic [14:0] charge;
    logic [19:0] first_time;
    logic [4:0]  size;
    logic [15:0] peak_pixel;

    logic        output_free;
    logic        take;
    logic        finish;
    logic        load;
    logic [17:0] step_x;
    logic [17:0] step_y;
    logic [10:0] position_x;
    logic [10:0] position_y;

    assign cl_ready = !close_valid;
    assign take = cl_valid && cl_ready;
    assign output_free = !rec_valid || rec_ready;
    assign finish = busy && step == LAST_STEP && output_free;
    assign load = close_valid && (!busy || finish);

    always_ff @(posedge clk) begin
        if (reset)
            close_valid <= 1'b0;
        else if (take)
            close_valid <= 1'b1;
        else if (load)
            close_valid <= 1'b0;
    end

    logic close_clk;

    clock_gate u_close_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
        close_sensor <= cl_sensor;
        close_charge <= cl_sums[63:48];
        close_sum_x <= cl_sums[47:24];
        close_sum_y <= cl_sums[23:0];
        close_first_time <= cl_meta[63:44];
        close_size <= cl_meta[43:39];
        close_peak_pixel <= cl_meta[28:13];
    end

    // step control
    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= '0;
        end else if (load) begin
            busy <= 1'b1;
            step <= '0;
        end else if (finish) begin
            busy <= 1'b0;
        end else if (busy && step != LAST_STEP) begin
            step <= step + 3'd1;
        end
    end

    // dividers
    // the first remainder is the dividend (8 x sum) without its 12 quotient bits and stays below the
    // charge while the weighted mean is under 512 pixels, which 8-bit coordinates ensure
    assign step_x = divide_step(remainder_x, shift_x[11:10], divisor, divisor_triple);
    assign step_y = divide_step(remainder_y, shift_y[11:10], divisor, divisor_triple);

    always_ff @(posedge clk) begin
        if (load) begin
            remainder_x <= {1'b0, close_sum_x[23:9]};
            remainder_y <= {1'b0, close_sum_y[23:9]};
            shift_x <= {close_sum_x[8:0], 3'd0};
            shift_y <= {close_sum_y[8:0], 3'd0};
        end else if (busy && step != LAST_STEP) begin
            remainder_x <= step_x[15:0];
            remainder_y <= step_y[15:0];
            shift_x <= {shift_x[9:0], step_x[17:16]};
            shift_y <= {shift_y[9:0], step_y[17:16]};
        end
    end

    logic load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        divisor <= close_charge;
        divisor_triple <= {1'b0, close_charge, 1'b0} + {2'd0, close_charge};
        zero_charge <= close_charge == 16'd0;
        sensor <= close_sensor;
        charge <= close_charge[14:0];
        first_time <= close_first_time;
        size <= close_size;
        peak_pixel <= close_peak_pixel;
    end

    // record
    // a cluster without charge reports its peak pixel
    assign position_x = zero_charge ? {peak_pixel[15:8], 3'd0} : {shift_x[8:0], step_x[17:16]};
    assign position_y = zero_charge ? {peak_pixel[7:0], 3'd0} : {shift_y[8:0], step_y[17:16]};

    always_ff @(posedge clk) begin
        if (reset)
            rec_valid <= 1'b0;
        else if (finish)
            rec_valid <= 1'b1;
        else if (rec_ready)
            rec_valid <= 1'b0;
    end

    logic rec_clk;

    clock_gate u_rec_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (rec_clk)
    );

    always_ff @(posedge rec_clk) begin
        rec <= {sensor, position_x, position_y, charge, size, first_time};
    end

endmodule
