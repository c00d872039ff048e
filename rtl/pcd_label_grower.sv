module pcd_label_grower #(
    parameter int COMPONENT_DEPTH = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    output logic        clear_done,

    input  logic        gr_start,
    input  logic        gr_beam,
    input  logic [14:0] gr_tag,
    input  logic        gr_issue,
    input  logic        gr_issue_next,
    input  logic [8:0]  gr_issue_addr,
    input  logic        gr_bin_valid,
    input  logic [8:0]  gr_bin_height,
    input  logic [14:0] gr_bin_density,
    input  logic [7:0]  gr_bin_count,
    input  logic        gr_bin_signal,
    input  logic        gr_bins_end,
    output logic        gr_closure_done,
    output logic        gr_bin_retire,

    output logic        push0,
    output logic [31:0] push0_data,
    output logic        push1,
    output logic [31:0] push1_data,
    input  logic [4:0]  fifo_free0,
    input  logic [4:0]  fifo_free1,

    output logic [15:0] overflow_count0,
    output logic [15:0] overflow_count1
);

    // bin h is decided five cycles after bin h+3 is issued and a label arrives
    // two cycles after its read, so at most prev(h-1) to prev(h+5) are held
    localparam int LOOKAHEAD      = 7;
    localparam logic [5:0] OVERFLOW_LABEL = 6'd63;

    typedef enum logic [1:0] {
        CLOSE_IDLE,
        CLOSE_VISIT,
        CLOSE_SUMMARY,
        CLOSE_END
    } close_state_t;

    logic        beam;
    logic [14:0] tag;

    logic [8:0]  clear_addr;
    logic        label_wr_en;
    logic        label_wr_next;
    logic [8:0]  label_wr_addr;
    logic [3:0]  label_wr_mask;
    logic [31:0] label_wr_data;
    logic [31:0] label_rd_data;
    logic        write_pending;
    logic [8:0]  write_height;
    logic [5:0]  write_label;

    logic        issue_delay;
    logic        arrival;
    logic [5:0]  raw_label;
    logic [5:0]  resolved_label;
    logic [5:0]  arriving_label;

    logic [5:0]  prev_label [LOOKAHEAD];
    logic [5:0]  prev_label_next [LOOKAHEAD];
    logic [2:0]  prev_count;
    logic [2:0]  prev_tail;

    logic [5:0]  cur_below;
    logic [5:0]  prev_below;
    logic [5:0]  prev_level;
    logic [5:0]  prev_above;
    logic [5:0]  first_label;
    logic [5:0]  bin_label;
    logic        signal;
    logic        merge;
    logic        fresh;
    logic        alloc;
    logic        overflow;

    logic        free_valid;
    logic [5:0]  free_label;
    logic        free_valid0;
    logic        free_valid1;
    logic [5:0]  free_label0;
    logic [5:0]  free_label1;
    logic [5:0]  lookup_result0;
    logic [5:0]  lookup_result1;

    logic        update;
    logic [5:0]  update_label;
    logic        update_new;
    logic        update_merge;
    logic [8:0]  update_height;
    logic [7:0]  update_count;

    logic [9:0]  signal_bins;
    logic        column_overflow;

    close_state_t close_state;
    logic [5:0]  close_label;
    logic        close_step;
    logic        room;
    logic        emit;
    logic [31:0] emit_data;
    logic        entry_done;
    logic        summary_next;
    logic        finish;

    logic        entry_live;
    logic        entry_extended;
    logic        entry_merged;
    logic        entry_retired;
    logic [5:0]  entry_survivor;
    logic [8:0]  entry_low;
    logic [8:0]  entry_high;
    logic [9:0]  entry_span;
    logic [19:0] entry_count;

    logic        entry_live0;
    logic        entry_extended0;
    logic        entry_merged0;
    logic        entry_retired0;
    logic [5:0]  entry_survivor0;
    logic [8:0]  entry_low0;
    logic [8:0]  entry_high0;
    logic [9:0]  entry_span0;
    logic [19:0] entry_count0;
    logic        entry_live1;
    logic        entry_extended1;
    logic        entry_merged1;
    logic        entry_retired1;
    logic [5:0]  entry_survivor1;
    logic [8:0]  entry_low1;
    logic [8:0]  entry_high1;
    logic [9:0]  entry_span1;
    logic [19:0] entry_count1;

    logic        push_pending;
    logic [31:0] push_data;
    logic [4:0]  fifo_free;

    // sweep context
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam <= 1'b0;
            tag  <= '0;
        end else if (gr_start) begin
            beam <= gr_beam;
            tag  <= gr_tag;
        end
    end

    // label plane, cleared after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= '0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_addr == 9'd511) begin
                clear_done <= 1'b1;
            end
        end
    end

    assign label_wr_en   = !clear_done || write_pending;
    assign label_wr_addr = clear_done ? write_height : clear_addr;
    assign label_wr_mask = !clear_done ? 4'b1111 : (beam ? 4'b1100 : 4'b0011);
    assign label_wr_data = clear_done ? {10'd0, write_label, 10'd0, write_label} : 32'd0;

    // a decided bin is written in the cycle after it
    assign label_wr_next = (!clear_done && clear_addr != 9'd511) || gr_bin_valid;

    pcd_sram_512x32 u_labels (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .rd_en       (gr_issue),
        .rd_en_next  (gr_issue_next),
        .rd_addr     (gr_issue_addr),
        .rd_data     (label_rd_data),
        .wr_en       (label_wr_en),
        .wr_en_next  (label_wr_next),
        .wr_addr     (label_wr_addr),
        .wr_mask     (label_wr_mask),
        .wr_data     (label_wr_data)
    );

    // previous labels arrive two cycles after the issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_delay <= 1'b0;
            arrival     <= 1'b0;
        end else begin
            issue_delay <= gr_issue;
            arrival     <= issue_delay;
        end
    end

    assign raw_label      = beam ? label_rd_data[21:16] : label_rd_data[5:0];
    assign resolved_label = beam ? lookup_result1 : lookup_result0;

    // a merge decided this cycle is not yet in the alias map
    assign arriving_label = (merge && resolved_label == prev_above) ? first_label : resolved_label;

    // decision
    assign free_valid  = beam ? free_valid1 : free_valid0;
    assign free_label  = beam ? free_label1 : free_label0;
    assign prev_below  = prev_label[0];
    assign prev_level  = prev_label[1];
    assign prev_above  = (gr_bin_height == 9'd511) ? 6'd0 : prev_label[2];
    assign first_label = (cur_below != 6'd0) ? cur_below : ((prev_below != 6'd0) ? prev_below : prev_level);
    assign signal      = gr_bin_valid && gr_bin_signal;
    assign merge       = signal && first_label != 6'd0 && prev_above != 6'd0 && first_label != prev_above;
    assign fresh       = signal && first_label == 6'd0 && prev_above == 6'd0;
    assign alloc       = fresh && free_valid;
    assign overflow    = fresh && !free_valid;

    always_comb begin
        if (first_label != 6'd0) begin
            bin_label = first_label;
        end else if (prev_above != 6'd0) begin
            bin_label = prev_above;
        end else if (free_valid) begin
            bin_label = free_label;
        end else begin
            bin_label = OVERFLOW_LABEL;
        end
    end

    // look-ahead queue, prev(h-1) at the head
    assign prev_tail = prev_count - {2'd0, gr_bin_valid};

    // a merge comes only with a bin, so the loser is renamed as the queue
    // shifts, except in the new head, which is read only after a bin without
    // a label, and in the last slot, which an arrival refills or the tail leaves
    always_comb begin
        for (int i = 0; i < LOOKAHEAD; i++) begin
            prev_label_next[i] = prev_label[i];
        end
        if (gr_bin_valid) begin
            prev_label_next[0] = prev_label[1];
            for (int i = 1; i < LOOKAHEAD - 1; i++) begin
                if (merge && prev_label[i + 1] == prev_above) begin
                    prev_label_next[i] = first_label;
                end else begin
                    prev_label_next[i] = prev_label[i + 1];
                end
            end
        end
        for (int i = 0; i < LOOKAHEAD; i++) begin
            if (arrival && prev_tail == 3'(i)) begin
                prev_label_next[i] = arriving_label;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_count <= '0;
            for (int i = 0; i < LOOKAHEAD; i++) begin
                prev_label[i] <= '0;
            end
        end else begin
            prev_count <= gr_start ? 3'd1 : prev_tail + {2'd0, arrival};
            for (int i = 0; i < LOOKAHEAD; i++) begin
                prev_label[i] <= prev_label_next[i];
            end

            // only the head, prev(-1), is read before the sweep's first arrival
            if (gr_start) begin
                prev_label[0] <= '0;
            end
        end
    end

    // decided bin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_below       <= '0;
            write_pending   <= 1'b0;
            write_height    <= '0;
            write_label     <= '0;
            update          <= 1'b0;
            update_label    <= '0;
            update_new      <= 1'b0;
            update_merge    <= 1'b0;
            update_height   <= '0;
            update_count    <= '0;
            signal_bins     <= '0;
            column_overflow <= 1'b0;
        end else begin
            write_pending <= gr_bin_valid;
            update        <= signal && !overflow;
            update_new    <= alloc;
            update_merge  <= merge;

            if (gr_start) begin
                cur_below       <= '0;
                signal_bins     <= '0;
                column_overflow <= 1'b0;
            end else if (gr_bin_valid) begin
                cur_below     <= (signal && !overflow) ? bin_label : 6'd0;
                write_height  <= gr_bin_height;
                write_label   <= signal ? bin_label : 6'd0;
                update_label  <= bin_label;
                update_height <= gr_bin_height;
                update_count  <= gr_bin_count;
                if (signal) begin
                    signal_bins <= signal_bins + 10'd1;
                end
                if (overflow) begin
                    column_overflow <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count0 <= '0;
            overflow_count1 <= '0;
        end else if (overflow) begin
            if (!beam && overflow_count0 != 16'hffff) begin
                overflow_count0 <= overflow_count0 + 16'd1;
            end
            if (beam && overflow_count1 != 16'hffff) begin
                overflow_count1 <= overflow_count1 + 16'd1;
            end
        end
    end

    // component tables
    pcd_component_table #(
        .DEPTH (COMPONENT_DEPTH)
    ) u_components0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .lookup_label   (raw_label),
        .lookup_result  (lookup_result0),
        .free_valid     (free_valid0),
        .free_label     (free_label0),
        .alloc          (alloc && !beam),
        .merge          (merge && !beam),
        .merge_loser    (prev_above),
        .merge_survivor (first_label),
        .update         (update && !beam),
        .update_label   (update_label),
        .update_new     (update_new),
        .update_merge   (update_merge),
        .update_height  (update_height),
        .update_count   (update_count),
        .close_step     (close_step && !beam),
        .close_label    (close_label),
        .entry_live     (entry_live0),
        .entry_extended (entry_extended0),
        .entry_merged   (entry_merged0),
        .entry_retired  (entry_retired0),
        .entry_survivor (entry_survivor0),
        .entry_low      (entry_low0),
        .entry_high     (entry_high0),
        .entry_span     (entry_span0),
        .entry_count    (entry_count0)
    );

    pcd_component_table #(
        .DEPTH (COMPONENT_DEPTH)
    ) u_components1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .lookup_label   (raw_label),
        .lookup_result  (lookup_result1),
        .free_valid     (free_valid1),
        .free_label     (free_label1),
        .alloc          (alloc && beam),
        .merge          (merge && beam),
        .merge_loser    (prev_above),
        .merge_survivor (first_label),
        .update         (update && beam),
        .update_label   (update_label),
        .update_new     (update_new),
        .update_merge   (update_merge),
        .update_height  (update_height),
        .update_count   (update_count),
        .close_step     (close_step && beam),
        .close_label    (close_label),
        .entry_live     (entry_live1),
        .entry_extended (entry_extended1),
        .entry_merged   (entry_merged1),
        .entry_retired  (entry_retired1),
        .entry_survivor (entry_survivor1),
        .entry_low      (entry_low1),
        .entry_high     (entry_high1),
        .entry_span     (entry_span1),
        .entry_count    (entry_count1)
    );

    assign entry_live     = beam ? entry_live1 : entry_live0;
    assign entry_extended = beam ? entry_extended1 : entry_extended0;
    assign entry_merged   = beam ? entry_merged1 : entry_merged0;
    assign entry_retired  = beam ? entry_retired1 : entry_retired0;
    assign entry_survivor = beam ? entry_survivor1 : entry_survivor0;
    assign entry_low      = beam ? entry_low1 : entry_low0;
    assign entry_high     = beam ? entry_high1 : entry_high0;
    assign entry_span     = beam ? entry_span1 : entry_span0;
    assign entry_count    = beam ? entry_count1 : entry_count0;

    // closure
    assign fifo_free    = beam ? fifo_free1 : fifo_free0;
    assign push_pending = push0 || push1;

    // fifo_free does not yet count the record presented this cycle
    assign room = fifo_free > {4'd0, push_pending};

    always_comb begin
        emit         = 1'b0;
        emit_data    = '0;
        entry_done   = 1'b0;
        summary_next = 1'b0;
        finish       = 1'b0;
        case (close_state)
            CLOSE_VISIT: begin
                if (entry_merged) begin
                    emit       = 1'b1;
                    emit_data  = {2'd3, 1'b0, close_label, entry_survivor, 17'd0};
                    entry_done = room;
                end else if (entry_live && !entry_extended) begin
                    emit         = 1'b1;
                    emit_data    = {2'd1, close_label, entry_low, entry_high, 6'd0};
                    summary_next = room;
                end else begin
                    entry_done = 1'b1;
                end
            end
            CLOSE_SUMMARY: begin
                emit       = 1'b1;
                emit_data  = {2'd2, entry_span, entry_count};
                entry_done = room;
            end
            CLOSE_END: begin
                emit      = 1'b1;
                emit_data = {2'd3, 1'b1, tag, signal_bins, 3'd0, column_overflow};
                finish    = room;
            end
            default: begin
            end
        endcase
    end

    assign close_step = entry_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_state <= CLOSE_IDLE;
            close_label <= 6'd1;
        end else begin
            case (close_state)
                CLOSE_IDLE: begin
                    close_label <= 6'd1;
                    if (gr_bins_end) begin
                        close_state <= CLOSE_VISIT;
                    end
                end
                CLOSE_VISIT: begin
                    if (summary_next) begin
                        close_state <= CLOSE_SUMMARY;
                    end
                end
                default: begin
                end
            endcase

            if (entry_done) begin
                close_label <= close_label + 6'd1;
                close_state <= (close_label == 6'(COMPONENT_DEPTH)) ? CLOSE_END : CLOSE_VISIT;
            end

            if (finish) begin
                close_state <= CLOSE_IDLE;
            end
        end
    end

    // records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push0           <= 1'b0;
            push1           <= 1'b0;
            push_data       <= '0;
            gr_bin_retire   <= 1'b0;
            gr_closure_done <= 1'b0;
        end else begin
            push0           <= !beam && (signal || (emit && room));
            push1           <= beam && (signal || (emit && room));
            gr_bin_retire   <= gr_bin_valid;
            gr_closure_done <= finish;
            if (signal) begin
                push_data <= {2'd0, bin_label, gr_bin_height, gr_bin_density};
            end else if (emit && room) begin
                push_data <= emit_data;
            end
        end
    end

    assign push0_data = push_data;
    assign push1_data = push_data;

    // checks
    assert property (@(posedge clk) disable iff (!rst_n) !push0 || fifo_free0 != 5'd0)
        else $error("record pushed to a full stream 0");

    assert property (@(posedge clk) disable iff (!rst_n) !push1 || fifo_free1 != 5'd0)
        else $error("record pushed to a full stream 1");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(gr_issue && label_wr_en && gr_issue_addr == label_wr_addr))
        else $error("label plane read and written at %0d", gr_issue_addr);

    assert property (@(posedge clk) disable iff (!rst_n)
        !gr_bin_valid || (close_state == CLOSE_IDLE
            && prev_count >= ((gr_bin_height == 9'd511) ? 3'd2 : 3'd3)))
        else $error("bin %0d decided without its previous labels", gr_bin_height);

    assert property (@(posedge clk) disable iff (!rst_n)
        !arrival || (!gr_start && prev_tail < 3'(LOOKAHEAD)))
        else $error("look-ahead queue over %0d labels", LOOKAHEAD);

    assert property (@(posedge clk) disable iff (!rst_n) !(alloc && update_new))
        else $error("allocations in consecutive cycles at bin %0d", gr_bin_height);

    assert property (@(posedge clk) disable iff (!rst_n)
        !(gr_bins_end || gr_start) || (close_state == CLOSE_IDLE && !gr_bin_valid))
        else $error("sweep boundary during closure or with a bin");

    assert property (@(posedge clk) disable iff (!rst_n) !merge || gr_bin_valid)
        else $error("merge without a bin");

endmodule
