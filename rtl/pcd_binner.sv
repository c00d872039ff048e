module pcd_binner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        event_valid,
    output logic        event_ready,
    input  logic [31:0] event_data,

    input  logic        start_enable,
    input  logic [8:0]  cfg_offset,

    output logic        bin_rd_en,
    output logic [1:0]  bin_rd_bank,
    output logic [8:0]  bin_rd_addr,
    input  logic [31:0] bin_rd_data,
    output logic        bin_wr_en,
    output logic [1:0]  bin_wr_bank,
    output logic [8:0]  bin_wr_addr,
    output logic [1:0]  bin_wr_lane,
    output logic [7:0]  bin_wr_count,
    output logic        bin_rd_next,
    output logic [1:0]  bin_rd_next_bank,
    output logic        bin_wr_next,
    output logic [1:0]  bin_wr_next_bank,

    output logic [3:0]  fill_column,
    output logic        sweep_req,
    output logic [3:0]  sweep_req_column,
    output logic [14:0] sweep_req_tag,
    input  logic        sweep_done,
    output logic [15:0] dropped_count
);

    logic        started;
    logic        accept;
    logic        accept_close;

    logic        input_valid;
    logic        input_close;
    logic        input_discard;
    logic [8:0]  input_height;
    logic [14:0] input_shot;
    logic        input_held;
    logic        input_leave;
    logic        input_free;

    logic        skid_valid;
    logic        skid_close;
    logic        skid_discard;
    logic [8:0]  skid_height;
    logic [14:0] skid_shot;
    logic        skid_valid_next;
    logic        outstanding_next;
    logic        held_next;

    logic        sweep_outstanding;
    logic        close_leave;
    logic [8:0]  offset;
    logic [8:0]  offset_pending;
    logic [1:0]  fill_bank;
    logic [1:0]  fill_lane;

    logic        gated_clk;
    logic        pipe_enable;

    logic        s1_valid;
    logic        s1_count;
    logic        s1_close;
    logic [1:0]  s1_bank;
    logic [1:0]  s1_lane;
    logic [8:0]  s1_height;
    logic        s1_match_s2;
    logic        s1_match_s3;

    logic        s2_valid;
    logic        s2_count;
    logic        s2_close;
    logic [1:0]  s2_bank;
    logic [1:0]  s2_lane;
    logic [8:0]  s2_height;
    logic        s2_forward_newest;
    logic        s2_forward_older;

    logic        s3_valid;
    logic        s3_count;
    logic        s3_close;
    logic [1:0]  s3_bank;
    logic [1:0]  s3_lane;
    logic [8:0]  s3_height;
    logic        s3_forward_newest;
    logic        s3_forward_older;

    logic [7:0]  last_count;
    logic [7:0]  prior_count;
    logic [7:0]  lane_count;
    logic [7:0]  old_count;
    logic        saturated;
    logic [7:0]  new_count;
    logic        drop;

    // intake
    assign accept       = event_valid && event_ready;
    assign accept_close = accept && event_data[31];

    assign input_held  = input_valid && input_close && sweep_outstanding;
    assign input_leave = input_valid && !input_held;
    assign input_free  = !input_valid || input_leave;
    assign close_leave = input_leave && input_close;

    assign skid_valid_next = input_free ? 1'b0 : (skid_valid || accept);

    // A held close word closes intake from its second cycle. The skid buffer
    // takes the one word that the registered ready has already let through.
    assign outstanding_next = close_leave || (sweep_outstanding && !sweep_done);
    assign held_next        = input_free ? (skid_valid && skid_close && outstanding_next) : (input_close && outstanding_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid   <= 1'b0;
            input_close   <= 1'b0;
            input_discard <= 1'b0;
            input_height  <= '0;
            input_shot    <= '0;
        end else if (input_free) begin
            input_valid <= skid_valid || accept;
            if (skid_valid) begin
                input_close   <= skid_close;
                input_discard <= skid_discard;
                input_height  <= skid_height;
                input_shot    <= skid_shot;
            end else if (accept) begin
                input_close   <= event_data[31];
                input_discard <= event_data[9];
                input_height  <= event_data[8:0];
                input_shot    <= event_data[30:16];
            end
        end
    end

    // skid buffer, loaded only while a close word is held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid   <= 1'b0;
            skid_close   <= 1'b0;
            skid_discard <= 1'b0;
            skid_height  <= '0;
            skid_shot    <= '0;
        end else begin
            skid_valid <= skid_valid_next;
            if (!input_free && accept) begin
                skid_close   <= event_data[31];
                skid_discard <= event_data[9];
                skid_height  <= event_data[8:0];
                skid_shot    <= event_data[30:16];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started     <= 1'b0;
            event_ready <= 1'b0;
        end else begin
            started     <= started || start_enable;
            event_ready <= start_enable && !skid_valid_next && !held_next;
        end
    end

    // The offset is sampled when a close word is taken and applied when it
    // leaves the input stage, because the words ahead of it still need the old one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_pending <= '0;
        end else if (accept_close) begin
            offset_pending <= cfg_offset;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset           <= '0;
            fill_column      <= '0;
            sweep_req_column <= '0;
            sweep_req_tag    <= '0;
        end else if (start_enable && !started) begin
            offset <= cfg_offset;
        end else if (close_leave) begin
            offset           <= offset_pending;
            fill_column      <= (fill_column == 4'd11) ? 4'd0 : fill_column + 4'd1;
            sweep_req_column <= fill_column;
            sweep_req_tag    <= input_shot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_outstanding <= 1'b0;
        end else begin
            sweep_outstanding <= outstanding_next;
        end
    end

    always_comb begin
        case (fill_column)
            4'd0:    {fill_lane, fill_bank} = {2'd0, 2'd0};
            4'd1:    {fill_lane, fill_bank} = {2'd0, 2'd1};
            4'd2:    {fill_lane, fill_bank} = {2'd0, 2'd2};
            4'd3:    {fill_lane, fill_bank} = {2'd1, 2'd0};
            4'd4:    {fill_lane, fill_bank} = {2'd1, 2'd1};
            4'd5:    {fill_lane, fill_bank} = {2'd1, 2'd2};
            4'd6:    {fill_lane, fill_bank} = {2'd2, 2'd0};
            4'd7:    {fill_lane, fill_bank} = {2'd2, 2'd1};
            4'd8:    {fill_lane, fill_bank} = {2'd2, 2'd2};
            4'd9:    {fill_lane, fill_bank} = {2'd3, 2'd0};
            4'd10:   {fill_lane, fill_bank} = {2'd3, 2'd1};
            default: {fill_lane, fill_bank} = {2'd3, 2'd2};
        endcase
    end

    // pipeline clock gate
    assign pipe_enable = input_leave || s1_valid || s2_valid || s3_valid;

    pcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // stage 1: binned event, read issue
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid  <= 1'b0;
            s1_count  <= 1'b0;
            s1_close  <= 1'b0;
            s1_bank   <= '0;
            s1_lane   <= '0;
            s1_height <= '0;
        end else begin
            s1_valid  <= input_leave;
            s1_count  <= input_leave && !input_close && !input_discard;
            s1_close  <= input_leave && input_close;
            s1_bank   <= fill_bank;
            s1_lane   <= fill_lane;
            s1_height <= input_height + offset;
        end
    end

    // a voxel still being written is forwarded instead of read
    assign s1_match_s2 = s2_count && s2_bank == s1_bank && s2_lane == s1_lane && s2_height == s1_height;
    assign s1_match_s3 = s3_count && s3_bank == s1_bank && s3_lane == s1_lane && s3_height == s1_height;

    assign bin_rd_en   = s1_count && !s1_match_s2 && !s1_match_s3;
    assign bin_rd_bank = s1_bank;
    assign bin_rd_addr = s1_height;

    // Stage 1 loads in every cycle that an event can enter it, so its inputs
    // give the next cycle's read. A forwarded voxel still opens the port's
    // clock for a cycle without a read.
    assign bin_rd_next      = input_leave && !input_close && !input_discard;
    assign bin_rd_next_bank = fill_bank;

    // stage 2: read in flight
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid          <= 1'b0;
            s2_count          <= 1'b0;
            s2_close          <= 1'b0;
            s2_bank           <= '0;
            s2_lane           <= '0;
            s2_height         <= '0;
            s2_forward_newest <= 1'b0;
            s2_forward_older  <= 1'b0;
        end else begin
            s2_valid          <= s1_valid;
            s2_count          <= s1_count;
            s2_close          <= s1_close;
            s2_bank           <= s1_bank;
            s2_lane           <= s1_lane;
            s2_height         <= s1_height;
            s2_forward_newest <= s1_count && s1_match_s2;
            s2_forward_older  <= s1_count && !s1_match_s2 && s1_match_s3;
        end
    end

    // stage 3: increment and write back
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid          <= 1'b0;
            s3_count          <= 1'b0;
            s3_close          <= 1'b0;
            s3_bank           <= '0;
            s3_lane           <= '0;
            s3_height         <= '0;
            s3_forward_newest <= 1'b0;
            s3_forward_older  <= 1'b0;
        end else begin
            s3_valid          <= s2_valid;
            s3_count          <= s2_count;
            s3_close          <= s2_close;
            s3_bank           <= s2_bank;
            s3_lane           <= s2_lane;
            s3_height         <= s2_height;
            s3_forward_newest <= s2_forward_newest;
            s3_forward_older  <= s2_forward_older;
        end
    end

    always_comb begin
        case (s3_lane)
            2'd0:    lane_count = bin_rd_data[7:0];
            2'd1:    lane_count = bin_rd_data[15:8];
            2'd2:    lane_count = bin_rd_data[23:16];
            default: lane_count = bin_rd_data[31:24];
        endcase
    end

    assign old_count = s3_forward_newest ? last_count : (s3_forward_older ? prior_count : lane_count);
    assign saturated = old_count == 8'hff;
    assign new_count = saturated ? old_count : old_count + 8'd1;

    assign bin_wr_en    = s3_count;
    assign bin_wr_bank  = s3_bank;
    assign bin_wr_addr  = s3_height;
    assign bin_wr_lane  = s3_lane;
    assign bin_wr_count = new_count;

    assign bin_wr_next      = s2_count;
    assign bin_wr_next_bank = s2_bank;

    // counts of the last two writes, for forwarding
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_count  <= '0;
            prior_count <= '0;
        end else begin
            last_count  <= new_count;
            prior_count <= last_count;
        end
    end

    // dropped events and sweep request
    assign drop = s3_valid && !s3_close && (!s3_count || saturated);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
        end else if (drop && dropped_count != 16'hffff) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_req <= 1'b0;
        end else begin
            sweep_req <= s2_close;
        end
    end

    skid_not_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(accept && skid_valid))
        else $error("word accepted with the skid buffer full");

    done_only_when_outstanding: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_done && !sweep_outstanding))
        else $error("sweep_done without an outstanding sweep");

    no_read_of_written_voxel: assert property (@(posedge clk) disable iff (!rst_n) !(bin_rd_en && bin_wr_en && bin_rd_bank == bin_wr_bank && bin_rd_addr == bin_wr_addr))
        else $error("read and write of one address in one cycle");

endmodule
