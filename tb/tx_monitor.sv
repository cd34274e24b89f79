`timescale 1ns/1ps

module tx_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        tx_clk,
  input logic        tx_frame,
  input logic [15:0] tx_data,
  input logic        spi_miso,
  input logic        test_mode
);

  // tx_data[3:0] carry the scan chain tails in test mode
  localparam bit [15:0] SCAN_BITS = 16'h000f;

  bit [63:0] records[$];
  longint unsigned stamps[$];
  longint unsigned cycle = 0;
  int errors = 0;
  longint unsigned since_reset = 0;

  int beat = 0;
  bit [63:0] shift = 0;
  longint unsigned start_cycle = 0;

  bit armed = 0;
  int high_cycles = 0;
  bit last_clock = 0;
  bit [16:0] last_output = 0;
  bit [16:0] output_mask;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: tx: %s", $realtime, text);
  endfunction

  // assemble records at the receiver's sampling edge
  always @(posedge tx_clk) begin
    if (armed) begin
      if (tx_frame) begin
        if (beat != 0) fail($sformatf("tx_frame in beat %0d of a record", beat));
        shift = {48'h0, tx_data};
        beat = 1;
        start_cycle = cycle;
      end else if (beat != 0) begin
        shift = {shift[47:0], tx_data};
        beat++;
        if (beat == 4) begin
          records.push_back(shift);
          since_reset++;
          stamps.push_back(start_cycle);
          beat = 0;
        end
      end else if ((tx_data & ~(test_mode ? SCAN_BITS : 16'h0)) != 0) begin
        fail($sformatf("tx_data 0x%04h while idle", tx_data));
      end
    end
  end

  // Outputs may change only where tx_clk falls, so the receiver's rising
  // edge sits mid-beat; this backs the multicycle exception on tx_data.
  always @(posedge clk) begin
    cycle++;
    output_mask = test_mode ? ~{1'b0, SCAN_BITS} : '1;
    if (!rst_n) begin
      since_reset = 0;
      beat = 0;
      armed = 0;
      high_cycles = 0;
    end else if (!armed) begin
      high_cycles++;
      if (high_cycles >= 4) armed = 1;
    end else begin
      if ((({tx_frame, tx_data} ^ last_output) & output_mask) != 0 && !(last_clock && !tx_clk))
        fail($sformatf("tx_frame/tx_data changed from %05h to %05h while tx_clk went %b to %b",
                       last_output, {tx_frame, tx_data}, last_clock, tx_clk));
      if ($isunknown({tx_clk, tx_frame, tx_data & ~(test_mode ? SCAN_BITS : 16'h0), spi_miso}))
        fail($sformatf("unknown output: tx_clk %b tx_frame %b tx_data %h spi_miso %b", tx_clk, tx_frame, tx_data, spi_miso));
    end
    last_clock = tx_clk;
    last_output = {tx_frame, tx_data};
  end

  function automatic void take(ref bit [63:0] out[$], ref longint unsigned out_stamps[$]);
    out = records;
    out_stamps = stamps;
    records.delete();
    stamps.delete();
  endfunction

endmodule
