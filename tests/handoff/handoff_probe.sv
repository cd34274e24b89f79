// Read slots that the hand-off queue costs the cluster engine over one bench run.
//
// Both counts are of read cycles (phase_read) in which close_busy from the table manager is
// high and the macro read is not used by anything else:
//   issue stall:   hit_slot & ~blocked & ~any_match & any_free & any_evict & close_busy
//                  (the hit must evict an entry, alloc is refused, and the bank read it
//                  selects is dropped, so the slot neither issues the hit nor closes)
//   refused close: phase_read & close_candidate_valid & ~bank_read & close_busy
//                  (the slot is free, the table manager offers a close, and table_close is
//                  refused)
// The two are disjoint, since the first has bank_read high and the second low.
// Hits issued are the read cycles with hit_join or alloc, one for each hit that leaves E1.
// The figures are printed at the end of the simulation.
module handoff_probe #(
    parameter int DEPTH = 3
) (
    input logic             clk,
    input logic             reset,
    input logic             phase_read,
    input logic             hit_slot,
    input logic             blocked,
    input logic             any_match,
    input logic             any_free,
    input logic             any_evict,
    input logic             bank_read,
    input logic             close_candidate_valid,
    input logic             close_busy,
    input logic             close_load,
    input logic             hit_join,
    input logic             alloc,
    input logic [DEPTH-1:0] held,
    input int               depth_seen
);

    longint unsigned hits;
    longint unsigned issue_stalls;
    longint unsigned refused_closes;
    longint unsigned busy_unknown;
    longint unsigned overflows;
    int              peak_held;
    bit              trace;
    logic            issue_stall;
    logic            refused_close;

    assign issue_stall = hit_slot & ~blocked & ~any_match & any_free & any_evict & close_busy;
    assign refused_close = phase_read & close_candidate_valid & ~bank_read & close_busy;

    initial begin
        hits = 0;
        issue_stalls = 0;
        refused_closes = 0;
        busy_unknown = 0;
        overflows = 0;
        peak_held = 0;
        trace = $test$plusargs("handoff_probe_trace");
        #1;
        if (depth_seen != DEPTH) begin
            $fatal(1, "handoff_probe: the table manager's queue holds %0d entries, not %0d", depth_seen, DEPTH);
        end
    end

    always @(posedge clk) begin
        if (reset === 1'b0) begin
            if ((hit_join | alloc) === 1'b1) hits++;
            if (issue_stall === 1'b1) issue_stalls++;
            if (refused_close === 1'b1) refused_closes++;
            if (trace && issue_stall === 1'b1) $display("handoff_probe: issue stall at %0t", $realtime);
            if (trace && refused_close === 1'b1) $display("handoff_probe: refused close at %0t", $realtime);
            if (phase_read === 1'b1 && $isunknown(close_busy)) busy_unknown++;
            if ((close_load & held[DEPTH-1]) === 1'b1) overflows++;
            if ($countones(held) > peak_held) peak_held = $countones(held);
        end
    end

    final begin
        $display("FIGURE handoff_depth_%0d_lost_read_slots %0d of %0d hits", DEPTH, issue_stalls + refused_closes,
                 hits);
        $display("FIGURE handoff_depth_%0d_issue_stall_slots %0d", DEPTH, issue_stalls);
        $display("FIGURE handoff_depth_%0d_refused_close_slots %0d", DEPTH, refused_closes);
        $display("FIGURE handoff_depth_%0d_peak_held %0d", DEPTH, peak_held);
        $display("FIGURE handoff_depth_%0d_overflows %0d", DEPTH, overflows);
        $display("FIGURE handoff_depth_%0d_close_busy_unknown_slots %0d", DEPTH, busy_unknown);
    end

endmodule
