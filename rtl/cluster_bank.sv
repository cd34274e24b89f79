module cluster_bank #(
    parameter int ENTRIES = clu_pkg::CLUSTERS_PER_BANK
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    // probe copy, loaded in the write cycle ahead of e1
    input  logic               probe_load,
    input  logic               probe_select,
    input  logic [7:0]         probe_x_below,
    input  logic [7:0]         probe_x_above,
    input  logic [7:0]         probe_y_below,
    input  logic [7:0]         probe_y_above,
    input  logic [19:0]        probe_time_low,
    input  logic [19:0]        probe_time_high,
    input  logic               probe_time_cross,
    input  logic               time_lapsed,

    // e1
    input  logic               issue_join,
    input  logic               merge_select,
    input  logic               merge_step,
    output logic               hit_match,
    output logic               hit_multiple,
    output logic               hit_free,
    output logic               hit_evict,
    output logic [3:0]         read_index,
    output logic               merge_ok,
    output logic               merge_last,

    // e2
    input  logic [7:0]         hit_x,
    input  logic [7:0]         hit_y,
    input  logic [19:0]        hit_time,
    input  logic               update_select,
    input  logic               update_alloc,
    input  logic               update_merge,
    input  logic [3:0]         update_index,
    input  logic               free_select,
    input  logic [3:0]         free_index,
    input  logic               apply_lapse,
    input  logic               apply_flush,

    // table manager
    input  logic [ENTRIES-1:0] lapse,
    input  logic               sweep_select,
    output logic [20*ENTRIES-1:0] entry_last_times,
    output logic               close_any,
    output logic [3:0]         close_index,
    output logic               any_valid
);

    localparam logic [4:0] FULL_COUNT = 5'(clu_pkg::MAX_CLUSTER_HITS);

    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
        logic [ENTRIES-1:0] result;
        logic seen;
        seen = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            result[i] = vector[i] & ~seen;
            seen = seen | vector[i];
        end
        return result;
    endfunction

    function automatic logic [3:0] encode(input logic [ENTRIES-1:0] onehot);
        logic [3:0] result;
        result = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            result = result | (4'(i) & {4{onehot[i]}});
        end
        return result;
    endfunction

    function automatic logic precedes(input logic [19:0] first, input logic [19:0] second);
        return 1'((first - second) >> 19);
    endfunction

    function automatic logic [ENTRIES-1:0] decode(input logic [3:0] index, input logic enable);
        logic [ENTRIES-1:0] result;
        for (int i = 0; i < ENTRIES; i++) begin
            result[i] = enable & (index == 4'(i));
        end
        return result;
    endfunction

    // entry state
    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] closing;
    logic [ENTRIES-1:0] full;
    logic [7:0]         x_min [ENTRIES];
    logic [7:0]         x_max [ENTRIES];
    logic [7:0]         y_min [ENTRIES];
    logic [7:0]         y_max [ENTRIES];
    logic [19:0]        last_time [ENTRIES];
    logic [4:0]         hit_count [ENTRIES];

    // probe copy
    logic               probe_mine;
    logic [7:0]         x_below;
    logic [7:0]         x_above;
    logic [7:0]         y_below;
    logic [7:0]         y_above;
    logic [19:0]        time_low;
    logic [19:0]        time_high;
    logic               time_cross;
    logic [ENTRIES-1:0] lapsed;

    // e2 controls
    logic [ENTRIES-1:0] update_entry;
    logic [ENTRIES-1:0] free_entry;
    logic [ENTRIES-1:0] merge_entry;

    assign update_entry = decode(update_index, update_select);
    assign free_entry = decode(free_index, free_select) | (merge_entry & {ENTRIES{update_select & update_merge}});

    // lapse correction for the entry written in this same cycle
    logic [ENTRIES-1:0] lapse_next;
    logic               merge_lapse;

    assign merge_lapse = |(lapse & merge_entry);

    // the table manager judges the old last time, and the later of two times has lapsed only when both have
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (!update_entry[i]) begin
                lapse_next[i] = lapse[i];
            end else if (update_alloc) begin
                lapse_next[i] = time_lapsed;
            end else if (update_merge) begin
                lapse_next[i] = lapse[i] & merge_lapse;
            end else begin
                lapse_next[i] = lapse[i] & time_lapsed;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            probe_mine <= 1'b0;
        end else if (probe_load) begin
            probe_mine <= probe_select;
        end
    end

    always_ff @(posedge clk) begin
        if (probe_load) begin
            x_below <= probe_x_below;
            x_above <= probe_x_above;
            y_below <= probe_y_below;
            y_above <= probe_y_above;
            time_low <= probe_time_low;
            time_high <= probe_time_high;
            time_cross <= probe_time_cross;
            lapsed <= lapse_next;
        end
    end

    // e1 compare
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] free;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic box_ok;
            logic low_same;
            logic high_same;
            logic above_low;
            logic below_high;
            logic time_ok;
            full[i] = hit_count[i] == FULL_COUNT;
            box_ok = (x_min[i] <= x_above) & (x_max[i] >= x_below) & (y_min[i] <= y_above) & (y_max[i] >= y_below);
            low_same = last_time[i][19:9] == time_low[19:9];
            high_same = last_time[i][19:9] == time_high[19:9];
            above_low = last_time[i][8:0] >= time_low[8:0];
            below_high = last_time[i][8:0] <= time_high[8:0];
            time_ok = (low_same & above_low & (time_cross | below_high)) | (time_cross & high_same & below_high);
            match[i] = valid[i] & ~closing[i] & ~full[i] & box_ok & time_ok;
            free[i] = ~valid[i] | closing[i] | full[i] | lapsed[i];
        end
    end

    // e1 select
    logic [ENTRIES-1:0] match_first;
    logic [ENTRIES-1:0] free_first;
    logic [ENTRIES-1:0] rest;
    logic [ENTRIES-1:0] rest_first;
    logic [ENTRIES-1:0] oldest;
    logic [3:0]         select_index;

    assign match_first = lowest(match);
    assign free_first = lowest(free);
    assign rest_first = lowest(rest);

    always_comb begin
        if (merge_select) begin
            select_index = encode(rest_first);
        end else if (|match) begin
            select_index = encode(match_first);
        end else if (|free) begin
            select_index = encode(free_first);
        end else begin
            select_index = encode(oldest);
        end
    end

    assign hit_match = probe_mine & (|match);
    assign hit_multiple = probe_mine & (|(match & ~match_first));
    assign hit_free = probe_mine & (|free);
    assign hit_evict = probe_mine & ((|(free_first & valid)) | ~(|free));
    assign read_index = select_index & {4{probe_mine}};

    always_ff @(posedge clk) begin
        if (reset) begin
            rest <= '0;
        end else if (issue_join && probe_mine) begin
            rest <= match & ~match_first;
        end else if (merge_step) begin
            rest <= rest & ~rest_first;
        end
    end

    // shared entry mux: merge partner in the read cycle, write target in the write cycle
    logic [ENTRIES-1:0] pick;
    logic [7:0]         pick_x_min;
    logic [7:0]         pick_x_max;
    logic [7:0]         pick_y_min;
    logic [7:0]         pick_y_max;
    logic [19:0]        pick_time;
    logic [4:0]         pick_count;

    assign pick = update_entry | (rest_first & {ENTRIES{merge_select}});

    always_comb begin
        pick_x_min = '0;
        pick_x_max = '0;
        pick_y_min = '0;
        pick_y_max = '0;
        pick_time = '0;
        pick_count = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            pick_x_min = pick_x_min | (x_min[i] & {8{pick[i]}});
            pick_x_max = pick_x_max | (x_max[i] & {8{pick[i]}});
            pick_y_min = pick_y_min | (y_min[i] & {8{pick[i]}});
            pick_y_max = pick_y_max | (y_max[i] & {8{pick[i]}});
            pick_time = pick_time | (last_time[i] & {20{pick[i]}});
            pick_count = pick_count | (hit_count[i] & {5{pick[i]}});
        end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : last_time_bus
        assign entry_last_times[20*i +: 20] = last_time[i];
    end

    // merge partner
    logic [7:0]  partner_x_min;
    logic [7:0]  partner_x_max;
    logic [7:0]  partner_y_min;
    logic [7:0]  partner_y_max;
    logic [19:0] partner_time;
    logic [4:0]  partner_count;
    logic [4:0]  survivor_count;
    logic [5:0]  merged_count;

    always_ff @(posedge clk) begin
        if (merge_select) begin
            partner_x_min <= pick_x_min;
            partner_x_max <= pick_x_max;
            partner_y_min <= pick_y_min;
            partner_y_max <= pick_y_max;
            partner_time <= pick_time;
            partner_count <= pick_count;
            merge_entry <= rest_first;
        end
    end

    assign merged_count = {1'b0, survivor_count} + {1'b0, pick_count};
    assign merge_ok = probe_mine & (merged_count <= 6'(FULL_COUNT));
    assign merge_last = probe_mine & ~(|(rest & ~rest_first));

    // e2 update
    logic [7:0]  operand_x_min;
    logic [7:0]  operand_x_max;
    logic [7:0]  operand_y_min;
    logic [7:0]  operand_y_max;
    logic [19:0] operand_time;
    logic [4:0]  operand_count;
    logic [7:0]  next_x_min;
    logic [7:0]  next_x_max;
    logic [7:0]  next_y_min;
    logic [7:0]  next_y_max;
    logic [19:0] next_time;
    logic [4:0]  next_count;

    always_comb begin
        if (update_merge) begin
            operand_x_min = partner_x_min;
            operand_x_max = partner_x_max;
            operand_y_min = partner_y_min;
            operand_y_max = partner_y_max;
            operand_time = partner_time;
            operand_count = partner_count;
        end else begin
            operand_x_min = hit_x;
            operand_x_max = hit_x;
            operand_y_min = hit_y;
            operand_y_max = hit_y;
            operand_time = hit_time;
            operand_count = 5'd1;
        end
    end

    always_comb begin
        if (update_alloc) begin
            next_x_min = operand_x_min;
            next_x_max = operand_x_max;
            next_y_min = operand_y_min;
            next_y_max = operand_y_max;
            next_time = operand_time;
            next_count = operand_count;
        end else begin
            next_x_min = (operand_x_min < pick_x_min) ? operand_x_min : pick_x_min;
            next_x_max = (operand_x_max > pick_x_max) ? operand_x_max : pick_x_max;
            next_y_min = (operand_y_min < pick_y_min) ? operand_y_min : pick_y_min;
            next_y_max = (operand_y_max > pick_y_max) ? operand_y_max : pick_y_max;
            next_time = precedes(operand_time, pick_time) ? pick_time : operand_time;
            next_count = pick_count + operand_count;
        end
    end

    always_ff @(posedge clk) begin
        if (update_select && !update_alloc) begin
            survivor_count <= next_count;
        end
    end

    // entries
    for (genvar i = 0; i < ENTRIES; i++) begin : entry
        logic entry_clk;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (update_entry[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [7:0]  stored_x_min;
        logic [7:0]  stored_x_max;
        logic [7:0]  stored_y_min;
        logic [7:0]  stored_y_max;
        logic [19:0] stored_time;
        logic [4:0]  stored_count;

        always_ff @(posedge entry_clk) begin
            stored_x_min <= next_x_min;
            stored_x_max <= next_x_max;
            stored_y_min <= next_y_min;
            stored_y_max <= next_y_max;
            stored_time <= next_time;
            stored_count <= next_count;
        end

        assign x_min[i] = stored_x_min;
        assign x_max[i] = stored_x_max;
        assign y_min[i] = stored_y_min;
        assign y_max[i] = stored_y_max;
        assign last_time[i] = stored_time;
        assign hit_count[i] = stored_count;

        always_ff @(posedge clk) begin
            if (reset) begin
                valid[i] <= 1'b0;
                closing[i] <= 1'b0;
            end else if (update_entry[i] && update_alloc) begin
                valid[i] <= 1'b1;
                closing[i] <= 1'b0;
            end else if (free_entry[i]) begin
                valid[i] <= 1'b0;
                closing[i] <= 1'b0;
            end else if (valid[i] && ((apply_lapse && probe_mine && lapsed[i]) || (sweep_select && lapse[i]) || apply_flush)) begin
                closing[i] <= 1'b1;
            end
        end
    end

    // age order of the last times
    // One bit per pair i < j, set when entry i's last time is at or before entry j's, is updated
    // with each write, so the entry that a full bank closes is known in the hit's own read slot.
    // Pairs with a never-written entry hold no meaning, and a full bank has written every entry.
    // The written time is compared with the last times in the read cycle ahead of the write, which
    // leaves them unchanged, to keep the compare off the write cycle's update path.
    logic [19:0]        order_operand;
    logic [ENTRIES-1:0] operand_before;
    logic [ENTRIES-1:0] operand_at_or_before;
    logic [ENTRIES-1:0] chosen_over [ENTRIES];
    logic               compare_clk;
    logic               order_clk;

    assign order_operand = merge_select ? pick_time : hit_time;

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (probe_mine),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        for (int j = 0; j < ENTRIES; j++) begin
            logic [19:0] gap;
            gap = order_operand - last_time[j];
            operand_before[j] <= gap[19];
            operand_at_or_before[j] <= gap[19] | ~(|gap);
        end
    end

    clock_gate u_order_gate (
        .clk         (clk),
        .enable      (update_select),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    for (genvar i = 0; i < ENTRIES; i++) begin : order_row
        for (genvar j = 0; j < ENTRIES; j++) begin : order_column
            if (i < j) begin : pair
                logic at_or_before;

                // an allocation takes the operand's time, a join or merge the later of the two
                always_ff @(posedge order_clk) begin
                    if (update_entry[i]) begin
                        at_or_before <= operand_at_or_before[j] & (update_alloc | at_or_before);
                    end else if (update_entry[j]) begin
                        at_or_before <= ~operand_before[i] | (~update_alloc & at_or_before);
                    end
                end

                assign chosen_over[i][j] = at_or_before;
                assign chosen_over[j][i] = ~at_or_before;
            end else if (i == j) begin : self
                assign chosen_over[i][j] = 1'b1;
            end
        end

        assign oldest[i] = &chosen_over[i];
    end

    // close candidates for the table manager
    logic [ENTRIES-1:0] closable;

    assign closable = valid & (closing | full) & ~free_entry;
    assign close_any = |closable;
    assign close_index = encode(lowest(closable));
    assign any_valid = |valid;

endmodule

`default_nettype wire
