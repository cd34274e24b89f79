`timescale 1ns/1ps

module bist_final_tb;

  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] CONTROL = 7'h01;
  localparam bit [6:0] COMMAND = 7'h02;
  localparam bit [6:0] STATUS = 7'h03;
  localparam bit [6:0] BIST_RESULT = 7'h04;
  localparam bit [15:0] ID_VALUE = 16'h4843;

  // BIST_RESULT bit of each macro
  localparam string MACROS [8] = '{"u_core.u_sorter_ram_0", "u_core.u_sorter_ram_1", "u_core.u_sorter_ram_2",
                                   "u_core.u_sorter_ram_3", "u_core.u_queue_ram_0", "u_core.u_queue_ram_1",
                                   "u_core.u_sums_ram", "u_core.u_meta_ram"};

  localparam real RX_PERIOD_NS = 10.0;
  localparam real SPI_HALF_NS = 40.0;
  localparam real BIST_LIMIT_NS = 400_000.0;

  logic clk = 0;
  logic rst_n = 0;
  logic rx_clk = 0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;

  // scan held off, as in function
  hakodate_clu dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_frame(1'b0),
    .rx_data(24'h0),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  real clk_period_ns = 8.695;
  longint clk_edges = 0;
  int errors = 0;

  // each edge at its own multiple of the half period, rounded to the 1 ps precision, so the period holds on
  // average: a repeated half period of 4.3475 ns would round to 4.348 ns and run the clock 1 ps slow
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      clk_edges++;
      #(clk_edges * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // one SPI frame in mode 0, spi_cs_n held three clk periods on each side
  task automatic transfer(input bit read, input bit [6:0] address, input bit [15:0] data, output logic [15:0] read_data);
    bit [31:0] frame;
    frame = {read, address, 8'h00, data};
    read_data = 'x;
    spi_mosi = frame[31];
    spi_cs_n = 0;
    #(SPI_HALF_NS);
    for (int i = 0; i < 32; i++) begin
      spi_sck = 1;
      if (i >= 16) read_data = {read_data[14:0], spi_miso};
      #(SPI_HALF_NS);
      spi_sck = 0;
      if (i < 31) begin
        spi_mosi = frame[30 - i];
        #(SPI_HALF_NS);
      end
    end
    #(3.0 * clk_period_ns + 0.5);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(3.0 * clk_period_ns + 0.5);
  endtask

  task automatic write_register(bit [6:0] address, bit [15:0] value);
    logic [15:0] unused;
    transfer(0, address, value, unused);
  endtask

  task automatic read_register(bit [6:0] address, output logic [15:0] value);
    transfer(1, address, 16'h0, value);
  endtask

  initial begin
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] result;
    realtime start;
    realtime limit;

    $timeformat(-9, 1, " ns", 12);
    $display("clk period %0.3f ns", clk_period_ns);

    // reset, then the first frame no earlier than 16 clk cycles later
    #(16.0 * RX_PERIOD_NS);
    rst_n = 1;
    repeat (32) @(posedge clk);

    read_register(ID, id);
    if (id !== ID_VALUE) fail($sformatf("ID read 0x%04h, expected 0x%04h", id, ID_VALUE));

    // both soft resets, then the start
    write_register(CONTROL, 16'h0003);
    write_register(COMMAND, 16'h0002);
    start = $realtime;
    limit = start + BIST_LIMIT_NS;
    do read_register(STATUS, status);
    while (status[1] !== 1'b1 && $realtime < limit);
    $display("BIST status 0x%04h after %0.1f us", status, ($realtime - start) / 1000.0);
    if (status[1] !== 1'b1) fail("BIST not done");
    if (status[0] !== 1'b0) fail("BIST still busy");
    if (status[3] !== 1'b0) fail("BIST start refused");

    read_register(BIST_RESULT, result);
    $display("BIST_RESULT 0x%04h", result);
    for (int m = 0; m < 8; m++) begin
      string verdict;
      verdict = (result[8 + m] === 1'b1 && result[m] === 1'b0) ? "pass" : "FAIL";
      $display("macro %0d %s done %b fail %b %s", m, MACROS[m], result[8 + m], result[m], verdict);
      if (verdict != "pass") fail($sformatf("macro %0d %s did not pass", m, MACROS[m]));
    end
    if (status[2] !== 1'b1) fail("STATUS BIST pass bit not set");

    if (errors == 0) begin
      $display("BIST FINAL PASS");
    end else begin
      $display("BIST FINAL FAIL: %0d errors", errors);
      $error("BIST FINAL FAIL");
    end
    $finish;
  end

endmodule
