`timescale 1ns/1ps

module link_driver (
  input  logic        rx_clk,
  output logic        rx_frame,
  output logic [23:0] rx_data
);

  // beats to send, {frame, data}
  bit [24:0] beats[$];
  bit busy = 0;

  // inside the 1.0 to 4.5 ns input delay window
  real skew_ns = 2.5;

  initial begin
    rx_frame = 0;
    rx_data = 0;
    forever begin
      @(posedge rx_clk);
      #(skew_ns);
      if (beats.size() > 0) begin
        {rx_frame, rx_data} = beats.pop_front();
        busy = 1;
      end else begin
        rx_frame = 0;
        rx_data = 0;
        busy = 0;
      end
    end
  end

  function automatic void hit(bit [47:0] value);
    beats.push_back({1'b1, value[47:24]});
    beats.push_back({1'b0, value[23:0]});
  endfunction

  function automatic void gap(int count);
    repeat (count) beats.push_back(25'h0);
  endfunction

  function automatic void beat(bit frame, bit [23:0] data);
    beats.push_back({frame, data});
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && !busy;
  endfunction

  function automatic void clear();
    beats.delete();
  endfunction

endmodule
