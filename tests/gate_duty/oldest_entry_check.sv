// Bound into every cluster bank: whenever the probed bank is full, the entry that a forced close
// would take must be the one with the oldest last time, lowest index on a tie, found here by a
// plain search over the entries' last times. A wrong choice changes the records only where a
// later hit would have joined the entry closed, so the choice is checked directly.
module oldest_entry_check #(
    parameter int ENTRIES = 8
) (
    input logic                    clk,
    input logic                    probe_mine,
    input logic [ENTRIES-1:0]      valid,
    input logic [ENTRIES-1:0]      free,
    input logic [ENTRIES-1:0]      oldest,
    input logic [20*ENTRIES-1:0]   last_times
);

    int unsigned checks = 0;
    int unsigned errors = 0;

    function automatic logic precedes(input logic [19:0] first, input logic [19:0] second);
        return 1'((first - second) >> 19);
    endfunction

    always @(posedge clk) begin
        if (probe_mine === 1'b1 && free === '0 && valid === '1) begin
            int best;
            best = 0;
            for (int i = 1; i < ENTRIES; i++) begin
                if (precedes(last_times[20*i +: 20], last_times[20*best +: 20])) begin
                    best = i;
                end
            end
            checks++;
            if (oldest !== ENTRIES'(1) << best) begin
                errors++;
                if (errors <= 5) begin
                    $display("ERROR %0t: oldest entry: %m chose %b, the oldest last time is entry %0d", $time, oldest, best);
                end
            end
        end
    end

    final begin
        if (checks > 0 || errors > 0) begin
            $display("oldest entry: %m %0d checks, %0d errors", checks, errors);
        end
    end

endmodule

bind cluster_bank oldest_entry_check #(.ENTRIES(ENTRIES)) u_oldest_entry_check (
    .clk        (clk),
    .probe_mine (probe_mine),
    .valid      (valid),
    .free       (free),
    .oldest     (oldest),
    .last_times (entry_last_times)
);
