module link_fifo (
    input  logic        scan_en,

    input  logic        rx_clk,
    input  logic        rx_reset,
    output logic        write_reset,
    input  logic        write_valid,
    input  logic [47:0] write_hit,
    input  logic        write_framing_error,

    input  logic        clk,
    input  logic        core_reset,
    input  logic        link_reset,
    input  logic        datapath_reset,
    output logic        read_valid,
    input  logic        read_ready,
    output logic [47:0] read_hit,
    output logic        increment_valid,
    output logic [3:0]  fifo_lost_increment,
    output logic [3:0]  framing_increment,
    output logic        fifo_discard,
    output logic        fifo_empty
);

    localparam int DEPTH = 8;
    localparam int WORD_BITS = 56;

    logic [DEPTH-1:0][WORD_BITS-1:0] memory;

    logic       link_request;
    logic       link_request_rx;
    logic       write_reset_clk;
    logic       read_reset;

    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_rx;
    logic       full;
    logic       write_enable;
    logic [3:0] lost_count;
    logic [3:0] framing_count;

    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray;
    logic [3:0] write_gray_clk;
    logic       empty;
    logic       pop;
    logic [WORD_BITS-1:0] read_word;
    logic       read_hit_clk;

    // link reset handshake, read side
    // the request rises only after the write side has left its last reset and falls only once the
    // write side is seen in reset, which keeps either side from leaving reset before the other enters
    sync_2ff u_acknowledge_sync (
        .clk      (clk),
        .async_in (write_reset),
        .sync_out (write_reset_clk)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            link_request <= 1'b0;
        else if (link_request)
            link_request <= link_reset || !write_reset_clk;
        else
            link_request <= link_reset && !write_reset_clk;
    end

    always_ff @(posedge clk) begin
        read_reset <= core_reset || link_reset || link_request || write_reset_clk;
    end

    // link reset handshake, write side
    sync_2ff u_request_sync (
        .clk      (rx_clk),
        .async_in (link_request),
        .sync_out (link_request_rx)
    );

    always_ff @(posedge rx_clk) begin
        write_reset <= rx_reset || link_request_rx;
    end

    // write pointer
    sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
        .clk      (rx_clk),
        .async_in (read_gray),
        .sync_out (read_gray_rx)
    );

    assign full = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
    assign write_enable = write_valid && !full;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge rx_clk) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // storage words
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic word_clk;

        clock_gate u_clock_gate (
            .clk         (rx_clk),
            .enable      (write_enable && write_binary[2:0] == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            memory[i] <= {write_hit, lost_count, framing_count};
        end
    end

    // lost hits and framing errors, carried by the next written word
    always_ff @(posedge rx_clk) begin
        if (write_reset)
            lost_count <= '0;
        else if (write_enable)
            lost_count <= '0;
        else if (write_valid && lost_count != 4'd15)
            lost_count <= lost_count + 4'd1;
    end

    always_ff @(posedge rx_clk) begin
        if (write_reset)
            framing_count <= '0;
        else if (write_enable)
            framing_count <= {3'd0, write_framing_error};
        else if (write_framing_error && framing_count != 4'd15)
            framing_count <= framing_count + 4'd1;
    end

    // read pointer
    sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
        .clk      (clk),
        .async_in (write_gray),
        .sync_out (write_gray_clk)
    );

    // under the datapath reset a held output word is dropped first, then one word is popped per cycle
    assign empty = read_gray == write_gray_clk;
    assign pop = !empty && (datapath_reset ? !read_valid : (!read_valid || read_ready));
    assign read_binary_next = read_binary + 4'd1;
    assign read_word = memory[read_binary[2:0]];

    always_ff @(posedge clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (read_reset || datapath_reset)
            read_valid <= 1'b0;
        else if (pop)
            read_valid <= 1'b1;
        else if (read_ready)
            read_valid <= 1'b0;
    end

    clock_gate u_read_hit_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (read_hit_clk)
    );

    always_ff @(posedge read_hit_clk) begin
        read_hit <= read_word[55:8];
    end

    // counter increments and status
    always_ff @(posedge clk) begin
        if (read_reset) begin
            increment_valid <= 1'b0;
            fifo_lost_increment <= '0;
            framing_increment <= '0;
            fifo_discard <= 1'b0;
            fifo_empty <= 1'b1;
        end else begin
            increment_valid <= pop;
            fifo_lost_increment <= pop ? read_word[7:4] : 4'd0;
            framing_increment <= pop ? read_word[3:0] : 4'd0;
            fifo_discard <= datapath_reset && (read_valid || !empty);
            fifo_empty <= empty && !read_valid;
        end
    end

endmodule
