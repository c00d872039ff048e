module santee_pcd #(
    parameter int COMPONENT_DEPTH = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        event0_valid,
    output logic        event0_ready,
    input  logic [31:0] event0_data,
    input  logic        event1_valid,
    output logic        event1_ready,
    input  logic [31:0] event1_data,

    output logic        label0_valid,
    input  logic        label0_ready,
    output logic [31:0] label0_data,
    output logic        label1_valid,
    input  logic        label1_ready,
    output logic [31:0] label1_data,

    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        core_reset_n;
    logic        ring_reset_n;
    logic        ring_core_reset_n;
    logic        start_enable;

    logic        plane0_clear_done;
    logic        plane1_clear_done;
    logic        sweep_clear_done;
    logic        grower_clear_done;

    logic        cfg_valid;
    logic [7:0]  cfg_k0;
    logic [15:0] cfg_floor0;
    logic [8:0]  cfg_offset0;
    logic [7:0]  cfg_k1;
    logic [15:0] cfg_floor1;
    logic [8:0]  cfg_offset1;

    logic        bin0_rd_en;
    logic [1:0]  bin0_rd_bank;
    logic [8:0]  bin0_rd_addr;
    logic [31:0] bin0_rd_data;
    logic        bin0_wr_en;
    logic [1:0]  bin0_wr_bank;
    logic [8:0]  bin0_wr_addr;
    logic [1:0]  bin0_wr_lane;
    logic [7:0]  bin0_wr_count;
    logic        bin0_rd_next;
    logic [1:0]  bin0_rd_next_bank;
    logic        bin0_wr_next;
    logic [1:0]  bin0_wr_next_bank;
    logic [3:0]  fill_column0;
    logic        req0;
    logic [3:0]  req0_column;
    logic [14:0] req0_tag;
    logic        done0;
    logic [15:0] dropped0;

    logic        bin1_rd_en;
    logic [1:0]  bin1_rd_bank;
    logic [8:0]  bin1_rd_addr;
    logic [31:0] bin1_rd_data;
    logic        bin1_wr_en;
    logic [1:0]  bin1_wr_bank;
    logic [8:0]  bin1_wr_addr;
    logic [1:0]  bin1_wr_lane;
    logic [7:0]  bin1_wr_count;
    logic        bin1_rd_next;
    logic [1:0]  bin1_rd_next_bank;
    logic        bin1_wr_next;
    logic [1:0]  bin1_wr_next_bank;
    logic [3:0]  fill_column1;
    logic        req1;
    logic [3:0]  req1_column;
    logic [14:0] req1_tag;
    logic        done1;
    logic [15:0] dropped1;

    logic        cp0_rd_en;
    logic [8:0]  cp0_rd_addr;
    logic [3:0]  cp0_new_column;
    logic [3:0]  cp0_ret_column;
    logic        cp0_clr_en;
    logic [8:0]  cp0_clr_addr;
    logic [7:0]  cp0_new_count;
    logic [7:0]  cp0_ret_count;
    logic        cp0_rd_next;
    logic        cp0_clr_next;
    logic [3:0]  cp0_new_column_next;
    logic [3:0]  cp0_ret_column_next;

    logic        cp1_rd_en;
    logic [8:0]  cp1_rd_addr;
    logic [3:0]  cp1_new_column;
    logic [3:0]  cp1_ret_column;
    logic        cp1_clr_en;
    logic [8:0]  cp1_clr_addr;
    logic [7:0]  cp1_new_count;
    logic [7:0]  cp1_ret_count;
    logic        cp1_rd_next;
    logic        cp1_clr_next;
    logic [3:0]  cp1_new_column_next;
    logic [3:0]  cp1_ret_column_next;

    logic [1:0]  bg_start;
    logic [1:0]  bg_bin_valid;
    logic [14:0] bg_density;
    logic [1:0]  bg_end;
    logic [15:0] threshold0;
    logic [15:0] threshold1;
    logic [15:0] mean0;
    logic [15:0] mean1;

    logic        gr_start;
    logic [14:0] gr_tag;
    logic        gr_beam;
    logic        gr_issue;
    logic        gr_issue_next;
    logic [8:0]  gr_issue_addr;
    logic        gr_bin_valid;
    logic [8:0]  gr_bin_height;
    logic [14:0] gr_bin_density;
    logic [7:0]  gr_bin_count;
    logic        gr_bin_signal;
    logic        gr_bins_end;
    logic        gr_closure_done;
    logic        gr_bin_retire;

    logic        push0;
    logic [31:0] push0_data;
    logic        push1;
    logic [31:0] push1_data;
    logic [4:0]  fifo_free0;
    logic [4:0]  fifo_free1;
    logic [15:0] overflow0;
    logic [15:0] overflow1;

    // resets
    pcd_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    pcd_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // The core reset also clears the ring side of the register ring's
    // crossings. It is taken from the core's synchronizer, so the rst_n pin
    // reaches clk registers alone, and released again on ring_clk.
    pcd_reset_sync u_ring_core_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_reset_n)
    );

    // intake opens once every memory is clear and the first configuration is in
    assign start_enable = plane0_clear_done && plane1_clear_done && sweep_clear_done && grower_clear_done && cfg_valid;

    // beam 0 binning
    pcd_binner u_binner0 (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .test_enable      (scan_en),
        .event_valid      (event0_valid),
        .event_ready      (event0_ready),
        .event_data       (event0_data),
        .start_enable     (start_enable),
        .cfg_offset       (cfg_offset0),
        .bin_rd_en        (bin0_rd_en),
        .bin_rd_bank      (bin0_rd_bank),
        .bin_rd_addr      (bin0_rd_addr),
        .bin_rd_data      (bin0_rd_data),
        .bin_wr_en        (bin0_wr_en),
        .bin_wr_bank      (bin0_wr_bank),
        .bin_wr_addr      (bin0_wr_addr),
        .bin_wr_lane      (bin0_wr_lane),
        .bin_wr_count     (bin0_wr_count),
        .bin_rd_next      (bin0_rd_next),
        .bin_rd_next_bank (bin0_rd_next_bank),
        .bin_wr_next      (bin0_wr_next),
        .bin_wr_next_bank (bin0_wr_next_bank),
        .fill_column      (fill_column0),
        .sweep_req        (req0),
        .sweep_req_column (req0_column),
        .sweep_req_tag    (req0_tag),
        .sweep_done       (done0),
        .dropped_count    (dropped0)
    );

    pcd_count_plane u_count_plane0 (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .test_enable           (scan_en),
        .clear_done            (plane0_clear_done),
        .bin_rd_en             (bin0_rd_en),
        .bin_rd_bank           (bin0_rd_bank),
        .bin_rd_addr           (bin0_rd_addr),
        .bin_rd_data           (bin0_rd_data),
        .bin_wr_en             (bin0_wr_en),
        .bin_wr_bank           (bin0_wr_bank),
        .bin_wr_addr           (bin0_wr_addr),
        .bin_wr_lane           (bin0_wr_lane),
        .bin_wr_count          (bin0_wr_count),
        .sweep_rd_en           (cp0_rd_en),
        .sweep_rd_addr         (cp0_rd_addr),
        .sweep_new_column      (cp0_new_column),
        .sweep_ret_column      (cp0_ret_column),
        .sweep_new_count       (cp0_new_count),
        .sweep_ret_count       (cp0_ret_count),
        .sweep_clr_en          (cp0_clr_en),
        .sweep_clr_addr        (cp0_clr_addr),
        .bin_rd_next           (bin0_rd_next),
        .bin_rd_next_bank      (bin0_rd_next_bank),
        .bin_wr_next           (bin0_wr_next),
        .bin_wr_next_bank      (bin0_wr_next_bank),
        .sweep_rd_next         (cp0_rd_next),
        .sweep_clr_next        (cp0_clr_next),
        .sweep_new_column_next (cp0_new_column_next),
        .sweep_ret_column_next (cp0_ret_column_next)
    );

    // beam 1 binning
    pcd_binner u_binner1 (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .test_enable      (scan_en),
        .event_valid      (event1_valid),
        .event_ready      (event1_ready),
        .event_data       (event1_data),
        .start_enable     (start_enable),
        .cfg_offset       (cfg_offset1),
        .bin_rd_en        (bin1_rd_en),
        .bin_rd_bank      (bin1_rd_bank),
        .bin_rd_addr      (bin1_rd_addr),
        .bin_rd_data      (bin1_rd_data),
        .bin_wr_en        (bin1_wr_en),
        .bin_wr_bank      (bin1_wr_bank),
        .bin_wr_addr      (bin1_wr_addr),
        .bin_wr_lane      (bin1_wr_lane),
        .bin_wr_count     (bin1_wr_count),
        .bin_rd_next      (bin1_rd_next),
        .bin_rd_next_bank (bin1_rd_next_bank),
        .bin_wr_next      (bin1_wr_next),
        .bin_wr_next_bank (bin1_wr_next_bank),
        .fill_column      (fill_column1),
        .sweep_req        (req1),
        .sweep_req_column (req1_column),
        .sweep_req_tag    (req1_tag),
        .sweep_done       (done1),
        .dropped_count    (dropped1)
    );

    pcd_count_plane u_count_plane1 (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .test_enable           (scan_en),
        .clear_done            (plane1_clear_done),
        .bin_rd_en             (bin1_rd_en),
        .bin_rd_bank           (bin1_rd_bank),
        .bin_rd_addr           (bin1_rd_addr),
        .bin_rd_data           (bin1_rd_data),
        .bin_wr_en             (bin1_wr_en),
        .bin_wr_bank           (bin1_wr_bank),
        .bin_wr_addr           (bin1_wr_addr),
        .bin_wr_lane           (bin1_wr_lane),
        .bin_wr_count          (bin1_wr_count),
        .sweep_rd_en           (cp1_rd_en),
        .sweep_rd_addr         (cp1_rd_addr),
        .sweep_new_column      (cp1_new_column),
        .sweep_ret_column      (cp1_ret_column),
        .sweep_new_count       (cp1_new_count),
        .sweep_ret_count       (cp1_ret_count),
        .sweep_clr_en          (cp1_clr_en),
        .sweep_clr_addr        (cp1_clr_addr),
        .bin_rd_next           (bin1_rd_next),
        .bin_rd_next_bank      (bin1_rd_next_bank),
        .bin_wr_next           (bin1_wr_next),
        .bin_wr_next_bank      (bin1_wr_next_bank),
        .sweep_rd_next         (cp1_rd_next),
        .sweep_clr_next        (cp1_clr_next),
        .sweep_new_column_next (cp1_new_column_next),
        .sweep_ret_column_next (cp1_ret_column_next)
    );

    // column sweep
    pcd_sweep u_sweep (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .test_enable         (scan_en),
        .clear_done          (sweep_clear_done),
        .req0                (req0),
        .req0_column         (req0_column),
        .req0_tag            (req0_tag),
        .req1                (req1),
        .req1_column         (req1_column),
        .req1_tag            (req1_tag),
        .done0               (done0),
        .done1               (done1),
        .cp0_rd_en           (cp0_rd_en),
        .cp0_rd_addr         (cp0_rd_addr),
        .cp0_new_column      (cp0_new_column),
        .cp0_ret_column      (cp0_ret_column),
        .cp0_clr_en          (cp0_clr_en),
        .cp0_clr_addr        (cp0_clr_addr),
        .cp0_new_count       (cp0_new_count),
        .cp0_ret_count       (cp0_ret_count),
        .cp0_rd_next         (cp0_rd_next),
        .cp0_clr_next        (cp0_clr_next),
        .cp0_new_column_next (cp0_new_column_next),
        .cp0_ret_column_next (cp0_ret_column_next),
        .cp1_rd_en           (cp1_rd_en),
        .cp1_rd_addr         (cp1_rd_addr),
        .cp1_new_column      (cp1_new_column),
        .cp1_ret_column      (cp1_ret_column),
        .cp1_clr_en          (cp1_clr_en),
        .cp1_clr_addr        (cp1_clr_addr),
        .cp1_new_count       (cp1_new_count),
        .cp1_ret_count       (cp1_ret_count),
        .cp1_rd_next         (cp1_rd_next),
        .cp1_clr_next        (cp1_clr_next),
        .cp1_new_column_next (cp1_new_column_next),
        .cp1_ret_column_next (cp1_ret_column_next),
        .bg_start            (bg_start),
        .bg_bin_valid        (bg_bin_valid),
        .bg_density          (bg_density),
        .bg_end              (bg_end),
        .threshold0          (threshold0),
        .threshold1          (threshold1),
        .gr_start            (gr_start),
        .gr_tag              (gr_tag),
        .gr_beam             (gr_beam),
        .gr_issue            (gr_issue),
        .gr_issue_next       (gr_issue_next),
        .gr_issue_addr       (gr_issue_addr),
        .gr_bin_valid        (gr_bin_valid),
        .gr_bin_height       (gr_bin_height),
        .gr_bin_density      (gr_bin_density),
        .gr_bin_count        (gr_bin_count),
        .gr_bin_signal       (gr_bin_signal),
        .gr_bins_end         (gr_bins_end),
        .gr_closure_done     (gr_closure_done),
        .gr_bin_retire       (gr_bin_retire),
        .fifo_free0          (fifo_free0),
        .fifo_free1          (fifo_free1)
    );

    // background trackers
    pcd_background u_background0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .start       (bg_start[0]),
        .bin_valid   (bg_bin_valid[0]),
        .density     (bg_density),
        .finish      (bg_end[0]),
        .cfg_k       (cfg_k0),
        .cfg_floor   (cfg_floor0),
        .threshold   (threshold0),
        .mean        (mean0)
    );

    pcd_background u_background1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .start       (bg_start[1]),
        .bin_valid   (bg_bin_valid[1]),
        .density     (bg_density),
        .finish      (bg_end[1]),
        .cfg_k       (cfg_k1),
        .cfg_floor   (cfg_floor1),
        .threshold   (threshold1),
        .mean        (mean1)
    );

    // labeling
    pcd_label_grower #(
        .COMPONENT_DEPTH (COMPONENT_DEPTH)
    ) u_grower (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .test_enable     (scan_en),
        .clear_done      (grower_clear_done),
        .gr_start        (gr_start),
        .gr_beam         (gr_beam),
        .gr_tag          (gr_tag),
        .gr_issue        (gr_issue),
        .gr_issue_next   (gr_issue_next),
        .gr_issue_addr   (gr_issue_addr),
        .gr_bin_valid    (gr_bin_valid),
        .gr_bin_height   (gr_bin_height),
        .gr_bin_density  (gr_bin_density),
        .gr_bin_count    (gr_bin_count),
        .gr_bin_signal   (gr_bin_signal),
        .gr_bins_end     (gr_bins_end),
        .gr_closure_done (gr_closure_done),
        .gr_bin_retire   (gr_bin_retire),
        .push0           (push0),
        .push0_data      (push0_data),
        .push1           (push1),
        .push1_data      (push1_data),
        .fifo_free0      (fifo_free0),
        .fifo_free1      (fifo_free1),
        .overflow_count0 (overflow0),
        .overflow_count1 (overflow1)
    );

    // output streams
    pcd_label_out u_label_out0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .push        (push0),
        .push_data   (push0_data),
        .free        (fifo_free0),
        .label_valid (label0_valid),
        .label_ready (label0_ready),
        .label_data  (label0_data)
    );

    pcd_label_out u_label_out1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .push        (push1),
        .push_data   (push1_data),
        .free        (fifo_free1),
        .label_valid (label1_valid),
        .label_ready (label1_ready),
        .label_data  (label1_data)
    );

    // register ring
    pcd_register_ring u_ring (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .clk               (clk),
        .rst_n             (core_reset_n),
        .ring_core_rst_n   (ring_core_reset_n),
        .cfg_valid         (cfg_valid),
        .cfg_k0            (cfg_k0),
        .cfg_floor0        (cfg_floor0),
        .cfg_offset0       (cfg_offset0),
        .cfg_k1            (cfg_k1),
        .cfg_floor1        (cfg_floor1),
        .cfg_offset1       (cfg_offset1),
        .status_mean0      (mean0),
        .status_threshold0 (threshold0),
        .status_dropped0   (dropped0),
        .status_overflow0  (overflow0),
        .status_mean1      (mean1),
        .status_threshold1 (threshold1),
        .status_dropped1   (dropped1),
        .status_overflow1  (overflow1)
    );

    // scan chains are stitched after placement
    assign scan_out = '0;

endmodule
