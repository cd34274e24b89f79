module cluster_engine (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [7:0]  window,

    // release stream
    input  logic        rel_valid,
    output logic        rel_ready,
    input  logic        rel_flush,
    input  logic [31:0] rel_record,
    input  logic [19:0] rel_time,

    // probe broadcast to the banks
    output logic        probe_load,
    output logic [3:0]  probe_select,
    output logic [7:0]  probe_x_below,
    output logic [7:0]  probe_x_above,
    output logic [7:0]  probe_y_below,
    output logic [7:0]  probe_y_above,
    output logic [19:0] probe_time_low,
    output logic [19:0] probe_time_high,
    output logic        probe_time_cross,
    output logic        time_lapsed,
    output logic        phase_write,
    output logic [1:0]  release_sensor,
    output logic [15:0] release_tag,
    output logic        issued_valid,
    output logic [15:0] issued_tag,

    // e1 with the banks
    input  logic [3:0]  bank_match,
    input  logic [3:0]  bank_multiple,
    input  logic [3:0]  bank_free,
    input  logic [3:0]  bank_evict,
    input  logic [15:0] bank_read_index,
    input  logic [3:0]  bank_merge_ok,
    input  logic [3:0]  bank_merge_last,
    output logic        issue_join,
    output logic        merge_select,
    output logic        merge_step,

    // e2 with the banks
    output logic [7:0]  hit_x,
    output logic [7:0]  hit_y,
    output logic [19:0] hit_time,
    output logic [3:0]  update_select,
    output logic        update_alloc,
    output logic        update_merge,
    output logic [3:0]  update_index,
    output logic [3:0]  free_select,
    output logic [3:0]  free_index,
    output logic        apply_lapse,
    output logic        apply_flush,

    // table manager
    input  logic        close_candidate_valid,
    input  logic [1:0]  close_candidate_sensor,
    input  logic [3:0]  close_candidate_index,
    input  logic        close_busy,
    input  logic        flush_hold,
    output logic        flush_issue,
    output logic        forced_close,
    output logic        close_load,
    output logic [1:0]  close_sensor,
    output logic [63:0] close_sums,
    output logic [63:0] close_meta,
    output logic        engine_idle,
    output logic        merge,

    // sums macro
    output logic        sums_men,
    output logic        sums_wen,
    output logic        sums_ren,
    output logic [5:0]  sums_addr,
    output logic [63:0] sums_din,
    input  logic [63:0] sums_dout,

    // metadata macro
    output logic        meta_men,
    output logic        meta_wen,
    output logic        meta_ren,
    output logic [5:0]  meta_addr,
    output logic [63:0] meta_din,
    input  logic [63:0] meta_dout
);

    function automatic logic precedes(input logic [19:0] first, input logic [19:0] second);
        return 1'((first - second) >> 19);
    endfunction

    // read and write cycles
    logic phase_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase_write <= 1'b0;
        end else begin
            phase_write <= ~phase_write;
        end
    end

    assign phase_read = ~phase_write;

    // e0 release register
    logic        e0_valid;
    logic        e0_flush;
    logic [1:0]  e0_sensor;
    logic [7:0]  e0_x;
    logic [7:0]  e0_y;
    logic [9:0]  e0_tot;
    logic [19:0] e0_time;

    // e1 hit
    logic        e1_valid;
    logic        e1_flush;
    logic        e1_merging;
    logic [1:0]  e1_sensor;
    logic [7:0]  e1_x;
    logic [7:0]  e1_y;
    logic [9:0]  e1_tot;
    logic [19:0] e1_time;
    logic [3:0]  e1_survivor;

    logic release_take;
    logic release_clk;

    assign probe_load = phase_write & e0_valid & ~e1_valid;
    assign rel_ready = ~reset & (~e0_valid | probe_load);
    assign release_take = rel_valid & rel_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            e0_valid <= 1'b0;
        end else if (release_take) begin
            e0_valid <= 1'b1;
        end else if (probe_load) begin
            e0_valid <= 1'b0;
        end
    end

    clock_gate u_release_gate (
        .clk         (clk),
        .enable      (release_take),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    always_ff @(posedge release_clk) begin
        e0_flush <= rel_flush;
        e0_sensor <= rel_record[31:30];
        e0_x <= rel_record[29:22];
        e0_y <= rel_record[21:14];
        e0_tot <= rel_record[13:4];
        e0_time <= rel_time;
    end

    // probe bounds
    logic [19:0] e2_time;
    logic [19:0] release_time;
    logic [19:0] release_age;

    assign probe_select = e0_flush ? 4'd0 : 4'(1 << e0_sensor);
    assign probe_x_below = (e0_x == 8'd0) ? 8'd0 : e0_x - 8'd1;
    assign probe_x_above = (e0_x == 8'd255) ? 8'd255 : e0_x + 8'd1;
    assign probe_y_below = (e0_y == 8'd0) ? 8'd0 : e0_y - 8'd1;
    assign probe_y_above = (e0_y == 8'd255) ? 8'd255 : e0_y + 8'd1;
    assign probe_time_low = e0_time - {12'd0, window};
    assign probe_time_high = e0_time + {12'd0, window};
    assign probe_time_cross = probe_time_low[19:9] != probe_time_high[19:9];
    assign release_sensor = e0_sensor;
    assign release_tag = e0_time[19:4];

    // lapse of the time joining an entry in the current write cycle, for the banks' correction
    assign release_time = {e0_time[19:4], 4'd0};
    assign release_age = release_time - e2_time;
    assign time_lapsed = ~release_age[19] & ((|release_age[18:8]) | (release_age[7:0] > window));

    // e1 decision
    logic       any_match;
    logic       any_multiple;
    logic       any_free;
    logic       any_evict;
    logic       any_merge_ok;
    logic       any_merge_last;
    logic [3:0] bank_index;
    logic       hit_slot;
    logic       blocked;
    logic       e3_close;
    logic       close_free;
    logic       hit_join;
    logic       alloc;
    logic       evict;
    logic       merge_slot;
    logic       merge_made;
    logic       bank_read;
    logic       table_close;
    logic [5:0] read_addr;
    logic       next_write;
    logic [5:0] next_write_addr;

    assign any_match = |bank_match;
    assign any_multiple = |bank_multiple;
    assign any_free = |bank_free;
    assign any_evict = |bank_evict;
    assign any_merge_ok = |bank_merge_ok;
    assign any_merge_last = |bank_merge_last;
    assign bank_index = bank_read_index[3:0] | bank_read_index[7:4] | bank_read_index[11:8] | bank_read_index[15:12];

    assign hit_slot = phase_read & e1_valid & ~e1_flush & ~e1_merging;
    assign blocked = flush_hold;
    assign close_free = ~close_busy;

    assign hit_join = hit_slot & ~blocked & any_match;
    assign alloc = hit_slot & ~blocked & ~any_match & (~any_evict | close_free);
    assign evict = alloc & any_evict;
    assign forced_close = alloc & ~any_free;
    assign merge_slot = phase_read & e1_valid & e1_merging;
    assign merge_made = merge_slot & any_merge_ok;
    assign flush_issue = phase_read & e1_valid & e1_flush & ~flush_hold;

    // a read cycle that the hit does not need serves a close from the table manager
    assign bank_read = e1_valid & ~e1_flush & (e1_merging | (~blocked & (any_match | any_evict)));
    assign table_close = phase_read & close_candidate_valid & close_free & ~bank_read;
    assign read_addr = bank_read ? {e1_sensor, bank_index} : {close_candidate_sensor, close_candidate_index};

    assign issue_join = hit_join;
    assign merge_select = merge_slot;
    assign merge_step = merge_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            e1_valid <= 1'b0;
            e1_merging <= 1'b0;
        end else if (probe_load) begin
            e1_valid <= 1'b1;
            e1_merging <= 1'b0;
        end else if (hit_join) begin
            e1_valid <= any_multiple;
            e1_merging <= any_multiple;
        end else if (alloc || flush_issue) begin
            e1_valid <= 1'b0;
        end else if (merge_slot && any_merge_last) begin
            e1_valid <= 1'b0;
            e1_merging <= 1'b0;
        end
    end

    // e1 hit fields
    logic probe_clk;

    clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (probe_load),
        .test_enable (scan_en),
        .gated_clk   (probe_clk)
    );

    always_ff @(posedge probe_clk) begin
        e1_flush <= e0_flush;
        e1_sensor <= e0_sensor;
        e1_x <= e0_x;
        e1_y <= e0_y;
        e1_tot <= e0_tot;
        e1_time <= e0_time;
    end

    // decision results
    // the gate opens in every read cycle with a hit in e1, because hit_join and alloc arrive
    // late through the banks' compare
    logic decision_clk;

    clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (phase_read & e1_valid),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        if (hit_join) begin
            e1_survivor <= bank_index;
        end
        if (hit_join || alloc) begin
            issued_tag <= e1_time[19:4];
        end
    end

    assign hit_x = e1_x;
    assign hit_y = e1_y;
    assign hit_time = e1_time;

    // release time of the last hit issued, for the lapse sweep
    always_ff @(posedge clk) begin
        if (reset) begin
            issued_valid <= 1'b0;
        end else if (hit_join || alloc) begin
            issued_valid <= 1'b1;
        end
    end

    // e2 controls, live in the write cycle only
    logic       e2_write;
    logic       e2_alloc;
    logic       e2_merge;
    logic       e2_read;
    logic       e2_close;
    logic       e2_lapse;
    logic       e2_flush;
    logic [5:0] e2_read_addr;
    logic [5:0] e2_write_addr;
    logic [7:0] e2_x;
    logic [7:0] e2_y;
    logic [9:0] e2_tot;

    assign next_write = hit_join | alloc | merge_made;
    assign next_write_addr = {e1_sensor, merge_slot ? e1_survivor : bank_index};

    always_ff @(posedge clk) begin
        if (reset || phase_write) begin
            e2_write <= 1'b0;
            e2_alloc <= 1'b0;
            e2_merge <= 1'b0;
            e2_read <= 1'b0;
            e2_close <= 1'b0;
            e2_lapse <= 1'b0;
            e2_flush <= 1'b0;
        end else begin
            e2_write <= next_write;
            e2_alloc <= alloc;
            e2_merge <= merge_made;
            e2_read <= hit_join | evict | merge_made | table_close;
            e2_close <= evict | table_close;
            e2_lapse <= hit_join | alloc;
            e2_flush <= flush_issue;
        end
    end

    logic e2_clk;

    clock_gate u_e2_gate (
        .clk         (clk),
        .enable      (phase_read),
        .test_enable (scan_en),
        .gated_clk   (e2_clk)
    );

    always_ff @(posedge e2_clk) begin
        e2_read_addr <= read_addr;
        e2_write_addr <= next_write_addr;
        e2_x <= e1_x;
        e2_y <= e1_y;
        e2_tot <= e1_tot;
        e2_time <= e1_time;
    end

    assign update_select = e2_write ? 4'(1 << e2_write_addr[5:4]) : 4'd0;
    assign update_alloc = e2_alloc;
    assign update_merge = e2_merge;
    assign update_index = e2_write_addr[3:0];
    assign free_select = e2_close ? 4'(1 << e2_read_addr[5:4]) : 4'd0;
    assign free_index = e2_read_addr[3:0];
    assign apply_lapse = e2_lapse;
    assign apply_flush = e2_flush;
    assign merge = e2_merge;

    // e2 read data and products, e3 controls live in the read cycle only
    logic        e3_write;
    logic        e3_alloc;
    logic        e3_merge;
    logic        e3_bypass;
    logic [1:0]  e3_close_sensor;
    logic [5:0]  e3_write_addr;
    logic [63:0] e3_read_sums;
    logic [63:0] e3_read_meta;
    logic [9:0]  e3_tot;
    logic [17:0] e3_tot_x;
    logic [17:0] e3_tot_y;
    logic [15:0] e3_pixel;
    logic [19:0] e3_time;
    logic        wr_fresh;
    logic [5:0]  wr_addr;
    logic [63:0] wr_sums;
    logic [63:0] wr_meta;

    always_ff @(posedge clk) begin
        if (reset || phase_read) begin
            e3_write <= 1'b0;
            e3_alloc <= 1'b0;
            e3_merge <= 1'b0;
            e3_close <= 1'b0;
            e3_bypass <= 1'b0;
        end else begin
            e3_write <= e2_write;
            e3_alloc <= e2_alloc;
            e3_merge <= e2_merge;
            e3_close <= e2_close;
            e3_bypass <= e2_read & wr_fresh & (wr_addr == e2_read_addr);
        end
    end

    // macro read data arrives late in the write cycle, so it goes straight into flops
    logic read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (phase_write & e2_read),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        e3_read_sums <= sums_dout;
        e3_read_meta <= meta_dout;
    end

    logic e3_clk;

    clock_gate u_e3_gate (
        .clk         (clk),
        .enable      (phase_write),
        .test_enable (scan_en),
        .gated_clk   (e3_clk)
    );

    always_ff @(posedge e3_clk) begin
        e3_close_sensor <= e2_read_addr[5:4];
        e3_write_addr <= e2_write_addr;
        e3_tot <= e2_tot;
        e3_tot_x <= e2_tot * e2_x;
        e3_tot_y <= e2_tot * e2_y;
        e3_pixel <= {e2_x, e2_y};
        e3_time <= e2_time;
    end

    // e3 operands
    logic [63:0] stored_sums;
    logic [63:0] stored_meta;
    logic [63:0] hit_sums;
    logic [63:0] base_sums;
    logic [63:0] other_sums;
    logic [19:0] base_first;
    logic [19:0] other_first;
    logic [4:0]  base_size;
    logic [4:0]  other_size;
    logic [9:0]  base_peak_tot;
    logic [9:0]  other_peak_tot;
    logic [15:0] base_peak_pixel;
    logic [15:0] other_peak_pixel;

    assign stored_sums = e3_bypass ? wr_sums : e3_read_sums;
    assign stored_meta = e3_bypass ? wr_meta : e3_read_meta;
    assign hit_sums = {6'd0, e3_tot, 6'd0, e3_tot_x, 6'd0, e3_tot_y};
    assign base_sums = e3_merge ? wr_sums : stored_sums;
    assign other_sums = e3_merge ? stored_sums : hit_sums;

    always_comb begin
        if (e3_merge) begin
            base_first = wr_meta[63:44];
            base_size = wr_meta[43:39];
            base_peak_tot = wr_meta[38:29];
            base_peak_pixel = wr_meta[28:13];
            other_first = stored_meta[63:44];
            other_size = stored_meta[43:39];
            other_peak_tot = stored_meta[38:29];
            other_peak_pixel = stored_meta[28:13];
        end else begin
            base_first = stored_meta[63:44];
            base_size = stored_meta[43:39];
            base_peak_tot = stored_meta[38:29];
            base_peak_pixel = stored_meta[28:13];
            other_first = e3_time;
            other_size = 5'd1;
            other_peak_tot = e3_tot;
            other_peak_pixel = e3_pixel;
        end
    end

    // e3 add
    logic [15:0] sum_tot;
    logic [23:0] sum_tot_x;
    logic [23:0] sum_tot_y;
    logic        other_first_earlier;
    logic        other_peak;
    logic [63:0] next_sums;
    logic [63:0] next_meta;
    logic [63:0] merged_meta;
    logic [63:0] hit_meta;

    assign sum_tot = base_sums[63:48] + other_sums[63:48];
    assign sum_tot_x = base_sums[47:24] + other_sums[47:24];
    assign sum_tot_y = base_sums[23:0] + other_sums[23:0];

    assign other_first_earlier = precedes(other_first, base_first);
    assign other_peak = (other_peak_tot > base_peak_tot) || ((other_peak_tot == base_peak_tot) && (other_peak_pixel < base_peak_pixel));

    assign merged_meta[63:44] = other_first_earlier ? other_first : base_first;
    assign merged_meta[43:39] = base_size + other_size;
    assign merged_meta[38:29] = other_peak ? other_peak_tot : base_peak_tot;
    assign merged_meta[28:13] = other_peak ? other_peak_pixel : base_peak_pixel;
    assign merged_meta[12:0] = 13'd0;
    assign hit_meta = {e3_time, 5'd1, e3_tot, e3_pixel, 13'd0};

    assign next_sums = e3_alloc ? hit_sums : {sum_tot, sum_tot_x, sum_tot_y};
    assign next_meta = e3_alloc ? hit_meta : merged_meta;

    // e4 write register, also the bypass source for the next slot
    logic wr_store;
    logic wr_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            wr_fresh <= 1'b0;
        end else if (phase_read) begin
            wr_fresh <= e3_write;
        end
    end

    // a write is skipped when the next slot writes the same entry, because the one read in between
    // takes the bypass and never uses the macro's data. A datapath reset that cancels the second
    // write also clears the banks, so the stale entry is not read again.
    always_ff @(posedge clk) begin
        if (reset) begin
            wr_store <= 1'b0;
        end else if (phase_read) begin
            wr_store <= e3_write & ~(next_write & (next_write_addr == e3_write_addr));
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (phase_read & e3_write),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    always_ff @(posedge wr_clk) begin
        wr_addr <= e3_write_addr;
        wr_sums <= next_sums;
        wr_meta <= next_meta;
    end

    // close hand-off
    assign close_load = phase_read & e3_close;
    assign close_sensor = e3_close_sensor;
    assign close_sums = stored_sums;
    assign close_meta = stored_meta;

    // macros read in the read cycle and write in the write cycle
    logic       read_enable;
    logic       macro_enable;
    logic [5:0] macro_addr;

    assign read_enable = e1_valid | close_candidate_valid;
    assign macro_enable = phase_read ? read_enable : wr_store;
    assign macro_addr = phase_read ? read_addr : wr_addr;

    assign sums_men = macro_enable;
    assign sums_wen = phase_write;
    assign sums_ren = phase_read;
    assign sums_addr = macro_addr;
    assign sums_din = wr_sums;

    assign meta_men = macro_enable;
    assign meta_wen = phase_write;
    assign meta_ren = phase_read;
    assign meta_addr = macro_addr;
    assign meta_din = wr_meta;

    assign engine_idle = ~e0_valid & ~e1_valid & ~e2_write & ~e2_read & ~e2_flush & ~e3_write & ~e3_close & ~wr_fresh;

endmodule

`default_nettype wire
