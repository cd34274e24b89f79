module mbist (
    input  logic             clk,
    input  logic             core_reset,
    input  logic             scan_en,

    input  logic             start,
    input  logic             link_reset,
    input  logic             datapath_reset,
    output logic             busy,
    output logic             done,
    output logic             pass,
    output logic             refused,
    output logic [7:0]       macro_done,
    output logic [7:0]       macro_fail,

    output logic             dual_bist_en,
    output logic             dual_a_men,
    output logic             dual_a_wen,
    output logic             dual_a_ren,
    output logic             dual_b_men,
    output logic             dual_b_wen,
    output logic             dual_b_ren,
    output logic [8:0]       dual_addr,
    output logic [31:0]      dual_din,
    input  logic [5:0][31:0] dual_a_dout,
    input  logic [5:0][31:0] dual_b_dout,

    output logic             single_bist_en,
    output logic             single_men,
    output logic             single_wen,
    output logic             single_ren,
    output logic [5:0]       single_addr,
    output logic [63:0]      single_din,
    input  logic [1:0][63:0] single_dout
);

    localparam logic [31:0] DUAL_PATTERN = 32'h5555_5555;
    localparam logic [63:0] SINGLE_PATTERN = 64'h5555_5555_5555_5555;
    localparam logic [8:0] DUAL_LAST = 9'd511;
    localparam logic [8:0] SINGLE_LAST = 9'd63;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        DUAL_ENTER,
        DUAL_MARCH,
        DUAL_EXIT,
        SINGLE_ENTER,
        SINGLE_MARCH,
        SINGLE_EXIT,
        FINISH
    } state_t;

    state_t      state;
    logic [2:0]  element;
    logic [8:0]  address;
    logic        second;

    logic        dual_march;
    logic        single_march;
    logic        descending;
    logic        is_write;
    logic        on_port_a;
    logic        write_value;
    logic        address_done;
    logic        element_done;
    logic        group_done;
    logic [8:0]  last_address;
    logic [2:0]  next_element;

    logic        check_dual;
    logic        check_single;
    logic        check_port_a;
    logic        check_expect;
    logic        check_last_dual;
    logic        check_last_single;
    logic        compare_dual;
    logic        compare_single;
    logic        compare_expect;
    logic        compare_last_dual;
    logic        compare_last_single;
    logic        dual_capture_clk;
    logic        single_capture_clk;
    logic [5:0][31:0] dual_capture;
    logic [1:0][63:0] single_capture;
    logic [5:0]  dual_mismatch;
    logic [1:0]  single_mismatch;

    // march c- elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    // on the 512x32 macros odd elements read on port B and write on port A, and elements 2
    // and 4 swap the ports, so the read and write paths of both ports are tested
    assign dual_march = state == DUAL_MARCH;
    assign single_march = state == SINGLE_MARCH;
    assign descending = element >= 3'd3;
    assign is_write = element == 3'd0 || (second && element != LAST_ELEMENT);
    assign write_value = element[0];
    assign on_port_a = is_write ? (element == 3'd0 || element[0]) : !element[0];
    assign last_address = dual_march ? DUAL_LAST : SINGLE_LAST;
    assign address_done = element == 3'd0 || element == LAST_ELEMENT || second;
    assign element_done = address_done && address == (descending ? 9'd0 : last_address);
    assign group_done = element_done && element == LAST_ELEMENT;
    assign next_element = element + 3'd1;

    // sequencer
    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= IDLE;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            dual_bist_en <= 1'b0;
            single_bist_en <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && link_reset && datapath_reset) begin
                        state <= DUAL_ENTER;
                        dual_bist_en <= 1'b1;
                    end
                end
                DUAL_ENTER: begin
                    state <= DUAL_MARCH;
                    element <= '0;
                    address <= '0;
                    second <= 1'b0;
                end
                SINGLE_ENTER: begin
                    state <= SINGLE_MARCH;
                    element <= '0;
                    address <= '0;
                    second <= 1'b0;
                end
                DUAL_MARCH,
                SINGLE_MARCH: begin
                    if (group_done) begin
                        state <= dual_march ? DUAL_EXIT : SINGLE_EXIT;
                    end else if (element_done) begin
                        element <= next_element;
                        address <= next_element >= 3'd3 ? last_address : 9'd0;
                        second <= 1'b0;
                    end else if (address_done) begin
                        address <= descending ? address - 9'd1 : address + 9'd1;
                        second <= 1'b0;
                    end else begin
                        second <= 1'b1;
                    end
                end
                DUAL_EXIT: begin
                    state <= SINGLE_ENTER;
                    dual_bist_en <= 1'b0;
                    single_bist_en <= 1'b1;
                end
                SINGLE_EXIT: begin
                    state <= FINISH;
                    single_bist_en <= 1'b0;
                end
                FINISH: state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    // macro pins
    // BIST_EN comes straight from flops because it also switches the macros' clock selection
    // the enter and exit states keep MEN low in the cycle on each side of every BIST_EN edge,
    // and MEN drops as soon as core_reset rises, a cycle before the reset takes BIST_EN down
    assign dual_a_men = dual_march && on_port_a && !core_reset;
    assign dual_a_wen = is_write;
    assign dual_a_ren = !is_write;
    assign dual_b_men = dual_march && !on_port_a && !core_reset;
    assign dual_b_wen = is_write;
    assign dual_b_ren = !is_write;
    assign dual_addr = address;
    assign dual_din = DUAL_PATTERN ^ {32{write_value}};

    assign single_men = single_march && !core_reset;
    assign single_wen = is_write;
    assign single_ren = !is_write;
    assign single_addr = address[5:0];
    assign single_din = SINGLE_PATTERN ^ {64{write_value}};

    // read check, stage 1
    // read data arrive late in the cycle after the read, so they are captured there
    // and compared one cycle later
    always_ff @(posedge clk) begin
        if (core_reset) begin
            check_dual <= 1'b0;
            check_single <= 1'b0;
            check_last_dual <= 1'b0;
            check_last_single <= 1'b0;
        end else begin
            check_dual <= dual_march && !is_write;
            check_single <= single_march && !is_write;
            check_last_dual <= dual_march && group_done;
            check_last_single <= single_march && group_done;
        end
    end

    always_ff @(posedge clk) begin
        check_port_a <= on_port_a;
        check_expect <= !element[0];
    end

    clock_gate u_dual_capture_gate (
        .clk         (clk),
        .enable      (check_dual),
        .test_enable (scan_en),
        .gated_clk   (dual_capture_clk)
    );

    clock_gate u_single_capture_gate (
        .clk         (clk),
        .enable      (check_single),
        .test_enable (scan_en),
        .gated_clk   (single_capture_clk)
    );

    always_ff @(posedge dual_capture_clk) begin
        for (int m = 0; m < 6; m++) begin
            dual_capture[m] <= check_port_a ? dual_a_dout[m] : dual_b_dout[m];
        end
    end

    always_ff @(posedge single_capture_clk) begin
        single_capture <= single_dout;
    end

    // read check, stage 2
    always_ff @(posedge clk) begin
        if (core_reset) begin
            compare_dual <= 1'b0;
            compare_single <= 1'b0;
            compare_last_dual <= 1'b0;
            compare_last_single <= 1'b0;
        end else begin
            compare_dual <= check_dual;
            compare_single <= check_single;
            compare_last_dual <= check_last_dual;
            compare_last_single <= check_last_single;
        end
    end

    always_ff @(posedge clk) begin
        compare_expect <= check_expect;
    end

    always_comb begin
        for (int m = 0; m < 6; m++) begin
            dual_mismatch[m] = |(dual_capture[m] ^ DUAL_PATTERN ^ {32{compare_expect}});
        end
        for (int m = 0; m < 2; m++) begin
            single_mismatch[m] = |(single_capture[m] ^ SINGLE_PATTERN ^ {64{compare_expect}});
        end
    end

    // results
    always_ff @(posedge clk) begin
        if (core_reset) begin
            macro_done <= '0;
            macro_fail <= '0;
            done <= 1'b0;
            refused <= 1'b0;
        end else if (state == IDLE && start) begin
            if (link_reset && datapath_reset) begin
                macro_done <= '0;
                macro_fail <= '0;
                done <= 1'b0;
                refused <= 1'b0;
            end else begin
                refused <= 1'b1;
            end
        end else begin
            if (compare_dual) begin
                macro_fail[5:0] <= macro_fail[5:0] | dual_mismatch;
            end
            if (compare_single) begin
                macro_fail[7:6] <= macro_fail[7:6] | single_mismatch;
            end
            if (compare_last_dual) begin
                macro_done[5:0] <= '1;
            end
            if (compare_last_single) begin
                macro_done[7:6] <= '1;
                done <= 1'b1;
            end
        end
    end

    assign busy = state != IDLE;
    assign pass = done && macro_fail == 8'd0;

endmodule
