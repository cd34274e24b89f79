module out_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [63:0] rec,

    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [63:0] tx_record,

    output logic        queue_drop,
    output logic        queue_empty,

    output logic        queue_wr_en,
    output logic [8:0]  queue_wr_addr,
    output logic [63:0] queue_wr_data,
    output logic        queue_rd_en,
    output logic [8:0]  queue_rd_addr,
    input  logic [63:0] queue_rd_data
);

    logic [9:0] count;
    logic [8:0] write_pointer;
    logic [8:0] read_pointer;
    logic       full;
    logic       accept;
    logic       read_issue;
    logic       read_arrive;

    // a record counts from the edge that writes it and its read samples at least one edge later,
    // which keeps the two ports off one line in every cycle
    assign full = count[9];
    assign accept = rec_valid && rec_ready;
    assign read_issue = count != 10'd0 && !tx_valid && !queue_rd_en && !read_arrive;

    always_ff @(posedge clk) begin
        if (reset)
            rec_ready <= 1'b0;
        else
            rec_ready <= 1'b1;
    end

    logic count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset | queue_wr_en | read_issue),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset)
            count <= '0;
        else
            count <= count + {9'd0, queue_wr_en} - {9'd0, read_issue};
    end

    // write port
    assign queue_wr_en = accept && !full;
    assign queue_wr_addr = write_pointer;
    assign queue_wr_data = rec;

    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (reset | queue_wr_en),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (reset)
            write_pointer <= '0;
        else
            write_pointer <= write_pointer + 9'd1;
    end

    always_ff @(posedge clk) begin
        if (reset)
            queue_drop <= 1'b0;
        else
            queue_drop <= accept && full;
    end

    // read port
    assign queue_rd_addr = read_pointer;

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_rd_en <= 1'b0;
            read_arrive <= 1'b0;
        end else begin
            queue_rd_en <= read_issue;
            read_arrive <= queue_rd_en;
        end
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (reset | queue_rd_en),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (reset)
            read_pointer <= '0;
        else
            read_pointer <= read_pointer + 9'd1;
    end

    // prefetch register
    always_ff @(posedge clk) begin
        if (reset)
            tx_valid <= 1'b0;
        else if (read_arrive)
            tx_valid <= 1'b1;
        else if (tx_ready)
            tx_valid <= 1'b0;
    end

    logic prefetch_clk;

    clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (read_arrive),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
        tx_record <= queue_rd_data;
    end

    always_ff @(posedge clk) begin
        if (reset)
            queue_empty <= 1'b1;
        else
            queue_empty <= count == 10'd0 && !tx_valid && !queue_rd_en && !read_arrive && !queue_wr_en;
    end

endmodule
