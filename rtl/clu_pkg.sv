package clu_pkg;

    // sizing
    localparam int CLUSTERS_PER_BANK = 8;
    localparam int SENSORS = 4;
    localparam int MAX_CLUSTER_HITS = 31;

    // link hit
    localparam int HIT_BITS = 48;
    localparam int TIME_BITS = 20;
    localparam int TOT_BITS = 10;
    localparam int PIXEL_BITS = 16;

    // sorter
    localparam int BUCKETS = 32;
    localparam int BUCKET_SLOTS = 64;
    localparam int TAG_BITS = 16;

    // registers
    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CONTROL = 7'h01;
    localparam logic [6:0] ADDR_COMMAND = 7'h02;
    localparam logic [6:0] ADDR_STATUS = 7'h03;
    localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;
    localparam logic [6:0] ADDR_WINDOW = 7'h08;
    localparam logic [6:0] ADDR_RELEASE_DELAY = 7'h09;
    localparam logic [6:0] ADDR_IDLE_FLUSH = 7'h0A;
    localparam logic [6:0] ADDR_COUNTER_BASE = 7'h20;

    localparam logic [15:0] CHIP_ID = 16'h4843;
    localparam logic [7:0] WINDOW_RESET = 8'd16;
    localparam logic [4:0] RELEASE_DELAY_RESET = 5'd2;
    localparam logic [15:0] IDLE_FLUSH_RESET = 16'h0100;

    // counters
    localparam int COUNTERS = 14;
    localparam int COUNT_HITS_IN = 0;
    localparam int COUNT_FIFO_LOST = 1;
    localparam int COUNT_FRAMING_ERRORS = 2;
    localparam int COUNT_LATE_DROPS = 3;
    localparam int COUNT_BUCKET_FULL_DROPS = 4;
    localparam int COUNT_WINDOW_OVERFLOW_DROPS = 5;
    localparam int COUNT_JUMPS = 6;
    localparam int COUNT_FLUSHES = 7;
    localparam int COUNT_MERGES = 8;
    localparam int COUNT_FORCED_CLOSES = 9;
    localparam int COUNT_CLUSTERS_CLOSED = 10;
    localparam int COUNT_QUEUE_DROPS = 11;
    localparam int COUNT_RECORDS_SENT = 12;
    localparam int COUNT_FIFO_DISCARDS = 13;

    // memory bist order
    localparam int MACROS = 8;
    localparam int MACRO_SORTER_0 = 0;
    localparam int MACRO_QUEUE_0 = 4;
    localparam int MACRO_QUEUE_1 = 5;
    localparam int MACRO_SUMS = 6;
    localparam int MACRO_META = 7;

endpackage
