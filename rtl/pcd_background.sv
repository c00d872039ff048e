module pcd_background (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        start,
    input  logic        bin_valid,
    input  logic [14:0] density,
    input  logic        finish,
    input  logic [7:0]  cfg_k,
    input  logic [15:0] cfg_floor,
    output logic [15:0] threshold,
    output logic [15:0] mean
);

    logic               gated_clk;
    logic               gate_enable;

    logic [21:0]        mean_fixed;
    logic [9:0]         low_bins;

    logic               root_valid;
    logic               partial_valid;
    logic               product_valid;

    logic [15:0]        mean_start;
    logic [15:0]        floor_start;
    logic [7:0]         k_start;
    logic [11:0]        root_start;
    logic [15:0]        partial_low;
    logic [15:0]        partial_high;
    logic [19:0]        product_full;
    logic [11:0]        product_high;

    logic [15:0]        mean_int;
    logic [2:0]         half_exponent;
    logic [5:0]         table_index;
    logic [6:0]         table_root;
    logic [11:0]        root_shifted;

    logic [16:0]        raised;
    logic [15:0]        clipped;
    logic [15:0]        threshold_next;

    logic               bin_low;
    logic               release_lock;
    logic signed [22:0] bin_difference;
    logic signed [22:0] bin_step;
    logic [16:0]        threshold_above;
    logic signed [23:0] release_difference;
    logic signed [23:0] release_step;
    logic [22:0]        release_sum;
    logic [21:0]        release_mean;

    assign mean_int = mean_fixed[21:6];
    assign mean = mean_int;

    // clock gate
    assign gate_enable = start | root_valid | partial_valid | product_valid | bin_valid | finish;

    pcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // square root of m by table, exponent in steps of two bits
    always_comb begin
        if (mean_int[15:14] != 2'd0) begin
            half_exponent = 3'd5;
        end else if (mean_int[13:12] != 2'd0) begin
            half_exponent = 3'd4;
        end else if (mean_int[11:10] != 2'd0) begin
            half_exponent = 3'd3;
        end else if (mean_int[9:8] != 2'd0) begin
            half_exponent = 3'd2;
        end else if (mean_int[7:6] != 2'd0) begin
            half_exponent = 3'd1;
        end else begin
            half_exponent = 3'd0;
        end
    end

    assign table_index = 6'(mean_int >> {half_exponent, 1'b0});

    pcd_sqrt_table u_sqrt (
        .index (table_index),
        .root  (table_root)
    );

    assign root_shifted = {5'd0, table_root} << half_exponent;

    assign product_full = {4'd0, partial_low} + {partial_high, 4'd0};

    // threshold pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_valid    <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            root_valid    <= start;
            partial_valid <= root_valid;
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            mean_start  <= mean_int;
            floor_start <= cfg_floor;
            k_start     <= cfg_k;
            root_start  <= root_shifted;
        end

        if (root_valid) begin
            partial_low  <= {12'd0, k_start[3:0]} * {4'd0, root_start};
            partial_high <= {12'd0, k_start[7:4]} * {4'd0, root_start};
        end

        if (partial_valid) begin
            product_high <= product_full[19:8];
        end
    end

    assign raised = {1'b0, mean_start} + {5'd0, product_high};
    assign clipped = raised[16] ? 16'hffff : raised[15:0];
    assign threshold_next = (clipped < floor_start) ? floor_start : clipped;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 16'd0;
        end else if (product_valid) begin
            threshold <= threshold_next;
        end
    end

    // mean update
    assign bin_low = bin_valid && ({1'b0, density} <= threshold);
    assign release_lock = finish && (low_bins < 10'd256);
    assign threshold_above = {1'b0, threshold} + 17'd1;

    assign bin_difference = $signed({2'b00, density, 6'd0}) - $signed({1'b0, mean_fixed});
    assign bin_step = bin_difference >>> 6;
    // the release aims one above the threshold and rounds up, so a lock at a
    // zero threshold or with K = 0 still climbs
    assign release_difference = $signed({1'b0, threshold_above, 6'd0}) - $signed({2'b00, mean_fixed}) + 24'sd3;
    assign release_step = release_difference >>> 2;
    assign release_sum = {1'b0, mean_fixed} + release_step[22:0];
    assign release_mean = release_sum[22] ? 22'h3fffff : release_sum[21:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_fixed <= 22'd0;
        end else if (bin_low) begin
            mean_fixed <= mean_fixed + bin_step[21:0];
        end else if (release_lock) begin
            mean_fixed <= release_mean;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_bins <= 10'd0;
        end else if (start) begin
            low_bins <= 10'd0;
        end else if (bin_low) begin
            low_bins <= low_bins + 10'd1;
        end
    end

endmodule
