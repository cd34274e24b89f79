module csr_block
    import clu_pkg::*;
(
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    input  logic        spi_request,
    input  logic        spi_write,
    input  logic [6:0]  spi_address,
    input  logic [15:0] spi_write_data,
    output logic        spi_acknowledge,
    output logic [15:0] spi_read_data,

    output logic        control_link_reset,
    output logic        control_datapath_reset,
    output logic        flush_command,
    output logic        bist_start,
    output logic [7:0]  window,
    output logic [4:0]  release_delay,
    output logic [15:0] idle_flush,

    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic        bist_refused,
    input  logic [7:0]  bist_macro_done,
    input  logic [7:0]  bist_macro_fail,
    input  logic        fifo_empty,
    input  logic        sorter_empty,
    input  logic        clusters_empty,
    input  logic        queue_empty,
    input  logic        datapath_reset,
    input  logic        link_reset,

    input  logic        count_hits_in,
    input  logic [3:0]  add_fifo_lost,
    input  logic [3:0]  add_framing_errors,
    input  logic        count_late_drops,
    input  logic        count_bucket_full_drops,
    input  logic        count_window_overflow_drops,
    input  logic        count_jumps,
    input  logic        count_flushes,
    input  logic        count_merges,
    input  logic        count_forced_closes,
    input  logic        count_clusters_closed,
    input  logic        count_queue_drops,
    input  logic        count_records_sent,
    input  logic        count_fifo_discards
);

    logic        request_sync;
    logic        request_last;
    logic        access_clk;
    logic        take;
    logic        write_take;
    logic        read_take;
    logic [15:0] read_value;
    logic [15:0] status;
    logic        counter_area;
    logic [3:0]  counter_index;
    logic        counter_valid;
    logic [15:0] counter_low;
    logic [15:0] counter_high;
    logic [15:0] snapshot;
    logic        clear_counters;
    logic [COUNTERS-1:0][31:0] counter;
    logic [15:0][31:0]         counter_table;
    logic [COUNTERS-1:0][3:0]  increment;

    // request from the spi_sck domain
    sync_2ff u_request_sync (
        .clk      (clk),
        .async_in (spi_request),
        .sync_out (request_sync)
    );

    // address, direction and write data are not synchronized because the spi side sets them
    // with the request and holds them past the take, two clk cycles after they settle
    assign take = request_sync & ~request_last;
    assign write_take = take & spi_write;
    assign read_take = take & ~spi_write;

    // handshake
    // the last-seen flop follows the request in reset too, so a request made in reset is never taken
    always_ff @(posedge clk) begin
        request_last <= request_sync;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            spi_acknowledge <= 1'b0;
        end else if (take) begin
            spi_acknowledge <= 1'b1;
        end else if (!request_sync) begin
            spi_acknowledge <= 1'b0;
        end
    end

    // access registers, clocked while a request is up
    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (core_reset || request_sync),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            spi_read_data <= '0;
        end else if (take) begin
            spi_read_data <= spi_write ? 16'd0 : read_value;
        end
    end

    // configuration
    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            control_link_reset <= 1'b0;
            control_datapath_reset <= 1'b0;
        end else if (write_take && spi_address == ADDR_CONTROL) begin
            control_link_reset <= spi_write_data[0];
            control_datapath_reset <= spi_write_data[1];
        end
    end

    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            window <= WINDOW_RESET;
        end else if (write_take && spi_address == ADDR_WINDOW) begin
            window <= spi_write_data[7:0];
        end
    end

    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            release_delay <= RELEASE_DELAY_RESET;
        end else if (write_take && spi_address == ADDR_RELEASE_DELAY) begin
            release_delay <= spi_write_data[4:0];
        end
    end

    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            idle_flush <= IDLE_FLUSH_RESET;
        end else if (write_take && spi_address == ADDR_IDLE_FLUSH) begin
            idle_flush <= spi_write_data;
        end
    end

    // commands
    always_ff @(posedge clk) begin
        if (core_reset) begin
            flush_command <= 1'b0;
            bist_start <= 1'b0;
            clear_counters <= 1'b0;
        end else begin
            flush_command <= write_take && spi_address == ADDR_COMMAND && spi_write_data[0] && !datapath_reset;
            bist_start <= write_take && spi_address == ADDR_COMMAND && spi_write_data[1];
            clear_counters <= write_take && spi_address == ADDR_COMMAND && spi_write_data[2];
        end
    end

    // event counters
    always_comb begin
        increment = '0;
        increment[COUNT_HITS_IN] = {3'd0, count_hits_in};
        increment[COUNT_FIFO_LOST] = add_fifo_lost;
        increment[COUNT_FRAMING_ERRORS] = add_framing_errors;
        increment[COUNT_LATE_DROPS] = {3'd0, count_late_drops};
        increment[COUNT_BUCKET_FULL_DROPS] = {3'd0, count_bucket_full_drops};
        increment[COUNT_WINDOW_OVERFLOW_DROPS] = {3'd0, count_window_overflow_drops};
        increment[COUNT_JUMPS] = {3'd0, count_jumps};
        increment[COUNT_FLUSHES] = {3'd0, count_flushes};
        increment[COUNT_MERGES] = {3'd0, count_merges};
        increment[COUNT_FORCED_CLOSES] = {3'd0, count_forced_closes};
        increment[COUNT_CLUSTERS_CLOSED] = {3'd0, count_clusters_closed};
        increment[COUNT_QUEUE_DROPS] = {3'd0, count_queue_drops};
        increment[COUNT_RECORDS_SENT] = {3'd0, count_records_sent};
        increment[COUNT_FIFO_DISCARDS] = {3'd0, count_fifo_discards};
    end

    for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (core_reset || clear_counters || increment[n] != 4'd0),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        // the hit counter counts in close to every other cycle at the peak, so its upper bits,
        // which step once in 256 hits, have a gate of their own on the carry out of the low byte
        if (n == COUNT_HITS_IN) begin : g_split
            logic        upper_clk;
            logic [8:0]  low_sum;
            logic [7:0]  count_low;
            logic [23:0] count_high;

            assign low_sum = {1'b0, count_low} + {5'd0, increment[n]};

            clock_gate u_upper_gate (
                .clk         (clk),
                .enable      (core_reset || clear_counters || low_sum[8]),
                .test_enable (scan_en),
                .gated_clk   (upper_clk)
            );

            always_ff @(posedge counter_clk) begin
                if (core_reset || clear_counters) begin
                    count_low <= '0;
                end else begin
                    count_low <= low_sum[7:0];
                end
            end

            always_ff @(posedge upper_clk) begin
                if (core_reset || clear_counters) begin
                    count_high <= '0;
                end else begin
                    count_high <= count_high + {23'd0, low_sum[8]};
                end
            end

            assign count = {count_high, count_low};
        end else begin : g_whole
            always_ff @(posedge counter_clk) begin
                if (core_reset || clear_counters) begin
                    count <= '0;
                end else begin
                    count <= count + {28'd0, increment[n]};
                end
            end
        end

        assign counter[n] = count;
    end

    // counter halves
    assign counter_area = spi_address[6:5] == ADDR_COUNTER_BASE[6:5];
    assign counter_index = spi_address[4:1];
    assign counter_valid = counter_area && counter_index < 4'(COUNTERS);
    assign counter_table = {{(16 - COUNTERS) * 32{1'b0}}, counter};
    assign counter_low = counter_table[counter_index][15:0];
    assign counter_high = counter_table[counter_index][31:16];

    // a low-half read keeps the high half of the same sample for the next high-half read
    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            snapshot <= '0;
        end else if (read_take && counter_valid && !spi_address[0]) begin
            snapshot <= counter_high;
        end
    end

    // read mux
    assign status = {6'd0,
                     link_reset,
                     datapath_reset,
                     queue_empty,
                     clusters_empty,
                     sorter_empty,
                     fifo_empty,
                     bist_refused,
                     bist_pass,
                     bist_done,
                     bist_busy};

    always_comb begin
        read_value = '0;
        if (counter_valid) begin
            read_value = spi_address[0] ? snapshot : counter_low;
        end else begin
            case (spi_address)
                ADDR_ID: read_value = CHIP_ID;
                ADDR_CONTROL: read_value = {14'd0, control_datapath_reset, control_link_reset};
                ADDR_STATUS: read_value = status;
                ADDR_BIST_RESULT: read_value = {bist_macro_done, bist_macro_fail};
                ADDR_WINDOW: read_value = {8'd0, window};
                ADDR_RELEASE_DELAY: read_value = {11'd0, release_delay};
                ADDR_IDLE_FLUSH: read_value = idle_flush;
                default: read_value = '0;
            endcase
        end
    end

endmodule
