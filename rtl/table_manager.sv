module table_manager #(
    parameter int ENTRIES = clu_pkg::CLUSTERS_PER_BANK
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    // bank state
    input  logic [3:0]         bank_close_any,
    input  logic [15:0]        bank_close_index,
    input  logic [3:0]         bank_any_valid,
    input  logic [80*ENTRIES-1:0] bank_last_times,

    // lapse
    input  logic [7:0]         window,
    input  logic               phase_write,
    input  logic [1:0]         release_sensor,
    input  logic [15:0]        release_tag,
    input  logic               issued_valid,
    input  logic [15:0]        issued_tag,
    output logic [ENTRIES-1:0] lapse,
    output logic [3:0]         sweep_select,

    // close reads
    output logic               close_candidate_valid,
    output logic [1:0]         close_candidate_sensor,
    output logic [3:0]         close_candidate_index,
    input  logic               close_load,
    input  logic [1:0]         close_sensor,
    input  logic [63:0]        close_sums,
    input  logic [63:0]        close_meta,
    output logic               close_busy,

    // flush
    input  logic               flush_issue,
    output logic               flush_hold,

    // centroid unit
    output logic               cl_valid,
    input  logic               cl_ready,
    output logic [1:0]         cl_sensor,
    output logic [63:0]        cl_sums,
    output logic [63:0]        cl_meta,

    // status and counters
    input  logic               engine_idle,
    output logic               closed,
    output logic               clusters_empty
);

    // one lapse unit judges the bank of the hit about to enter e1 in the write cycle, and sweeps the banks in turn
    // with the release time of the last hit issued in the read cycle
    // the sweep may mark an entry late, which is harmless because the release time never steps back between flushes
    logic [1:0]            sweep_bank;
    logic [1:0]            lapse_bank;
    logic [15:0]           lapse_tag;
    logic [20*ENTRIES-1:0] lapse_times;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_bank <= 2'd0;
        end else if (!phase_write) begin
            sweep_bank <= sweep_bank + 2'd1;
        end
    end

    assign lapse_bank = phase_write ? release_sensor : sweep_bank;
    assign lapse_tag = phase_write ? release_tag : issued_tag;
    assign lapse_times = bank_last_times[20*ENTRIES*lapse_bank +: 20*ENTRIES];

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic [19:0] age;
            age = {lapse_tag, 4'd0} - lapse_times[20*i +: 20];
            lapse[i] = ~age[19] & ((|age[18:8]) | (age[7:0] > window));
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            sweep_select[b] = ~phase_write & issued_valid & (sweep_bank == 2'(b));
        end
    end

    // close candidate, lowest bank first
    logic       next_valid;
    logic [1:0] next_sensor;
    logic [3:0] next_index;

    always_comb begin
        next_valid = 1'b0;
        next_sensor = 2'd0;
        next_index = 4'd0;
        for (int b = 3; b >= 0; b--) begin
            if (bank_close_any[b]) begin
                next_valid = 1'b1;
                next_sensor = 2'(b);
                next_index = bank_close_index[4*b +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            close_candidate_valid <= 1'b0;
        end else begin
            close_candidate_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        close_candidate_sensor <= next_sensor;
        close_candidate_index <= next_index;
    end

    // flush holds new hits until every entry has been read out
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_hold <= 1'b0;
        end else if (flush_issue) begin
            flush_hold <= 1'b1;
        end else if (!(|bank_any_valid)) begin
            flush_hold <= 1'b0;
        end
    end

    // hand-off queue
    // three entries, so closes launched in back-to-back read slots do not stall issue while the centroid unit divides
    localparam int HANDOFF_DEPTH = 3;

    logic [HANDOFF_DEPTH-1:0] held;
    logic [HANDOFF_DEPTH-1:0] shifted;
    logic [HANDOFF_DEPTH-1:0] land;
    logic [HANDOFF_DEPTH-1:0] advance;
    logic [129:0]             close_word;
    logic [129:0]             entry [HANDOFF_DEPTH];
    logic                     handoff_take;

    assign close_word = {close_sensor, close_sums, close_meta};
    assign handoff_take = held[0] & cl_ready;
    assign shifted = handoff_take ? held >> 1 : held;

    always_ff @(posedge clk) begin
        if (reset) begin
            held <= '0;
        end else begin
            held <= shifted | land;
        end
    end

    for (genvar i = 0; i < HANDOFF_DEPTH; i++) begin : handoff
        localparam int BELOW = (i > 0) ? i - 1 : 0;
        localparam int ABOVE = (i < HANDOFF_DEPTH - 1) ? i + 1 : i;

        assign land[i] = close_load & ~shifted[i] & ((i == 0) | shifted[BELOW]);
        assign advance[i] = handoff_take & (i < HANDOFF_DEPTH - 1) & held[ABOVE];

        logic         entry_clk;
        logic [129:0] stored;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (land[i] | advance[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (land[i]) begin
                stored <= close_word;
            end else begin
                stored <= entry[ABOVE];
            end
        end

        assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(close_load && held[HANDOFF_DEPTH-1]));
        end
    end

    assign cl_valid = held[0];
    assign {cl_sensor, cl_sums, cl_meta} = entry[0];

    // a close launched now arrives two cycles later, so the one already in e3 counts against the room
    assign close_busy = held[HANDOFF_DEPTH-1] | (held[HANDOFF_DEPTH-2] & close_load);
    assign closed = cl_valid & cl_ready;
    assign clusters_empty = ~(|bank_any_valid) & ~cl_valid & engine_idle & ~flush_hold;

endmodule

`default_nettype wire
