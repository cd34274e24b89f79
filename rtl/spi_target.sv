module spi_target (
    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        test_mode,

    output logic        spi_request,
    output logic        spi_write,
    output logic [6:0]  spi_address,
    output logic [15:0] spi_write_data,
    input  logic        spi_acknowledge,
    input  logic [15:0] spi_read_data
);

    localparam logic [5:0] HEADER_BITS = 6'd8;
    localparam logic [5:0] DATA_START = 6'd16;
    localparam logic [5:0] FRAME_BITS = 6'd32;

    logic        frame_clear;
    logic [5:0]  bit_count;
    logic [7:0]  header;
    logic [15:0] data_shift;
    logic [15:0] read_shift;
    logic        acknowledge_sync;

    // spi_sck stops between frames, so spi_cs_n clears the frame state asynchronously,
    // except in test mode, where the scan chains shift through these flops
    assign frame_clear = spi_cs_n & ~test_mode;

    // bit position
    always_ff @(posedge spi_clk or posedge frame_clear) begin
        if (frame_clear) begin
            bit_count <= '0;
        end else if (bit_count != FRAME_BITS) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // read flag and address, then write data
    // these have no clear, so the core can still take them after spi_cs_n rises
    always_ff @(posedge spi_clk) begin
        if (bit_count < HEADER_BITS) begin
            header <= {header[6:0], spi_mosi};
        end
    end

    always_ff @(posedge spi_clk) begin
        if (bit_count >= DATA_START && bit_count != FRAME_BITS) begin
            data_shift <= {data_shift[14:0], spi_mosi};
        end
    end

    assign spi_write = ~header[7];
    assign spi_address = header[6:0];
    assign spi_write_data = data_shift;

    // request level
    always_ff @(posedge spi_clk or posedge frame_clear) begin
        if (frame_clear) begin
            spi_request <= 1'b0;
        end else if (bit_count == HEADER_BITS - 6'd1 && header[6]) begin
            spi_request <= 1'b1;
        end else if (bit_count == FRAME_BITS - 6'd1 && !header[7]) begin
            spi_request <= 1'b1;
        end
    end

    // acknowledge
    sync_2ff u_acknowledge_sync (
        .clk      (spi_clk),
        .async_in (spi_acknowledge),
        .sync_out (acknowledge_sync)
    );

    // read data out
    // loaded on the falling edge ahead of the rising edge that samples data bit 15
    always_ff @(negedge spi_clk or posedge frame_clear) begin
        if (frame_clear) begin
            read_shift <= '0;
        end else if (bit_count == DATA_START) begin
            read_shift <= (header[7] && acknowledge_sync) ? spi_read_data : 16'd0;
        end else begin
            read_shift <= {read_shift[14:0], 1'b0};
        end
    end

    assign spi_miso = read_shift[15];

endmodule
