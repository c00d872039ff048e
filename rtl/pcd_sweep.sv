module pcd_sweep (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    output logic        clear_done,

    input  logic        req0,
    input  logic [3:0]  req0_column,
    input  logic [14:0] req0_tag,
    input  logic        req1,
    input  logic [3:0]  req1_column,
    input  logic [14:0] req1_tag,
    output logic        done0,
    output logic        done1,

    output logic        cp0_rd_en,
    output logic [8:0]  cp0_rd_addr,
    output logic [3:0]  cp0_new_column,
    output logic [3:0]  cp0_ret_column,
    output logic        cp0_clr_en,
    output logic [8:0]  cp0_clr_addr,
    input  logic [7:0]  cp0_new_count,
    input  logic [7:0]  cp0_ret_count,
    output logic        cp0_rd_next,
    output logic        cp0_clr_next,
    output logic [3:0]  cp0_new_column_next,
    output logic [3:0]  cp0_ret_column_next,

    output logic        cp1_rd_en,
    output logic [8:0]  cp1_rd_addr,
    output logic [3:0]  cp1_new_column,
    output logic [3:0]  cp1_ret_column,
    output logic        cp1_clr_en,
    output logic [8:0]  cp1_clr_addr,
    input  logic [7:0]  cp1_new_count,
    input  logic [7:0]  cp1_ret_count,
    output logic        cp1_rd_next,
    output logic        cp1_clr_next,
    output logic [3:0]  cp1_new_column_next,
    output logic [3:0]  cp1_ret_column_next,

    output logic [1:0]  bg_start,
    output logic [1:0]  bg_bin_valid,
    output logic [14:0] bg_density,
    output logic [1:0]  bg_end,
    input  logic [15:0] threshold0,
    input  logic [15:0] threshold1,

    output logic        gr_start,
    output logic [14:0] gr_tag,
    output logic        gr_beam,
    output logic        gr_issue,
    output logic        gr_issue_next,
    output logic [8:0]  gr_issue_addr,
    output logic        gr_bin_valid,
    output logic [8:0]  gr_bin_height,
    output logic [14:0] gr_bin_density,
    output logic [7:0]  gr_bin_count,
    output logic        gr_bin_signal,
    output logic        gr_bins_end,
    input  logic        gr_closure_done,
    input  logic        gr_bin_retire,

    input  logic [4:0]  fifo_free0,
    input  logic [4:0]  fifo_free1
);

    localparam logic [9:0] LAST_BIN = 10'd511;
    localparam logic [9:0] LAST_PUSH = 10'd514;

    typedef enum logic [1:0] {
        CLEAR,
        IDLE,
        RUN,
        CLOSURE
    } state_t;

    state_t      state;
    logic [8:0]  clear_addr;

    // requests
    logic [1:0]  pending;
    logic [3:0]  pending_column [2];
    logic [14:0] pending_tag [2];
    logic        beam1_older;
    logic        launch;
    logic        launch_beam;
    logic [3:0]  launch_column;
    logic [3:0]  retire_column;

    // issue
    logic [9:0]  issue_bin;
    logic [4:0]  in_flight;
    logic [4:0]  fifo_free;
    logic        credit;
    logic        issue_any;
    logic        issue_real;

    // read latency
    logic        delay1_valid;
    logic [9:0]  delay1_bin;
    logic        arrive_valid;
    logic [9:0]  arrive_bin;
    logic        arrive_real;

    // running sum
    logic [31:0] sums_rd_data;
    logic        sums_wr_en;
    logic [8:0]  sums_wr_addr;
    logic [3:0]  sums_wr_mask;
    logic [31:0] sums_wr_data;
    logic [11:0] sum_old;
    logic [7:0]  new_count;
    logic [7:0]  ret_count;
    logic [11:0] sum_new;

    // density window
    logic [11:0] window [7];
    logic [7:0]  count_delay [4];
    logic        shifted_valid;
    logic [9:0]  shifted_bin;
    logic        density_valid;
    logic [8:0]  density_bin;
    logic [14:0] density;
    logic [7:0]  density_count;
    logic [14:0] window_sum;
    logic [15:0] threshold;

    logic        gated_clk;
    logic        gate_enable;

    // port use in the next cycle
    logic        read_next;
    logic        beam_next;
    logic        arrive_real_next;
    logic        sums_wr_next;

    // request registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 2'b00;
            beam1_older <= 1'b0;
        end else begin
            if (req0) begin
                pending[0] <= 1'b1;
            end else if (launch && !launch_beam) begin
                pending[0] <= 1'b0;
            end

            if (req1) begin
                pending[1] <= 1'b1;
            end else if (launch && launch_beam) begin
                pending[1] <= 1'b0;
            end

            if (req0 && !req1) begin
                beam1_older <= pending[1] && !(launch && launch_beam);
            end else if (req1 && !req0) begin
                beam1_older <= !(pending[0] && !(launch && !launch_beam));
            end else if (req0 && req1) begin
                beam1_older <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (req0) begin
            pending_column[0] <= req0_column;
            pending_tag[0]    <= req0_tag;
        end
        if (req1) begin
            pending_column[1] <= req1_column;
            pending_tag[1]    <= req1_tag;
        end
    end

    // arbitration
    assign launch = ((state == IDLE) || (state == CLOSURE && gr_closure_done)) && (pending != 2'b00);
    assign launch_beam = pending[1] && (!pending[0] || beam1_older);
    assign launch_column = pending_column[launch_beam];
    assign retire_column = (launch_column >= 4'd10) ? launch_column - 4'd10 : launch_column + 4'd2;

    // engine state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= CLEAR;
            clear_addr <= 9'd0;
            clear_done <= 1'b0;
        end else begin
            case (state)
                CLEAR: begin
                    clear_addr <= clear_addr + 9'd1;
                    if (clear_addr == 9'd511) begin
                        state      <= IDLE;
                        clear_done <= 1'b1;
                    end
                end
                IDLE: begin
                    if (launch) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (issue_any && issue_bin == LAST_PUSH) begin
                        state <= CLOSURE;
                    end
                end
                CLOSURE: begin
                    if (launch) begin
                        state <= RUN;
                    end else if (gr_closure_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gr_start       <= 1'b0;
            bg_start       <= 2'b00;
            gr_beam        <= 1'b0;
            gr_tag         <= 15'd0;
            cp0_new_column <= 4'd0;
            cp0_ret_column <= 4'd2;
            cp1_new_column <= 4'd0;
            cp1_ret_column <= 4'd2;
        end else begin
            gr_start    <= launch;
            bg_start[0] <= launch && !launch_beam;
            bg_start[1] <= launch && launch_beam;
            if (launch) begin
                gr_beam <= launch_beam;
                gr_tag  <= pending_tag[launch_beam];
            end
            if (launch && !launch_beam) begin
                cp0_new_column <= launch_column;
                cp0_ret_column <= retire_column;
            end
            if (launch && launch_beam) begin
                cp1_new_column <= launch_column;
                cp1_ret_column <= retire_column;
            end
        end
    end

    // issue, one bin a cycle while the output buffer has room for it
    assign fifo_free = gr_beam ? fifo_free1 : fifo_free0;
    assign credit = in_flight < fifo_free;
    assign issue_any = (state == RUN) && (issue_bin[9] || credit);
    assign issue_real = issue_any && !issue_bin[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_bin <= 10'd0;
            in_flight <= 5'd0;
        end else begin
            if (launch) begin
                issue_bin <= 10'd0;
            end else if (issue_any) begin
                issue_bin <= issue_bin + 10'd1;
            end

            if (issue_real && !gr_bin_retire) begin
                in_flight <= in_flight + 5'd1;
            end else if (gr_bin_retire && !issue_real) begin
                in_flight <= in_flight - 5'd1;
            end
        end
    end

    assign gr_issue = issue_real;
    assign gr_issue_addr = issue_bin[8:0];
    assign cp0_rd_en = issue_real && !gr_beam;
    assign cp1_rd_en = issue_real && gr_beam;
    assign cp0_rd_addr = issue_bin[8:0];
    assign cp1_rd_addr = issue_bin[8:0];

    // Reads in the next cycle, for the SRAM clock gates. The credit is left
    // out, so a cycle without credit still opens the read ports.
    assign read_next = launch || (state == RUN && !(issue_bin[9] || (issue_any && issue_bin[8:0] == 9'd511)));
    assign beam_next = launch ? launch_beam : gr_beam;

    assign gr_issue_next = read_next;
    assign cp0_rd_next   = read_next && !beam_next;
    assign cp1_rd_next   = read_next && beam_next;

    assign cp0_new_column_next = (launch && !launch_beam) ? launch_column : cp0_new_column;
    assign cp0_ret_column_next = (launch && !launch_beam) ? retire_column : cp0_ret_column;
    assign cp1_new_column_next = (launch && launch_beam) ? launch_column : cp1_new_column;
    assign cp1_ret_column_next = (launch && launch_beam) ? retire_column : cp1_ret_column;

    // every later stage moves with the read data, never with a later issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay1_valid  <= 1'b0;
            arrive_valid  <= 1'b0;
            shifted_valid <= 1'b0;
            density_valid <= 1'b0;
        end else begin
            delay1_valid  <= issue_any;
            arrive_valid  <= delay1_valid;
            shifted_valid <= arrive_valid;
            density_valid <= shifted_valid && (shifted_bin >= 10'd3);
        end
    end

    // clock gate
    assign gate_enable = (state == RUN) | gr_start | delay1_valid | arrive_valid | shifted_valid | density_valid;

    pcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (issue_any) begin
            delay1_bin <= issue_bin;
        end
        if (delay1_valid) begin
            arrive_bin <= delay1_bin;
        end
        if (arrive_valid) begin
            shifted_bin <= arrive_bin;
        end
    end

    // running sum update, two cycles after the read
    assign arrive_real = arrive_valid && !arrive_bin[9];
    assign sum_old = gr_beam ? sums_rd_data[27:16] : sums_rd_data[11:0];
    assign new_count = gr_beam ? cp1_new_count : cp0_new_count;
    assign ret_count = gr_beam ? cp1_ret_count : cp0_ret_count;
    assign sum_new = arrive_bin[9] ? 12'd0 : sum_old + {4'd0, new_count} - {4'd0, ret_count};

    always_comb begin
        if (state == CLEAR) begin
            sums_wr_en   = 1'b1;
            sums_wr_addr = clear_addr;
            sums_wr_mask = 4'b1111;
            sums_wr_data = 32'd0;
        end else begin
            sums_wr_en   = arrive_real;
            sums_wr_addr = arrive_bin[8:0];
            sums_wr_mask = gr_beam ? 4'b1100 : 4'b0011;
            sums_wr_data = {4'd0, sum_new, 4'd0, sum_new};
        end
    end

    // writes in the next cycle
    assign arrive_real_next = delay1_valid && !delay1_bin[9];
    assign sums_wr_next     = (state == CLEAR && clear_addr != 9'd511) || arrive_real_next;
    assign cp0_clr_next     = arrive_real_next && !beam_next;
    assign cp1_clr_next     = arrive_real_next && beam_next;

    pcd_sram_512x32 u_sums (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .rd_en       (issue_real),
        .rd_en_next  (read_next),
        .rd_addr     (issue_bin[8:0]),
        .rd_data     (sums_rd_data),
        .wr_en       (sums_wr_en),
        .wr_en_next  (sums_wr_next),
        .wr_addr     (sums_wr_addr),
        .wr_mask     (sums_wr_mask),
        .wr_data     (sums_wr_data)
    );

    // retiring column clear, alongside the sum write
    assign cp0_clr_en = arrive_real && !gr_beam;
    assign cp1_clr_en = arrive_real && gr_beam;
    assign cp0_clr_addr = arrive_bin[8:0];
    assign cp1_clr_addr = arrive_bin[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done0 <= 1'b0;
            done1 <= 1'b0;
        end else begin
            done0 <= cp0_clr_en && (arrive_bin == LAST_BIN);
            done1 <= cp1_clr_en && (arrive_bin == LAST_BIN);
        end
    end

    // density window, cleared so that bins below 0 read as zero
    always_ff @(posedge gated_clk) begin
        if (gr_start) begin
            for (int i = 0; i < 7; i++) begin
                window[i] <= 12'd0;
            end
        end else if (arrive_valid) begin
            window[0] <= sum_new;
            for (int i = 1; i < 7; i++) begin
                window[i] <= window[i - 1];
            end
        end

        if (arrive_valid) begin
            count_delay[0] <= arrive_bin[9] ? 8'd0 : new_count;
            for (int i = 1; i < 4; i++) begin
                count_delay[i] <= count_delay[i - 1];
            end
        end
    end

    assign window_sum = (({3'd0, window[0]} + {3'd0, window[1]}) + ({3'd0, window[2]} + {3'd0, window[3]}))
                      + (({3'd0, window[4]} + {3'd0, window[5]}) + {3'd0, window[6]});

    always_ff @(posedge gated_clk) begin
        if (shifted_valid) begin
            density_bin   <= 9'(shifted_bin - 10'd3);
            density       <= window_sum;
            density_count <= count_delay[3];
        end
    end

    // compare and deliver
    assign threshold = gr_beam ? threshold1 : threshold0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gr_bin_valid <= 1'b0;
            bg_bin_valid <= 2'b00;
            gr_bins_end  <= 1'b0;
            bg_end       <= 2'b00;
        end else begin
            gr_bin_valid    <= density_valid;
            bg_bin_valid[0] <= density_valid && !gr_beam;
            bg_bin_valid[1] <= density_valid && gr_beam;
            gr_bins_end     <= gr_bin_valid && (gr_bin_height == 9'd511);
            bg_end[0]       <= gr_bin_valid && (gr_bin_height == 9'd511) && !gr_beam;
            bg_end[1]       <= gr_bin_valid && (gr_bin_height == 9'd511) && gr_beam;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            gr_bin_height  <= 9'd0;
            gr_bin_density <= 15'd0;
            gr_bin_count   <= 8'd0;
            gr_bin_signal  <= 1'b0;
        end else if (density_valid) begin
            gr_bin_height  <= density_bin;
            gr_bin_density <= density;
            gr_bin_count   <= density_count;
            gr_bin_signal  <= {1'b0, density} > threshold;
        end
    end

    assign bg_density = gr_bin_density;

    // checks
    assert property (@(posedge clk) disable iff (!rst_n) !(issue_real && sums_wr_en && issue_bin[8:0] == sums_wr_addr))
        else $error("running sum read and written at one address in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n) issue_real |-> in_flight < 5'd16)
        else $error("more bins in flight than the output buffer holds");

    assert property (@(posedge clk) disable iff (!rst_n) gr_bin_retire |-> in_flight != 5'd0)
        else $error("bin retired that was never issued");

    assert property (@(posedge clk) disable iff (!rst_n) gr_closure_done |-> state == CLOSURE)
        else $error("closure done outside a sweep's closure");

endmodule
