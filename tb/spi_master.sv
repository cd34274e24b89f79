`timescale 1ns/1ps

module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso,
  input  logic test_clock
);

  real half_ns = 40.0;
  real hold_ns = 30.0;
  real gap_ns = 30.0;

  // one frame at a time, run by the process below
  bit request = 0;
  bit [31:0] word = 0;
  int clocks = 0;
  bit [15:0] result = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
    forever begin
      wait (request);
      result = 0;
      mosi = word[31];
      cs_n = 0;
      #(half_ns);
      for (int i = 0; i < clocks; i++) begin
        sck = 1;
        if (i >= 16) result = {result[14:0], miso};
        #(half_ns);
        sck = 0;
        if (i < 31) mosi = word[30 - i];
        if (i < clocks - 1) #(half_ns);
      end

      // cs_n timing against the core clock
      #(hold_ns);
      cs_n = 1;
      mosi = 0;
      #(gap_ns);
      request = 0;
    end
  end

  // Mode 0, MSB first. A frame of fewer than 32 clocks is cut short by cs_n.
  task automatic transfer(input bit read, input bit [6:0] address, input bit [15:0] data, input int count,
                          output bit [15:0] read_data);
    word = {read, address, 8'h00, data};
    clocks = count;
    request = 1;
    wait (!request);
    read_data = result;
  endtask

  // In test mode the target runs on clk, so a frame is clocked by test_clock
  // with spi_sck held low. Bit 0 goes out at once, for the first rising edge.
  task automatic clocked_transfer(input bit read, input bit [6:0] address, input bit [15:0] data,
                                  output bit [15:0] read_data);
    bit [31:0] frame;
    frame = {read, address, 8'h00, data};
    read_data = 0;
    cs_n = 0;
    for (int i = 0; i < 32; i++) begin
      mosi = frame[31 - i];
      @(posedge test_clock);
      if (i >= 16) read_data = {read_data[14:0], miso};
      @(negedge test_clock);
    end
    mosi = 0;
    repeat (4) @(negedge test_clock);
    cs_n = 1;
  endtask

endmodule
