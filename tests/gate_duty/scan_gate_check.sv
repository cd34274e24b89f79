// Bound into the table manager: in every cycle that compares a scanned entry with the oldest one
// found so far, the scan group's clock gate must be open, or the last entry of a scan is never
// compared. The bench's records show it only when that entry holds the oldest time.
module scan_gate_check (
    input logic clk,
    input logic compare_valid,
    input logic gate_enable
);

    int unsigned compares = 0;
    int unsigned errors = 0;

    always @(posedge clk) begin
        if (compare_valid) begin
            compares++;
            if (gate_enable !== 1'b1) begin
                errors++;
                $display("ERROR %0t: scan gate: a compare in a cycle with the scan group's gate closed", $time);
            end
        end
    end

    final begin
        $display("scan gate: %0d compares, %0d errors", compares, errors);
    end

endmodule

bind table_manager scan_gate_check u_scan_gate_check (
    .clk           (clk),
    .compare_valid (compare_valid),
    .gate_enable   (u_scan_gate.enable)
);
