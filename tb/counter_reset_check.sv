`timescale 1ns/1ps

// The datapath's event counters against the datapath soft reset, on the RTL's own signals.
// Each increment pulse comes from a flop, or from a flop and a ready, that the datapath reset
// clears, so a pulse is high one cycle after its event and never in a cycle that follows a
// cycle of datapath_reset. An event in the first cycle of the reset is therefore not counted:
// the pulses are held low from the second cycle of the reset to the first cycle after it.
// FIFO_LOST, FRAMING_ERRORS, FIFO_DISCARDS and RECORDS_SENT count on in the reset by design.
module counter_reset_check (
  input logic       clk,
  input logic       datapath_reset,
  input logic       hit_in,
  input logic       late_drop,
  input logic       bucket_full_drop,
  input logic       window_overflow_drop,
  input logic       jump,
  input logic       flush,
  input logic       merge,
  input logic       forced_close,
  input logic       closed,
  input logic       queue_drop,
  input logic       merge_step,
  input logic [3:0] bank_merge_ok
);

  import clu_score_pkg::*;

  logic       reset_before = 1'b0;
  // hit_in, late, bucket full, overflow, jump, flush, merge, forced close, closed, queue drop
  logic [9:0] pulses;

  assign pulses = {hit_in, late_drop, bucket_full_drop, window_overflow_drop, jump, flush, merge, forced_close, closed,
                   queue_drop};

  initial rule_check_bound = 1;

  always @(posedge clk) begin
    if (reset_before === 1'b1) begin
      assert (pulses === 10'd0)
      else begin
        rule_violations++;
        $error("%m: counter pulses %b in a cycle after a cycle of datapath reset", pulses);
      end
    end
    // a merge step is made when a merge slot finds the entry can join, as merge_made in the engine
    if (datapath_reset === 1'b1 && reset_before === 1'b0) begin
      datapath_reset_starts++;
      if (merge_step === 1'b1 && bank_merge_ok !== 4'd0) first_cycle_merge_steps++;
    end
    reset_before <= datapath_reset;
  end

endmodule

bind clu_core counter_reset_check u_counter_reset_check (
  .clk                  (clk),
  .datapath_reset       (datapath_reset),
  .hit_in               (hit_in),
  .late_drop            (late_drop),
  .bucket_full_drop     (bucket_full_drop),
  .window_overflow_drop (window_overflow_drop),
  .jump                 (jump),
  .flush                (flush),
  .merge                (merge),
  .forced_close         (forced_close),
  .closed               (closed),
  .queue_drop           (queue_drop),
  .merge_step           (merge_step),
  .bank_merge_ok        (bank_merge_ok)
);
