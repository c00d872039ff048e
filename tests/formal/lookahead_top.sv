module lookahead_top #(
    parameter int COMPONENT_DEPTH = 48,
    parameter int QUEUE_BOUND = 7
) (
    input  logic        clk,
    input  logic        req0,
    input  logic [3:0]  req0_column,
    input  logic [14:0] req0_tag,
    input  logic        req1,
    input  logic [3:0]  req1_column,
    input  logic [14:0] req1_tag,
    input  logic [7:0]  cp0_new_count,
    input  logic [7:0]  cp0_ret_count,
    input  logic [7:0]  cp1_new_count,
    input  logic [7:0]  cp1_ret_count,
    input  logic [15:0] threshold0,
    input  logic [15:0] threshold1,
    input  logic [4:0]  fifo_free0,
    input  logic [4:0]  fifo_free1
);

    logic        rst_n = 1'b0;
    logic        started = 1'b0;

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

    // reset in the first cycle only
    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
        if (gr_start) begin
            started <= 1'b1;
        end
    end

    pcd_sweep u_sweep (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .clear_done      (),
        .req0            (req0),
        .req0_column     (req0_column),
        .req0_tag        (req0_tag),
        .req1            (req1),
        .req1_column     (req1_column),
        .req1_tag        (req1_tag),
        .done0           (),
        .done1           (),
        .cp0_rd_en       (),
        .cp0_rd_addr     (),
        .cp0_new_column  (),
        .cp0_ret_column  (),
        .cp0_clr_en      (),
        .cp0_clr_addr    (),
        .cp0_new_count   (cp0_new_count),
        .cp0_ret_count   (cp0_ret_count),
        .cp1_rd_en       (),
        .cp1_rd_addr     (),
        .cp1_new_column  (),
        .cp1_ret_column  (),
        .cp1_clr_en      (),
        .cp1_clr_addr    (),
        .cp1_new_count   (cp1_new_count),
        .cp1_ret_count   (cp1_ret_count),
        .bg_start        (),
        .bg_bin_valid    (),
        .bg_density      (),
        .bg_end          (),
        .threshold0      (threshold0),
        .threshold1      (threshold1),
        .gr_start        (gr_start),
        .gr_tag          (gr_tag),
        .gr_beam         (gr_beam),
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
        .fifo_free0      (fifo_free0),
        .fifo_free1      (fifo_free1)
    );

    pcd_label_grower #(
        .COMPONENT_DEPTH (COMPONENT_DEPTH)
    ) u_grower (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .clear_done      (),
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
        .push0           (),
        .push0_data      (),
        .push1           (),
        .push1_data      (),
        .fifo_free0      (fifo_free0),
        .fifo_free1      (fifo_free1),
        .overflow_count0 (),
        .overflow_count1 ()
    );

    // bins in the sweep's pipeline, newest first, and labels still owed
    int issued;
    int stage1;
    int stage2;
    int stage3;
    int stage4;
    int stage5;
    int pending;
    int decided;
    int arrived;
    logic empty;

    assign issued = int'(u_sweep.issue_bin);
    assign stage1 = issued - 1;
    assign stage2 = stage1 - int'(u_sweep.delay1_valid);
    assign stage3 = stage2 - int'(u_sweep.arrive_valid);
    assign stage4 = stage3 - int'(u_sweep.shifted_valid);
    assign stage5 = stage4 - int'(u_sweep.density_valid);
    assign empty  = !(u_sweep.delay1_valid || u_sweep.arrive_valid || u_sweep.shifted_valid
        || u_sweep.density_valid || gr_bin_valid);

    assign pending = int'(u_sweep.delay1_valid && stage1 >= 3) + int'(u_sweep.arrive_valid && stage2 >= 3)
        + int'(u_sweep.shifted_valid && stage3 >= 3) + int'(u_sweep.density_valid) + int'(gr_bin_valid);
    assign decided = (issued >= 3) ? issued - 3 - pending : 0;
    assign arrived = ((issued >= 512) ? 512 : issued) - int'(u_grower.issue_delay) - int'(u_grower.arrival);

    // the grower's two look-ahead checks, restated here because the formal
    // front end cannot read every assertion of the RTL and drops them all
    (* keep *) logic queue_bound;
    (* keep *) logic queue_filled;

    assign queue_bound  = !rst_n || !u_grower.arrival || (!gr_start && u_grower.prev_tail < 3'(QUEUE_BOUND));
    assign queue_filled = !rst_n || !gr_bin_valid
        || u_grower.prev_count >= ((gr_bin_height == 9'd511) ? 3'd2 : 3'd3);

    // invariants that make them inductive, with the sweep's state codes
    // 0 clear, 1 idle, 2 run and 3 closure
    (* keep *) logic pipeline_order;
    (* keep *) logic sweep_phase;
    (* keep *) logic label_count;
    (* keep *) logic closure_order;

    assign pipeline_order = !rst_n || (issued <= 515
        && (!u_sweep.delay1_valid || int'(u_sweep.delay1_bin) == stage1)
        && (!u_sweep.arrive_valid || int'(u_sweep.arrive_bin) == stage2)
        && (!u_sweep.shifted_valid || int'(u_sweep.shifted_bin) == stage3)
        && (!u_sweep.density_valid || (stage4 >= 3 && int'(u_sweep.density_bin) == stage4 - 3))
        && (!gr_bin_valid || (stage5 >= 3 && int'(gr_bin_height) == stage5 - 3))
        && u_grower.issue_delay == (u_sweep.delay1_valid && stage1 < 512)
        && u_grower.arrival == (u_sweep.arrive_valid && stage2 < 512));

    assign sweep_phase = !rst_n || ((u_sweep.state != 2'd2 || issued <= 514)
        && (u_sweep.state != 2'd3 || issued == 515)
        && (empty || u_sweep.state == 2'd2 || u_sweep.state == 2'd3)
        && (!gr_start || (u_sweep.state == 2'd2 && issued == 0 && empty && u_grower.close_state == 2'd0
            && u_grower.prev_count == (started ? 3'd1 : 3'd0) && !u_grower.issue_delay && !u_grower.arrival))
        && (started || gr_start || (issued == 0 && empty && u_grower.prev_count == 3'd0
            && u_sweep.state != 2'd2 && u_sweep.state != 2'd3 && u_grower.close_state == 2'd0
            && !gr_bins_end && !gr_closure_done && !u_grower.issue_delay && !u_grower.arrival))
        && (!started || u_sweep.state != 2'd1 || (issued == 515 && empty))
        && (u_sweep.state != 2'd0 || (!started && !gr_start)));

    assign label_count = !rst_n || !started || gr_start
        || int'(u_grower.prev_count) == 1 + arrived - decided;

    assign closure_order = !rst_n
        || ((u_grower.close_state == 2'd0 || (u_sweep.state == 2'd3 && empty && !gr_bins_end && !gr_closure_done))
        && (!gr_bins_end || (u_sweep.state == 2'd3 && empty))
        && (!gr_closure_done || (u_sweep.state == 2'd3 && empty))
        && (u_sweep.state != 2'd3 || !empty || gr_bins_end || gr_closure_done || u_grower.close_state != 2'd0));

endmodule
