// Bound into the cluster engine. A write to the 64x64 SRAMs that the next slot overwrites is
// skipped, which leaves the entry stale until that next write. Every read whose data the engine
// captures in between must take the bypass from the write register; a read of a stale entry
// from the macro is an error.
module write_skip_check (
    input logic       clk,
    input logic       phase_write,
    input logic       wr_fresh,
    input logic       wr_store,
    input logic [5:0] wr_addr,
    input logic       e2_read,
    input logic [5:0] e2_read_addr
);

    logic [63:0] stale = '0;
    int unsigned skipped = 0;
    int unsigned bypassed = 0;
    int unsigned errors = 0;

    always @(posedge clk) begin
        if (phase_write) begin
            if (e2_read && stale[e2_read_addr]) begin
                if (wr_fresh && wr_addr == e2_read_addr) begin
                    bypassed++;
                end else begin
                    errors++;
                    $display("ERROR %0t: write skip: entry %0d read from the SRAMs after its write was skipped",
                             $time, e2_read_addr);
                end
            end
            if (wr_fresh && !wr_store) begin
                stale[wr_addr] <= 1'b1;
                skipped++;
            end else if (wr_store) begin
                stale[wr_addr] <= 1'b0;
            end
        end
    end

    final begin
        $display("write skip: %0d writes skipped, %0d reads of a stale entry took the bypass, %0d errors",
                 skipped, bypassed, errors);
    end

endmodule

bind cluster_engine write_skip_check u_write_skip_check (
    .clk          (clk),
    .phase_write  (phase_write),
    .wr_fresh     (wr_fresh),
    .wr_store     (wr_store),
    .wr_addr      (wr_addr),
    .e2_read      (e2_read),
    .e2_read_addr (e2_read_addr)
);
