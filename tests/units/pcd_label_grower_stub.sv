`timescale 1ns/1ps
module pcd_label_grower_stub (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gr_start,
    input  logic        gr_beam,
    input  logic        gr_bin_valid,
    input  logic [8:0]  gr_bin_height,
    input  logic [14:0] gr_bin_density,
    input  logic        gr_bin_signal,
    input  logic        gr_bins_end,
    output logic        gr_closure_done,
    output logic        gr_bin_retire,
    input  logic [4:0]  fifo_free [2],
    output logic [1:0]  push,
    output logic [31:0] push_data [2]
);

    logic        beam = 1'b0;
    logic        retire1 = 1'b0;
    logic        retire2 = 1'b0;
    logic        retire_signal1;
    logic        retire_signal2;
    logic        retire_beam1;
    logic        retire_beam2;
    logic [31:0] retire_record1;
    logic [31:0] retire_record2;
    logic [1:0]  closure_active = 2'b00;
    logic [31:0] closure_record [2];
    logic [1:0]  closure_push;
    int          closure_wait [2] = '{0, 0};
    int          closure_left [2] = '{0, 0};

    initial gr_closure_done = 1'b0;

    // bins retire two cycles after delivery, and signal bins push a record
    always @(posedge clk) begin
        if (gr_start) beam <= gr_beam;
        retire1 <= rst_n && gr_bin_valid;
        retire_signal1 <= gr_bin_signal;
        retire_beam1 <= beam;
        retire_record1 <= {2'b00, 6'd0, gr_bin_height, gr_bin_density};
        retire2 <= retire1;
        retire_signal2 <= retire_signal1;
        retire_beam2 <= retire_beam1;
        retire_record2 <= retire_record1;
    end

    assign gr_bin_retire = retire2;

    // closure of a random number of records after a random wait
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            closure_push[b] = closure_active[b] && fifo_free[b] != 5'd0;
            push[b] = (retire2 && retire_signal2 && retire_beam2 == 1'(b)) || closure_push[b];
            push_data[b] = closure_active[b] ? closure_record[b] : retire_record2;
        end
    end

    always @(posedge clk) begin
        gr_closure_done <= 1'b0;
        if (gr_bins_end) begin
            closure_wait[beam] = 3 + $urandom_range(5);
            closure_left[beam] = $urandom_range(20);
        end
        for (int b = 0; b < 2; b++) begin
            if (closure_push[b]) closure_left[b]--;
            if (closure_wait[b] > 0) begin
                closure_wait[b]--;
                if (closure_wait[b] == 0) begin
                    if (closure_left[b] == 0) begin
                        gr_closure_done <= 1'b1;
                    end else begin
                        closure_active[b] <= 1'b1;
                        closure_record[b] <= {2'b01, 30'($urandom())};
                    end
                end
            end else if (closure_active[b] && closure_push[b]) begin
                closure_record[b] <= {2'b01, 30'($urandom())};
                if (closure_left[b] == 0) begin
                    closure_active[b] <= 1'b0;
                    gr_closure_done <= 1'b1;
                end
            end
        end
    end

endmodule
