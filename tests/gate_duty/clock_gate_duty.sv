// Counts the clk cycles in which a clock gate's enable is high, bound into every clock_gate,
// and prints the count at the end of the run, one line a gate.
module clock_gate_duty (
    input logic clk,
    input logic enable
);

    longint unsigned cycles = 0;
    longint unsigned enabled = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable === 1'b1) begin
            enabled <= enabled + 1;
        end
    end

    final begin
        $display("GATE DUTY %m %0d %0d", enabled, cycles);
    end

endmodule

bind clock_gate clock_gate_duty u_duty (
    .clk    (clk),
    .enable (enable)
);
