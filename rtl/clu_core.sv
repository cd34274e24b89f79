module clu_core
    import clu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_clk,
    input  logic        rx_frame,
    input  logic [23:0] rx_data,
    output logic        tx_clk,
    output logic        tx_frame,
    output logic [15:0] tx_data,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        test_mode,
    input  logic        scan_en
);

    // clocks and resets
    logic        rx_clock;
    logic        spi_clock;
    logic        core_reset;
    logic        rx_reset;
    logic        datapath_reset;
    logic        link_reset;
    logic        write_reset;

    // registers
    logic        spi_request;
    logic        spi_write;
    logic [6:0]  spi_address;
    logic [15:0] spi_write_data;
    logic        spi_acknowledge;
    logic [15:0] spi_read_data;
    logic        control_link_reset;
    logic        control_datapath_reset;
    logic        flush_command;
    logic        bist_start;
    logic [7:0]  window;
    logic [4:0]  release_delay;
    logic [15:0] idle_flush;

    // memory bist
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic        bist_refused;
    logic [7:0]  bist_macro_done;
    logic [7:0]  bist_macro_fail;
    logic        dual_bist_en;
    logic        dual_a_men;
    logic        dual_a_wen;
    logic        dual_a_ren;
    logic        dual_b_men;
    logic        dual_b_wen;
    logic        dual_b_ren;
    logic [8:0]  dual_addr;
    logic [31:0] dual_din;
    logic [5:0][31:0] dual_a_dout;
    logic [5:0][31:0] dual_b_dout;
    logic        single_bist_en;
    logic        single_men;
    logic        single_wen;
    logic        single_ren;
    logic [5:0]  single_addr;
    logic [63:0] single_din;
    logic [1:0][63:0] single_dout;

    // input link
    logic        rx_hit_valid;
    logic [47:0] rx_hit;
    logic        rx_framing_error;
    logic        fifo_valid;
    logic        fifo_ready;
    logic [47:0] fifo_hit;
    logic [3:0]  fifo_lost_increment;
    logic [3:0]  framing_increment;
    logic        fifo_discard;
    logic        fifo_empty;

    // time sorter
    logic [3:0]       sorter_wr_en;
    logic [3:0][8:0]  sorter_wr_addr;
    logic [3:0][31:0] sorter_wr_data;
    logic [3:0]       sorter_rd_en;
    logic [3:0][8:0]  sorter_rd_addr;
    logic [3:0][31:0] sorter_rd_data;
    logic        rel_valid;
    logic        rel_ready;
    logic        rel_flush;
    logic [31:0] rel_record;
    logic [19:0] rel_time;
    logic        hit_in;
    logic        late_drop;
    logic        bucket_full_drop;
    logic        window_overflow_drop;
    logic        jump;
    logic        flush;
    logic        sorter_empty;

    // cluster subsystem
    logic        probe_load;
    logic [3:0]  probe_select;
    logic [7:0]  hit_x;
    logic [7:0]  hit_y;
    logic [19:0] hit_time;
    logic        phase_write;
    logic [1:0]  release_sensor;
    logic        issued_valid;
    logic [15:0] issued_tag;
    logic [CLUSTERS_PER_BANK-1:0] lapse;
    logic [3:0]  sweep_select;
    logic [80*CLUSTERS_PER_BANK-1:0] bank_last_times;
    logic [7:0]  probe_x_below;
    logic [7:0]  probe_x_above;
    logic [7:0]  probe_y_below;
    logic [7:0]  probe_y_above;
    logic [19:0] probe_time_low;
    logic [19:0] probe_time_high;
    logic        probe_time_cross;
    logic [15:0] release_tag;
    logic        time_lapsed;
    logic [3:0]  bank_match;
    logic [3:0]  bank_multiple;
    logic [3:0]  bank_free;
    logic [3:0]  bank_evict;
    logic [15:0] bank_read_index;
    logic [3:0]  bank_merge_ok;
    logic [3:0]  bank_merge_last;
    logic        issue_join;
    logic        merge_select;
    logic        merge_step;
    logic [3:0]  update_select;
    logic        update_alloc;
    logic        update_merge;
    logic [3:0]  update_index;
    logic [3:0]  free_select;
    logic [3:0]  free_index;
    logic        apply_lapse;
    logic        apply_flush;
    logic [3:0]  bank_close_any;
    logic [15:0] bank_close_index;
    logic [3:0]  bank_any_valid;
    logic        close_candidate_valid;
    logic [1:0]  close_candidate_sensor;
    logic [3:0]  close_candidate_index;
    logic        close_busy;
    logic        flush_hold;
    logic        flush_issue;
    logic        close_load;
    logic [1:0]  close_sensor;
    logic [63:0] close_sums;
    logic [63:0] close_meta;
    logic        engine_idle;
    logic        sums_men;
    logic        sums_wen;
    logic        sums_ren;
    logic [5:0]  sums_addr;
    logic [63:0] sums_din;
    logic [63:0] sums_dout;
    logic        meta_men;
    logic        meta_wen;
    logic        meta_ren;
    logic [5:0]  meta_addr;
    logic [63:0] meta_din;
    logic [63:0] meta_dout;
    logic        cl_valid;
    logic        cl_ready;
    logic [1:0]  cl_sensor;
    logic [63:0] cl_sums;
    logic [63:0] cl_meta;
    logic        merge;
    logic        forced_close;
    logic        closed;
    logic        clusters_empty;

    // output side
    logic        rec_valid;
    logic        rec_ready;
    logic [63:0] rec;
    logic        queue_wr_en;
    logic [8:0]  queue_wr_addr;
    logic [63:0] queue_wr_data;
    logic        queue_rd_en;
    logic [8:0]  queue_rd_addr;
    logic [63:0] queue_rd_data;
    logic        tx_valid;
    logic        tx_ready;
    logic [63:0] tx_record;
    logic        queue_drop;
    logic        queue_empty;
    logic        record_sent;

    // test clocks
    clock_mux u_rx_clock_mux (
        .functional_clk (rx_clk),
        .test_clk       (clk),
        .test_mode      (test_mode),
        .muxed_clk      (rx_clock)
    );

    clock_mux u_spi_clock_mux (
        .functional_clk (spi_sck),
        .test_clk       (clk),
        .test_mode      (test_mode),
        .muxed_clk      (spi_clock)
    );

    // reset synchronizers
    reset_sync u_core_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset    (core_reset)
    );

    reset_sync u_rx_reset_sync (
        .clk           (rx_clock),
        .async_reset_n (rst_n),
        .sync_reset    (rx_reset)
    );

    // soft resets
    // registered because they also cross into rx_clk, and held while BIST runs even if
    // software clears them early, to keep the units off the macros
    always_ff @(posedge clk) begin
        datapath_reset <= core_reset | control_datapath_reset | bist_busy;
        link_reset <= core_reset | control_link_reset | bist_busy;
    end

    // input link
    link_rx u_link_rx (
        .rx_clk         (rx_clock),
        .rx_reset       (write_reset),
        .datapath_reset (datapath_reset),
        .rx_frame       (rx_frame),
        .rx_data        (rx_data),
        .hit_valid      (rx_hit_valid),
        .hit            (rx_hit),
        .framing_error  (rx_framing_error)
    );

    link_fifo u_link_fifo (
        .scan_en             (scan_en),
        .rx_clk              (rx_clock),
        .rx_reset            (rx_reset),
        .write_reset         (write_reset),
        .write_valid         (rx_hit_valid),
        .write_hit           (rx_hit),
        .write_framing_error (rx_framing_error),
        .clk                 (clk),
        .core_reset          (core_reset),
        .link_reset          (link_reset),
        .datapath_reset      (datapath_reset),
        .read_valid          (fifo_valid),
        .read_ready          (fifo_ready),
        .read_hit            (fifo_hit),
        .increment_valid     (),
        .fifo_lost_increment (fifo_lost_increment),
        .framing_increment   (framing_increment),
        .fifo_discard        (fifo_discard),
        .fifo_empty          (fifo_empty)
    );

    // time sorter
    time_sorter u_time_sorter (
        .clk                  (clk),
        .reset                (datapath_reset),
        .scan_en              (scan_en),
        .in_valid             (fifo_valid),
        .in_ready             (fifo_ready),
        .in_hit               (fifo_hit),
        .fifo_empty           (fifo_empty),
        .release_delay        (release_delay),
        .idle_flush           (idle_flush),
        .flush_command        (flush_command),
        .ram_wr_en            (sorter_wr_en),
        .ram_wr_addr          (sorter_wr_addr),
        .ram_wr_data          (sorter_wr_data),
        .ram_rd_en            (sorter_rd_en),
        .ram_rd_addr          (sorter_rd_addr),
        .ram_rd_data          (sorter_rd_data),
        .rel_valid            (rel_valid),
        .rel_ready            (rel_ready),
        .rel_flush            (rel_flush),
        .rel_record           (rel_record),
        .rel_time             (rel_time),
        .hit_in               (hit_in),
        .filed                (),
        .late_drop            (late_drop),
        .bucket_full_drop     (bucket_full_drop),
        .window_overflow_drop (window_overflow_drop),
        .jump                 (jump),
        .flush                (flush),
        .sorter_empty         (sorter_empty)
    );

    sram_2p_512x32 u_sorter_ram_0 (
        .clk         (clk),
        .wr_en       (sorter_wr_en[0]),
        .wr_addr     (sorter_wr_addr[0]),
        .wr_data     (sorter_wr_data[0]),
        .rd_en       (sorter_rd_en[0]),
        .rd_addr     (sorter_rd_addr[0]),
        .rd_data     (sorter_rd_data[0]),
        .bist_en     (dual_bist_en),
        .bist_a_men  (dual_a_men),
        .bist_a_wen  (dual_a_wen),
        .bist_a_ren  (dual_a_ren),
        .bist_a_addr (dual_addr),
        .bist_a_din  (dual_din),
        .bist_a_dout (dual_a_dout[MACRO_SORTER_0]),
        .bist_b_men  (dual_b_men),
        .bist_b_wen  (dual_b_wen),
        .bist_b_ren  (dual_b_ren),
        .bist_b_addr (dual_addr),
        .bist_b_din  (dual_din),
        .bist_b_dout (dual_b_dout[MACRO_SORTER_0])
    );

    sram_2p_512x32 u_sorter_ram_1 (
        .clk         (clk),
        .wr_en       (sorter_wr_en[1]),
        .wr_addr     (sorter_wr_addr[1]),
        .wr_data     (sorter_wr_data[1]),
        .rd_en       (sorter_rd_en[1]),
        .rd_addr     (sorter_rd_addr[1]),
        .rd_data     (sorter_rd_data[1]),
        .bist_en     (dual_bist_en),
        .bist_a_men  (dual_a_men),
        .bist_a_wen  (dual_a_wen),
        .bist_a_ren  (dual_a_ren),
        .bist_a_addr (dual_addr),
        .bist_a_din  (dual_din),
        .bist_a_dout (dual_a_dout[MACRO_SORTER_0 + 1]),
        .bist_b_men  (dual_b_men),
        .bist_b_wen  (dual_b_wen),
        .bist_b_ren  (dual_b_ren),
        .bist_b_addr (dual_addr),
        .bist_b_din  (dual_din),
        .bist_b_dout (dual_b_dout[MACRO_SORTER_0 + 1])
    );

    sram_2p_512x32 u_sorter_ram_2 (
        .clk         (clk),
        .wr_en       (sorter_wr_en[2]),
        .wr_addr     (sorter_wr_addr[2]),
        .wr_data     (sorter_wr_data[2]),
        .rd_en       (sorter_rd_en[2]),
        .rd_addr     (sorter_rd_addr[2]),
        .rd_data     (sorter_rd_data[2]),
        .bist_en     (dual_bist_en),
        .bist_a_men  (dual_a_men),
        .bist_a_wen  (dual_a_wen),
        .bist_a_ren  (dual_a_ren),
        .bist_a_addr (dual_addr),
        .bist_a_din  (dual_din),
        .bist_a_dout (dual_a_dout[MACRO_SORTER_0 + 2]),
        .bist_b_men  (dual_b_men),
        .bist_b_wen  (dual_b_wen),
        .bist_b_ren  (dual_b_ren),
        .bist_b_addr (dual_addr),
        .bist_b_din  (dual_din),
        .bist_b_dout (dual_b_dout[MACRO_SORTER_0 + 2])
    );

    sram_2p_512x32 u_sorter_ram_3 (
        .clk         (clk),
        .wr_en       (sorter_wr_en[3]),
        .wr_addr     (sorter_wr_addr[3]),
        .wr_data     (sorter_wr_data[3]),
        .rd_en       (sorter_rd_en[3]),
        .rd_addr     (sorter_rd_addr[3]),
        .rd_data     (sorter_rd_data[3]),
        .bist_en     (dual_bist_en),
        .bist_a_men  (dual_a_men),
        .bist_a_wen  (dual_a_wen),
        .bist_a_ren  (dual_a_ren),
        .bist_a_addr (dual_addr),
        .bist_a_din  (dual_din),
        .bist_a_dout (dual_a_dout[MACRO_SORTER_0 + 3]),
        .bist_b_men  (dual_b_men),
        .bist_b_wen  (dual_b_wen),
        .bist_b_ren  (dual_b_ren),
        .bist_b_addr (dual_addr),
        .bist_b_din  (dual_din),
        .bist_b_dout (dual_b_dout[MACRO_SORTER_0 + 3])
    );

    // cluster banks, one per sensor
    cluster_bank u_bank_0 (
        .clk              (clk),
        .reset            (datapath_reset),
        .scan_en          (scan_en),
        .probe_load       (probe_load),
        .probe_select     (probe_select[0]),
        .probe_x_below    (probe_x_below),
        .probe_x_above    (probe_x_above),
        .probe_y_below    (probe_y_below),
        .probe_y_above    (probe_y_above),
        .probe_time_low   (probe_time_low),
        .probe_time_high  (probe_time_high),
        .probe_time_cross (probe_time_cross),
        .time_lapsed      (time_lapsed),
        .issue_join       (issue_join),
        .merge_select     (merge_select),
        .merge_step       (merge_step),
        .hit_match        (bank_match[0]),
        .hit_multiple     (bank_multiple[0]),
        .hit_free         (bank_free[0]),
        .hit_evict        (bank_evict[0]),
        .read_index       (bank_read_index[3:0]),
        .merge_ok         (bank_merge_ok[0]),
        .merge_last       (bank_merge_last[0]),
        .hit_x            (hit_x),
        .hit_y            (hit_y),
        .hit_time         (hit_time),
        .update_select    (update_select[0]),
        .update_alloc     (update_alloc),
        .update_merge     (update_merge),
        .update_index     (update_index),
        .free_select      (free_select[0]),
        .free_index       (free_index),
        .apply_lapse      (apply_lapse),
        .apply_flush      (apply_flush),
        .lapse            (lapse),
        .sweep_select     (sweep_select[0]),
        .entry_last_times (bank_last_times[0 +: 20*CLUSTERS_PER_BANK]),
        .close_any        (bank_close_any[0]),
        .close_index      (bank_close_index[3:0]),
        .any_valid        (bank_any_valid[0])
    );

    cluster_bank u_bank_1 (
        .clk              (clk),
        .reset            (datapath_reset),
        .scan_en          (scan_en),
        .probe_load       (probe_load),
        .probe_select     (probe_select[1]),
        .probe_x_below    (probe_x_below),
        .probe_x_above    (probe_x_above),
        .probe_y_below    (probe_y_below),
        .probe_y_above    (probe_y_above),
        .probe_time_low   (probe_time_low),
        .probe_time_high  (probe_time_high),
        .probe_time_cross (probe_time_cross),
        .time_lapsed      (time_lapsed),
        .issue_join       (issue_join),
        .merge_select     (merge_select),
        .merge_step       (merge_step),
        .hit_match        (bank_match[1]),
        .hit_multiple     (bank_multiple[1]),
        .hit_free         (bank_free[1]),
        .hit_evict        (bank_evict[1]),
        .read_index       (bank_read_index[7:4]),
        .merge_ok         (bank_merge_ok[1]),
        .merge_last       (bank_merge_last[1]),
        .hit_x            (hit_x),
        .hit_y            (hit_y),
        .hit_time         (hit_time),
        .update_select    (update_select[1]),
        .update_alloc     (update_alloc),
        .update_merge     (update_merge),
        .update_index     (update_index),
        .free_select      (free_select[1]),
        .free_index       (free_index),
        .apply_lapse      (apply_lapse),
        .apply_flush      (apply_flush),
        .lapse            (lapse),
        .sweep_select     (sweep_select[1]),
        .entry_last_times (bank_last_times[20*CLUSTERS_PER_BANK +: 20*CLUSTERS_PER_BANK]),
        .close_any        (bank_close_any[1]),
        .close_index      (bank_close_index[7:4]),
        .any_valid        (bank_any_valid[1])
    );

    cluster_bank u_bank_2 (
        .clk              (clk),
        .reset            (datapath_reset),
        .scan_en          (scan_en),
        .probe_load       (probe_load),
        .probe_select     (probe_select[2]),
        .probe_x_below    (probe_x_below),
        .probe_x_above    (probe_x_above),
        .probe_y_below    (probe_y_below),
        .probe_y_above    (probe_y_above),
        .probe_time_low   (probe_time_low),
        .probe_time_high  (probe_time_high),
        .probe_time_cross (probe_time_cross),
        .time_lapsed      (time_lapsed),
        .issue_join       (issue_join),
        .merge_select     (merge_select),
        .merge_step       (merge_step),
        .hit_match        (bank_match[2]),
        .hit_multiple     (bank_multiple[2]),
        .hit_free         (bank_free[2]),
        .hit_evict        (bank_evict[2]),
        .read_index       (bank_read_index[11:8]),
        .merge_ok         (bank_merge_ok[2]),
        .merge_last       (bank_merge_last[2]),
        .hit_x            (hit_x),
        .hit_y            (hit_y),
        .hit_time         (hit_time),
        .update_select    (update_select[2]),
        .update_alloc     (update_alloc),
        .update_merge     (update_merge),
        .update_index     (update_index),
        .free_select      (free_select[2]),
        .free_index       (free_index),
        .apply_lapse      (apply_lapse),
        .apply_flush      (apply_flush),
        .lapse            (lapse),
        .sweep_select     (sweep_select[2]),
        .entry_last_times (bank_last_times[40*CLUSTERS_PER_BANK +: 20*CLUSTERS_PER_BANK]),
        .close_any        (bank_close_any[2]),
        .close_index      (bank_close_index[11:8]),
        .any_valid        (bank_any_valid[2])
    );

    cluster_bank u_bank_3 (
        .clk              (clk),
        .reset            (datapath_reset),
        .scan_en          (scan_en),
        .probe_load       (probe_load),
        .probe_select     (probe_select[3]),
        .probe_x_below    (probe_x_below),
        .probe_x_above    (probe_x_above),
        .probe_y_below    (probe_y_below),
        .probe_y_above    (probe_y_above),
        .probe_time_low   (probe_time_low),
        .probe_time_high  (probe_time_high),
        .probe_time_cross (probe_time_cross),
        .time_lapsed      (time_lapsed),
        .issue_join       (issue_join),
        .merge_select     (merge_select),
        .merge_step       (merge_step),
        .hit_match        (bank_match[3]),
        .hit_multiple     (bank_multiple[3]),
        .hit_free         (bank_free[3]),
        .hit_evict        (bank_evict[3]),
        .read_index       (bank_read_index[15:12]),
        .merge_ok         (bank_merge_ok[3]),
        .merge_last       (bank_merge_last[3]),
        .hit_x            (hit_x),
        .hit_y            (hit_y),
        .hit_time         (hit_time),
        .update_select    (update_select[3]),
        .update_alloc     (update_alloc),
        .update_merge     (update_merge),
        .update_index     (update_index),
        .free_select      (free_select[3]),
        .free_index       (free_index),
        .apply_lapse      (apply_lapse),
        .apply_flush      (apply_flush),
        .lapse            (lapse),
        .sweep_select     (sweep_select[3]),
        .entry_last_times (bank_last_times[60*CLUSTERS_PER_BANK +: 20*CLUSTERS_PER_BANK]),
        .close_any        (bank_close_any[3]),
        .close_index      (bank_close_index[15:12]),
        .any_valid        (bank_any_valid[3])
    );

    // cluster pipeline
    cluster_engine u_cluster_engine (
        .clk                    (clk),
        .reset                  (datapath_reset),
        .scan_en                (scan_en),
        .window                 (window),
        .rel_valid              (rel_valid),
        .rel_ready              (rel_ready),
        .rel_flush              (rel_flush),
        .rel_record             (rel_record),
        .rel_time               (rel_time),
        .probe_load             (probe_load),
        .probe_select           (probe_select),
        .probe_x_below          (probe_x_below),
        .probe_x_above          (probe_x_above),
        .probe_y_below          (probe_y_below),
        .probe_y_above          (probe_y_above),
        .probe_time_low         (probe_time_low),
        .probe_time_high        (probe_time_high),
        .probe_time_cross       (probe_time_cross),
        .time_lapsed            (time_lapsed),
        .phase_write            (phase_write),
        .release_sensor         (release_sensor),
        .release_tag            (release_tag),
        .issued_valid           (issued_valid),
        .issued_tag             (issued_tag),
        .bank_match             (bank_match),
        .bank_multiple          (bank_multiple),
        .bank_free              (bank_free),
        .bank_evict             (bank_evict),
        .bank_read_index        (bank_read_index),
        .bank_merge_ok          (bank_merge_ok),
        .bank_merge_last        (bank_merge_last),
        .issue_join             (issue_join),
        .merge_select           (merge_select),
        .merge_step             (merge_step),
        .hit_x                  (hit_x),
        .hit_y                  (hit_y),
        .hit_time               (hit_time),
        .update_select          (update_select),
        .update_alloc           (update_alloc),
        .update_merge           (update_merge),
        .update_index           (update_index),
        .free_select            (free_select),
        .free_index             (free_index),
        .apply_lapse            (apply_lapse),
        .apply_flush            (apply_flush),
        .close_candidate_valid  (close_candidate_valid),
        .close_candidate_sensor (close_candidate_sensor),
        .close_candidate_index  (close_candidate_index),
        .close_busy             (close_busy),
        .flush_hold             (flush_hold),
        .flush_issue            (flush_issue),
        .forced_close           (forced_close),
        .close_load             (close_load),
        .close_sensor           (close_sensor),
        .close_sums             (close_sums),
        .close_meta             (close_meta),
        .engine_idle            (engine_idle),
        .merge                  (merge),
        .sums_men               (sums_men),
        .sums_wen               (sums_wen),
        .sums_ren               (sums_ren),
        .sums_addr              (sums_addr),
        .sums_din               (sums_din),
        .sums_dout              (sums_dout),
        .meta_men               (meta_men),
        .meta_wen               (meta_wen),
        .meta_ren               (meta_ren),
        .meta_addr              (meta_addr),
        .meta_din               (meta_din),
        .meta_dout              (meta_dout)
    );

    sram_1p_64x64 u_sums_ram (
        .clk       (clk),
        .men       (sums_men),
        .wen       (sums_wen),
        .ren       (sums_ren),
        .addr      (sums_addr),
        .din       (sums_din),
        .dout      (sums_dout),
        .bist_en   (single_bist_en),
        .bist_men  (single_men),
        .bist_wen  (single_wen),
        .bist_ren  (single_ren),
        .bist_addr (single_addr),
        .bist_din  (single_din)
    );

    sram_1p_64x64 u_meta_ram (
        .clk       (clk),
        .men       (meta_men),
        .wen       (meta_wen),
        .ren       (meta_ren),
        .addr      (meta_addr),
        .din       (meta_din),
        .dout      (meta_dout),
        .bist_en   (single_bist_en),
        .bist_men  (single_men),
        .bist_wen  (single_wen),
        .bist_ren  (single_ren),
        .bist_addr (single_addr),
        .bist_din  (single_din)
    );

    // the 64x64 macros return BIST read data on their functional outputs
    assign single_dout = {meta_dout, sums_dout};

    // closes
    table_manager u_table_manager (
        .clk                    (clk),
        .reset                  (datapath_reset),
        .scan_en                (scan_en),
        .bank_close_any         (bank_close_any),
        .bank_close_index       (bank_close_index),
        .bank_any_valid         (bank_any_valid),
        .bank_last_times        (bank_last_times),
        .window                 (window),
        .phase_write            (phase_write),
        .release_sensor         (release_sensor),
        .release_tag            (release_tag),
        .issued_valid           (issued_valid),
        .issued_tag             (issued_tag),
        .lapse                  (lapse),
        .sweep_select           (sweep_select),
        .close_candidate_valid  (close_candidate_valid),
        .close_candidate_sensor (close_candidate_sensor),
        .close_candidate_index  (close_candidate_index),
        .close_load             (close_load),
        .close_sensor           (close_sensor),
        .close_sums             (close_sums),
        .close_meta             (close_meta),
        .close_busy             (close_busy),
        .flush_issue            (flush_issue),
        .flush_hold             (flush_hold),
        .cl_valid               (cl_valid),
        .cl_ready               (cl_ready),
        .cl_sensor              (cl_sensor),
        .cl_sums                (cl_sums),
        .cl_meta                (cl_meta),
        .engine_idle            (engine_idle),
        .closed                 (closed),
        .clusters_empty         (clusters_empty)
    );

    // centroids and output queue
    centroid_unit u_centroid_unit (
        .clk       (clk),
        .reset     (datapath_reset),
        .scan_en   (scan_en),
        .cl_valid  (cl_valid),
        .cl_ready  (cl_ready),
        .cl_sensor (cl_sensor),
        .cl_sums   (cl_sums),
        .cl_meta   (cl_meta),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .rec       (rec)
    );

    out_queue u_out_queue (
        .clk           (clk),
        .reset         (datapath_reset),
        .scan_en       (scan_en),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .rec           (rec),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_record     (tx_record),
        .queue_drop    (queue_drop),
        .queue_empty   (queue_empty),
        .queue_wr_en   (queue_wr_en),
        .queue_wr_addr (queue_wr_addr),
        .queue_wr_data (queue_wr_data),
        .queue_rd_en   (queue_rd_en),
        .queue_rd_addr (queue_rd_addr),
        .queue_rd_data (queue_rd_data)
    );

    // record bits 63:32 in the first queue macro, 31:0 in the second
    sram_2p_512x32 u_queue_ram_0 (
        .clk         (clk),
        .wr_en       (queue_wr_en),
        .wr_addr     (queue_wr_addr),
        .wr_data     (queue_wr_data[63:32]),
        .rd_en       (queue_rd_en),
        .rd_addr     (queue_rd_addr),
        .rd_data     (queue_rd_data[63:32]),
        .bist_en     (dual_bist_en),
        .bist_a_men  (dual_a_men),
        .bist_a_wen  (dual_a_wen),
        .bist_a_ren  (dual_a_ren),
        .bist_a_addr (dual_addr),
        .bist_a_din  (dual_din),
        .bist_a_dout (dual_a_dout[MACRO_QUEUE_0]),
        .bist_b_men  (dual_b_men),
        .bist_b_wen  (dual_b_wen),
        .bist_b_ren  (dual_b_ren),
        .bist_b_addr (dual_addr),
        .bist_b_din  (dual_din),
        .bist_b_dout (dual_b_dout[MACRO_QUEUE_0])
    );

    sram_2p_512x32 u_queue_ram_1 (
        .clk         (clk),
        .wr_en       (queue_wr_en),
        .wr_addr     (queue_wr_addr),
        .wr_data     (queue_wr_data[31:0]),
        .rd_en       (queue_rd_en),
        .rd_addr     (queue_rd_addr),
        .rd_data     (queue_rd_data[31:0]),
        .bist_en     (dual_bist_en),
        .bist_a_men  (dual_a_men),
        .bist_a_wen  (dual_a_wen),
        .bist_a_ren  (dual_a_ren),
        .bist_a_addr (dual_addr),
        .bist_a_din  (dual_din),
        .bist_a_dout (dual_a_dout[MACRO_QUEUE_1]),
        .bist_b_men  (dual_b_men),
        .bist_b_wen  (dual_b_wen),
        .bist_b_ren  (dual_b_ren),
        .bist_b_addr (dual_addr),
        .bist_b_din  (dual_din),
        .bist_b_dout (dual_b_dout[MACRO_QUEUE_1])
    );

    // output link
    link_tx u_link_tx (
        .clk            (clk),
        .core_reset     (core_reset),
        .datapath_reset (datapath_reset),
        .tx_valid       (tx_valid),
        .tx_ready       (tx_ready),
        .tx_record      (tx_record),
        .tx_clk         (tx_clk),
        .tx_frame       (tx_frame),
        .tx_data        (tx_data),
        .record_sent    (record_sent)
    );

    // spi and registers
    spi_target u_spi_target (
        .spi_clk         (spi_clock),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .test_mode       (test_mode),
        .spi_request     (spi_request),
        .spi_write       (spi_write),
        .spi_address     (spi_address),
        .spi_write_data  (spi_write_data),
        .spi_acknowledge (spi_acknowledge),
        .spi_read_data   (spi_read_data)
    );

    csr_block u_csr_block (
        .clk                         (clk),
        .core_reset                  (core_reset),
        .scan_en                     (scan_en),
        .spi_request                 (spi_request),
        .spi_write                   (spi_write),
        .spi_address                 (spi_address),
        .spi_write_data              (spi_write_data),
        .spi_acknowledge             (spi_acknowledge),
        .spi_read_data               (spi_read_data),
        .control_link_reset          (control_link_reset),
        .control_datapath_reset      (control_datapath_reset),
        .flush_command               (flush_command),
        .bist_start                  (bist_start),
        .window                      (window),
        .release_delay               (release_delay),
        .idle_flush                  (idle_flush),
        .bist_busy                   (bist_busy),
        .bist_done                   (bist_done),
        .bist_pass                   (bist_pass),
        .bist_refused                (bist_refused),
        .bist_macro_done             (bist_macro_done),
        .bist_macro_fail             (bist_macro_fail),
        .fifo_empty                  (fifo_empty),
        .sorter_empty                (sorter_empty),
        .clusters_empty              (clusters_empty),
        .queue_empty                 (queue_empty),
        .datapath_reset              (datapath_reset),
        .link_reset                  (link_reset),
        .count_hits_in               (hit_in),
        .add_fifo_lost               (fifo_lost_increment),
        .add_framing_errors          (framing_increment),
        .count_late_drops            (late_drop),
        .count_bucket_full_drops     (bucket_full_drop),
        .count_window_overflow_drops (window_overflow_drop),
        .count_jumps                 (jump),
        .count_flushes               (flush),
        .count_merges                (merge),
        .count_forced_closes         (forced_close),
        .count_clusters_closed       (closed),
        .count_queue_drops           (queue_drop),
        .count_records_sent          (record_sent),
        .count_fifo_discards         (fifo_discard)
    );

    // memory bist
    mbist u_mbist (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .start          (bist_start),
        .link_reset     (control_link_reset),
        .datapath_reset (control_datapath_reset),
        .busy           (bist_busy),
        .done           (bist_done),
        .pass           (bist_pass),
        .refused        (bist_refused),
        .macro_done     (bist_macro_done),
        .macro_fail     (bist_macro_fail),
        .dual_bist_en   (dual_bist_en),
        .dual_a_men     (dual_a_men),
        .dual_a_wen     (dual_a_wen),
        .dual_a_ren     (dual_a_ren),
        .dual_b_men     (dual_b_men),
        .dual_b_wen     (dual_b_wen),
        .dual_b_ren     (dual_b_ren),
        .dual_addr      (dual_addr),
        .dual_din       (dual_din),
        .dual_a_dout    (dual_a_dout),
        .dual_b_dout    (dual_b_dout),
        .single_bist_en (single_bist_en),
        .single_men     (single_men),
        .single_wen     (single_wen),
        .single_ren     (single_ren),
        .single_addr    (single_addr),
        .single_din     (single_din),
        .single_dout    (single_dout)
    );

endmodule
