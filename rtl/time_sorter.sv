module time_sorter
    import clu_pkg::BUCKETS;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // hits from the link fifo
    input  logic              in_valid,
    output logic              in_ready,
    input  logic [47:0]       in_hit,
    input  logic              fifo_empty,

    // configuration and command
    input  logic [4:0]        release_delay,
    input  logic [15:0]       idle_flush,
    input  logic              flush_command,

    // sorter rams, element n drives u_sorter_ram_n
    output logic [3:0]        ram_wr_en,
    output logic [3:0][8:0]   ram_wr_addr,
    output logic [3:0][31:0]  ram_wr_data,
    output logic [3:0]        ram_rd_en,
    output logic [3:0][8:0]   ram_rd_addr,
    input  logic [3:0][31:0]  ram_rd_data,

    // release stream
    output logic              rel_valid,
    input  logic              rel_ready,
    output logic              rel_flush,
    output logic [31:0]       rel_record,
    output logic [19:0]       rel_time,

    // counter pulses and status
    output logic              hit_in,
    output logic              filed,
    output logic              late_drop,
    output logic              bucket_full_drop,
    output logic              window_overflow_drop,
    output logic              jump,
    output logic              flush,
    output logic              sorter_empty
);

    localparam int RELEASE_DEPTH = 4;

    // input queue
    logic        head_valid;
    logic        second_valid;
    logic [47:0] head_hit;
    logic [47:0] second_hit;
    logic        accept;
    logic        head_load;
    logic        second_load;
    logic        head_clk;
    logic        second_clk;
    logic        hit_take;

    // window state
    logic [4:0]  head_index;
    logic [5:0]  drain_count;
    logic [15:0] base_tag;
    logic [4:0]  newest_offset;
    logic        window_set;
    logic        active_any;
    logic [6:0]  bucket_count [BUCKETS];
    logic [15:0] bucket_tag [BUCKETS];
    logic [BUCKETS-1:0] bucket_load;
    logic [6:0]  count_load;

    // flush
    logic        flush_request;
    logic        idle_fire;
    logic        flush_event;
    logic        hit_seen;
    logic [19:0] idle_count;
    logic        idle_reached;
    logic        flush_pending;
    logic [5:0]  flush_remaining;

    // release control
    logic        active_releasable;
    logic        marker_due;
    logic        pipeline_idle;
    logic        credit;
    logic        readout_issue;
    logic        marker_issue;
    logic        start_allowed;
    logic        drain_start;
    logic        active_start;
    logic        release_start;
    logic [6:0]  head_count;
    logic [5:0]  active_span;
    logic        readout_clk;
    logic        readout_busy;
    logic [4:0]  readout_bucket;
    logic [5:0]  readout_slot;
    logic [5:0]  readout_last;
    logic        tag_load;
    logic        tag_select;
    logic [15:0] readout_tag [2];

    // filing
    logic [15:0] hit_tag;
    logic [31:0] hit_record;
    logic [15:0] hit_offset;
    logic [4:0]  offset_low;
    logic        late;
    logic        in_window;
    logic [5:0]  room;
    logic        has_room;
    logic [4:0]  target_bucket;
    logic [6:0]  target_count;
    logic        classify;
    logic        set_window;
    logic        file_hit;
    logic        file_write;
    logic        drop_late;
    logic        drop_full;
    logic        drop_overflow;
    logic        take_jump;
    logic [4:0]  jump_delay;
    logic [15:0] new_base_tag;
    logic        write_clk;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    // read pipeline
    logic [8:0]  read_address;
    logic [3:0]  read_select [3];
    logic [2:0]  token_valid;
    logic [2:0]  token_marker;
    logic [2:0]  token_tag_select;
    logic [1:0]  token_count;
    logic [31:0] ram_data [4];
    logic [31:0] read_record;
    logic [15:0] read_tag;

    // release buffer
    logic        buffer_flush [RELEASE_DEPTH];
    logic [31:0] buffer_record [RELEASE_DEPTH];
    logic [15:0] buffer_tag [RELEASE_DEPTH];
    logic [1:0]  buffer_write;
    logic [1:0]  buffer_read;
    logic [2:0]  buffer_count;
    logic        buffer_pop;

    // input queue
    assign in_ready = !second_valid && !reset;
    assign accept = in_valid && in_ready;
    assign head_load = (second_valid || accept) && (hit_take || !head_valid);
    assign second_load = accept && head_valid && !hit_take;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            head_valid <= second_valid || accept || (head_valid && !hit_take);
            second_valid <= (second_valid || accept) && head_valid && !hit_take;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_hit <= second_valid ? second_hit : in_hit;
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_hit <= in_hit;
    end

    // flush requests
    assign idle_reached = idle_count[19:4] >= idle_flush;
    // a flush waits until the previous marker has left, so two flush intervals never share one marker
    assign flush_event = (flush_request || idle_fire) && !flush_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_request <= 1'b0;
            idle_fire <= 1'b0;
            idle_count <= '0;
            hit_seen <= 1'b0;
        end else begin
            if (flush_command)
                flush_request <= 1'b1;
            else if (flush_event)
                flush_request <= 1'b0;

            if (flush_event)
                idle_fire <= 1'b0;
            else if (idle_reached && idle_flush != 16'd0 && hit_seen)
                idle_fire <= 1'b1;

            if (!fifo_empty || flush_event)
                idle_count <= '0;
            else if (!idle_reached)
                idle_count <= idle_count + 20'd1;

            // a hit counts once it is filed, so one held back across a flush still earns an idle flush
            if (file_write)
                hit_seen <= 1'b1;
            else if (flush_event)
                hit_seen <= 1'b0;
        end
    end

    // release decisions
    // these take registers only, so a release start can hold off filing in its own cycle
    assign active_releasable = active_any && newest_offset > release_delay;
    assign marker_due = flush_pending && flush_remaining == 6'd0;
    assign pipeline_idle = token_valid == 3'd0;
    assign token_count = 2'(token_valid[0]) + 2'(token_valid[1]) + 2'(token_valid[2]);
    assign credit = buffer_count + 3'(token_count) < 3'(RELEASE_DEPTH);
    assign readout_issue = readout_busy && credit;
    assign marker_issue = !readout_busy && marker_due && credit && !flush_event;
    assign start_allowed = !readout_busy && !marker_due && !flush_event;
    assign drain_start = start_allowed && drain_count != 6'd0;
    assign active_start = start_allowed && drain_count == 6'd0 && active_releasable;
    assign release_start = drain_start || active_start;
    assign head_count = bucket_count[head_index];
    assign active_span = active_any ? {1'b0, newest_offset} + 6'd1 : 6'd0;

    // classification
    assign hit_tag = head_hit[19:4];
    assign hit_record = {head_hit[47:20], head_hit[3:0]};
    assign hit_offset = hit_tag - base_tag;
    assign offset_low = hit_offset[4:0];
    assign late = hit_offset[15];
    assign in_window = hit_offset[15:5] == 11'd0;
    assign room = 6'd32 - drain_count - {5'd0, readout_busy};
    assign has_room = {1'b0, offset_low} < room;
    assign target_bucket = head_index + drain_count[4:0] + hit_tag[4:0] - base_tag[4:0];
    assign target_count = bucket_count[target_bucket];

    assign classify = head_valid && !release_start && !flush_event;
    assign set_window = classify && !window_set;
    assign file_hit = classify && window_set && !late && in_window && has_room;
    assign file_write = file_hit && !target_count[6];
    assign drop_full = file_hit && target_count[6];
    assign drop_late = classify && window_set && late;
    assign drop_overflow = classify && window_set && !late && !in_window && active_releasable;
    assign take_jump = classify && window_set && !late && !in_window && !active_releasable;
    assign hit_take = file_hit || drop_late || drop_overflow;
    // a jump keeps at most 31 - delay buckets of margin, so the new window starts after the drained buckets
    assign jump_delay = release_delay[4] ? ~release_delay : release_delay;
    assign new_base_tag = hit_tag - {11'd0, window_set ? jump_delay : release_delay};

    // window state
    always_ff @(posedge clk) begin
        if (reset) begin
            head_index <= '0;
            drain_count <= '0;
            base_tag <= '0;
            newest_offset <= '0;
            window_set <= 1'b0;
            active_any <= 1'b0;
        end else begin
            if (release_start)
                head_index <= head_index + 5'd1;

            if (take_jump || flush_event)
                drain_count <= drain_count + active_span;
            else if (drain_start)
                drain_count <= drain_count - 6'd1;

            if (set_window || take_jump)
                base_tag <= new_base_tag;
            else if (active_start)
                base_tag <= base_tag + 16'd1;

            if (file_write && offset_low > newest_offset)
                newest_offset <= offset_low;
            else if (take_jump || flush_event)
                newest_offset <= '0;
            else if (active_start)
                newest_offset <= newest_offset - 5'd1;

            if (set_window)
                window_set <= 1'b1;
            else if (flush_event)
                window_set <= 1'b0;

            if (file_write)
                active_any <= 1'b1;
            else if (take_jump || flush_event)
                active_any <= 1'b0;
        end
    end

    // bucket counts and tags
    // filing is held off in a cycle that starts a release, so one load value serves every bucket
    assign count_load = (reset || release_start) ? 7'd0 : target_count + 7'd1;

    for (genvar b = 0; b < BUCKETS; b++) begin : bucket
        logic        bucket_clk;
        logic [6:0]  stored_count;
        logic [15:0] stored_tag;

        assign bucket_load[b] = reset || (release_start && head_index == 5'(b)) || (file_write && target_bucket == 5'(b));

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bucket_load[b]),
            .test_enable (scan_en),
            .gated_clk   (bucket_clk)
        );

        always_ff @(posedge bucket_clk) begin
            stored_count <= count_load;
            stored_tag <= hit_tag;
        end

        assign bucket_count[b] = stored_count;
        assign bucket_tag[b] = stored_tag;
    end

    // ram writes
    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (reset)
                ram_wr_en[n] <= 1'b0;
            else
                ram_wr_en[n] <= file_write && target_bucket[1:0] == 2'(n);
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (file_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address <= {target_bucket[4:2], target_count[5:0]};
        write_data <= hit_record;
    end

    // flush marker
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_pending <= 1'b0;
            flush_remaining <= '0;
        end else begin
            if (flush_event)
                flush_pending <= 1'b1;
            else if (marker_issue)
                flush_pending <= 1'b0;

            if (flush_event)
                flush_remaining <= drain_count + active_span;
            else if (drain_start && flush_remaining != 6'd0)
                flush_remaining <= flush_remaining - 6'd1;
        end
    end

    // bucket readout
    always_ff @(posedge clk) begin
        if (reset)
            readout_busy <= 1'b0;
        else if (release_start)
            readout_busy <= head_count != 7'd0;
        else if (readout_issue && readout_slot == readout_last)
            readout_busy <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (release_start)
            readout_slot <= '0;
        else if (readout_issue)
            readout_slot <= readout_slot + 6'd1;
    end

    clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (release_start),
        .test_enable (scan_en),
        .gated_clk   (readout_clk)
    );

    always_ff @(posedge readout_clk) begin
        readout_bucket <= head_index;
        readout_last <= 6'(head_count - 7'd1);
    end

    // bucket tags alternate between two registers, so a bucket can start while the last one's reads are in flight
    assign tag_load = release_start && head_count != 7'd0;

    always_ff @(posedge clk) begin
        if (reset)
            tag_select <= 1'b0;
        else if (tag_load)
            tag_select <= !tag_select;
    end

    for (genvar t = 0; t < 2; t++) begin : tag
        logic        tag_clk;
        logic [15:0] stored_tag;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (tag_load && tag_select != 1'(t)),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            stored_tag <= bucket_tag[head_index];
        end

        assign readout_tag[t] = stored_tag;
    end

    // read pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            token_valid <= '0;
            token_marker <= '0;
            token_tag_select <= '0;
            for (int s = 0; s < 3; s++)
                read_select[s] <= '0;
        end else begin
            token_valid <= {token_valid[1:0], readout_issue || marker_issue};
            token_marker <= {token_marker[1:0], marker_issue};
            token_tag_select <= {token_tag_select[1:0], tag_select};
            for (int n = 0; n < 4; n++)
                read_select[0][n] <= readout_issue && readout_bucket[1:0] == 2'(n);
            read_select[1] <= read_select[0];
            read_select[2] <= read_select[1];
        end
    end

    always_ff @(posedge clk) begin
        read_address <= {readout_bucket[4:2], readout_slot};
    end

    // read data is registered beside each macro, as its clock-to-output leaves too little of the cycle for the select
    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++)
            ram_data[n] <= ram_rd_data[n];
    end

    always_comb begin
        read_record = '0;
        for (int n = 0; n < 4; n++) begin
            if (read_select[2][n])
                read_record = read_record | ram_data[n];
        end
    end

    assign read_tag = token_marker[2] ? 16'd0 : readout_tag[token_tag_select[2]];

    // ram ports
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            ram_wr_addr[n] = write_address;
            ram_wr_data[n] = write_data;
            ram_rd_en[n] = read_select[0][n];
            ram_rd_addr[n] = read_address;
        end
    end

    // release buffer
    assign buffer_pop = rel_valid && rel_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_write <= '0;
            buffer_read <= '0;
            buffer_count <= '0;
        end else begin
            if (token_valid[2])
                buffer_write <= buffer_write + 2'd1;
            if (buffer_pop)
                buffer_read <= buffer_read + 2'd1;
            buffer_count <= buffer_count + 3'(token_valid[2]) - 3'(buffer_pop);
        end
    end

    for (genvar e = 0; e < RELEASE_DEPTH; e++) begin : entry
        logic        entry_clk;
        logic        stored_flush;
        logic [31:0] stored_record;
        logic [15:0] stored_tag;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (token_valid[2] && buffer_write == 2'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_flush <= token_marker[2];
            stored_record <= read_record;
            stored_tag <= read_tag;
        end

        assign buffer_flush[e] = stored_flush;
        assign buffer_record[e] = stored_record;
        assign buffer_tag[e] = stored_tag;
    end

    assign rel_valid = buffer_count != 3'd0 && !reset;
    assign rel_flush = rel_valid && buffer_flush[buffer_read];
    assign rel_record = buffer_record[buffer_read];
    assign rel_time = {buffer_tag[buffer_read], rel_record[3:0]};

    // counter pulses and status
    always_ff @(posedge clk) begin
        if (reset) begin
            hit_in <= 1'b0;
            filed <= 1'b0;
            late_drop <= 1'b0;
            bucket_full_drop <= 1'b0;
            window_overflow_drop <= 1'b0;
            jump <= 1'b0;
            flush <= 1'b0;
            sorter_empty <= 1'b1;
        end else begin
            hit_in <= accept;
            filed <= file_write;
            late_drop <= drop_late;
            bucket_full_drop <= drop_full;
            window_overflow_drop <= drop_overflow;
            jump <= take_jump;
            flush <= flush_event;
            sorter_empty <= !head_valid && drain_count == 6'd0 && !active_any && !readout_busy && pipeline_idle && buffer_count == 3'd0 && !flush_pending;
        end
    end

endmodule
