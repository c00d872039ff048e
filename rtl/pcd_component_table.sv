module pcd_component_table #(
    parameter int DEPTH = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [5:0]  lookup_label,
    output logic [5:0]  lookup_result,
    output logic        free_valid,
    output logic [5:0]  free_label,

    input  logic        alloc,
    input  logic        merge,
    input  logic [5:0]  merge_loser,
    input  logic [5:0]  merge_survivor,

    input  logic        update,
    input  logic [5:0]  update_label,
    input  logic        update_new,
    input  logic        update_merge,
    input  logic [8:0]  update_height,
    input  logic [7:0]  update_count,

    input  logic        close_step,
    input  logic [5:0]  close_label,
    output logic        entry_live,
    output logic        entry_extended,
    output logic        entry_merged,
    output logic        entry_retired,
    output logic [5:0]  entry_survivor,
    output logic [8:0]  entry_low,
    output logic [8:0]  entry_high,
    output logic [9:0]  entry_span,
    output logic [19:0] entry_count
);

    logic [DEPTH-1:0] live;
    logic [DEPTH-1:0] extended;
    logic [DEPTH-1:0] merged;
    logic [DEPTH-1:0] retired;
    logic [DEPTH-1:0] created;
    logic [5:0]       survivor [DEPTH];
    logic [8:0]       low      [DEPTH];
    logic [8:0]       high     [DEPTH];
    logic [9:0]       span     [DEPTH];
    logic [19:0]      count    [DEPTH];

    logic [DEPTH-1:0] select_hit;
    logic [DEPTH-1:0] loser_hit;
    logic [DEPTH-1:0] first_onehot;
    logic [DEPTH-1:0] free_entries;
    logic [DEPTH-1:0] lowest_free;

    logic [5:0]       select_label;
    logic             entry_created;
    logic [8:0]       loser_low;
    logic [8:0]       loser_high;
    logic [9:0]       loser_span;
    logic [19:0]      loser_count;
    logic             loser_created;

    logic             loser_created_q;
    logic [8:0]       loser_low_q;
    logic [8:0]       loser_high_q;
    logic [9:0]       loser_span_q;
    logic [19:0]      loser_count_q;

    logic [5:0]       survivor_bus;
    logic [8:0]       low_bus;
    logic [8:0]       high_bus;
    logic [9:0]       span_bus;
    logic [19:0]      count_bus;

    logic [8:0]       base_low;
    logic [8:0]       base_high;
    logic [9:0]       base_span;
    logic [19:0]      base_count;
    logic [8:0]       absorbed_low;
    logic [8:0]       absorbed_high;
    logic [9:0]       absorbed_span;
    logic [19:0]      absorbed_count;
    logic [21:0]      count_sum;
    logic [8:0]       next_low;
    logic [8:0]       next_high;
    logic [9:0]       next_span;
    logic [19:0]      next_count;
    logic [9:0]       closed_span;

    // entry selection
    assign select_label = update ? update_label : close_label;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            select_hit[i] = (select_label == 6'(i + 1));
            loser_hit[i]  = (merge_loser == 6'(i + 1));
        end
    end

    // read ports
    always_comb begin
        entry_live     = 1'b0;
        entry_extended = 1'b0;
        entry_merged   = 1'b0;
        entry_retired  = 1'b0;
        entry_created  = 1'b0;
        entry_survivor = '0;
        entry_low      = '0;
        entry_high     = '0;
        entry_span     = '0;
        entry_count    = '0;
        loser_low      = '0;
        loser_high     = '0;
        loser_span     = '0;
        loser_count    = '0;
        loser_created  = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (select_hit[i]) begin
                entry_live     = entry_live | live[i];
                entry_extended = entry_extended | extended[i];
                entry_merged   = entry_merged | merged[i];
                entry_retired  = entry_retired | retired[i];
                entry_created  = entry_created | created[i];
                entry_survivor = entry_survivor | survivor[i];
                entry_low      = entry_low | low[i];
                entry_high     = entry_high | high[i];
                entry_span     = entry_span | span[i];
                entry_count    = entry_count | count[i];
            end
            if (loser_hit[i]) begin
                loser_low   = loser_low | low[i];
                loser_high  = loser_high | high[i];
                loser_span  = loser_span | span[i];
                loser_count = loser_count | count[i];
                loser_created = loser_created | created[i];
            end
        end
    end

    // alias lookup
    always_comb begin
        lookup_result = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (lookup_label == 6'(i + 1)) begin
                lookup_result = (merged[i] || retired[i]) ? survivor[i] : lookup_label;
            end
        end
    end

    // the loser's own registers are overwritten by the merge, so its
    // extent and count are taken here for the next cycle's absorption
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loser_created_q <= 1'b0;
            loser_low_q   <= '0;
            loser_high_q  <= '0;
            loser_span_q  <= '0;
            loser_count_q <= '0;
        end else begin
            loser_created_q <= loser_created;
            loser_low_q   <= loser_low;
            loser_high_q  <= loser_high;
            loser_span_q  <= loser_span;
            loser_count_q <= loser_count;
        end
    end

    // entry update
    assign base_low       = update_new ? 9'h1ff : entry_low;
    assign base_high      = update_new ? 9'h000 : entry_high;
    assign base_span      = update_new ? 10'd1 : entry_span;
    assign base_count     = update_new ? 20'd0 : entry_count;
    assign absorbed_low   = update_merge ? loser_low_q : 9'h1ff;
    assign absorbed_high  = update_merge ? loser_high_q : 9'h000;
    assign absorbed_span  = update_merge ? loser_span_q : 10'd0;
    assign absorbed_count = update_merge ? loser_count_q : 20'd0;

    always_comb begin
        next_low = update_height;
        if (base_low < next_low) begin
            next_low = base_low;
        end
        if (absorbed_low < next_low) begin
            next_low = absorbed_low;
        end
        next_high = update_height;
        if (base_high > next_high) begin
            next_high = base_high;
        end
        if (absorbed_high > next_high) begin
            next_high = absorbed_high;
        end
    end

    assign next_span  = (absorbed_span > base_span) ? absorbed_span : base_span;
    assign count_sum  = 22'(base_count) + 22'(absorbed_count) + 22'(update_count);
    assign next_count = (count_sum[21:20] != 2'b00) ? 20'hfffff : count_sum[19:0];

    // span at closure, where a new entry's first column is already counted
    assign closed_span = (entry_span == 10'h3ff) ? entry_span : entry_span + 10'd1;

    // every enabled entry loads the whole bus, because outside an update or
    // a closure step the entry's data is never read again
    assign survivor_bus = merge ? merge_survivor : entry_survivor;
    assign low_bus      = update ? next_low : entry_low;
    assign high_bus     = update ? next_high : entry_high;
    assign count_bus    = update ? next_count : entry_count;

    always_comb begin
        if (update) begin
            span_bus = next_span;
        end else if (entry_live && entry_extended && !entry_created) begin
            span_bus = closed_span;
        end else begin
            span_bus = entry_span;
        end
    end

    // lowest free entry
    function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] candidates);
        logic seen;
        lowest = '0;
        seen   = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            lowest[i] = candidates[i] & !seen;
            seen      = seen | candidates[i];
        end
    endfunction

    function automatic logic [5:0] encode(input logic [DEPTH-1:0] onehot);
        encode = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (onehot[i]) begin
                encode = encode | 6'(i + 1);
            end
        end
    endfunction

    assign free_entries = ~(live | merged | retired);
    assign lowest_free  = lowest(free_entries);

    // an entry taken in this cycle still reads as free and is offered again
    // in the next cycle, which is safe because allocations are never one
    // cycle apart (the grower's next bin inherits the new label)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_onehot <= DEPTH'(1);
            free_label   <= 6'd1;
            free_valid   <= 1'b1;
        end else begin
            first_onehot <= lowest_free;
            free_label   <= encode(lowest_free);
            free_valid   <= |lowest_free;
        end
    end

    function automatic logic label_flag(input logic [DEPTH-1:0] flags, input logic [5:0] label);
        label_flag = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (label == 6'(i + 1)) begin
                label_flag = flags[i];
            end
        end
    endfunction

    // entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        gated_clk;
        logic        enable;
        logic        taken;
        logic        lost;
        logic        redirected;
        logic        written;
        logic        closed;
        logic        aged;
        logic        live_q;
        logic        extended_q;
        logic        merged_q;
        logic        retired_q;
        logic        created_q;
        logic [5:0]  survivor_q;
        logic [8:0]  low_q;
        logic [8:0]  high_q;
        logic [9:0]  span_q;
        logic [19:0] count_q;

        assign taken      = alloc & first_onehot[i];
        assign lost       = merge & loser_hit[i];
        assign redirected = merge & (merged_q | retired_q) & (survivor_q == merge_loser);
        assign written    = update & select_hit[i];
        assign closed     = close_step & select_hit[i];
        assign aged       = written & update_merge & !loser_created_q;
        assign enable     = taken | lost | redirected | written | closed;

        pcd_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                live_q     <= 1'b0;
                extended_q <= 1'b0;
                merged_q   <= 1'b0;
                retired_q  <= 1'b0;
                created_q  <= 1'b0;
                survivor_q <= '0;
                low_q      <= '0;
                high_q     <= '0;
                span_q     <= '0;
                count_q    <= '0;
            end else begin
                live_q     <= taken || (live_q && !lost && !(closed && !extended_q));
                extended_q <= written || (extended_q && !closed);
                merged_q   <= lost || (merged_q && !closed);
                retired_q  <= closed ? merged_q : retired_q;
                created_q  <= taken || (created_q && !closed && !aged);
                survivor_q <= survivor_bus;
                low_q      <= low_bus;
                high_q     <= high_bus;
                span_q     <= span_bus;
                count_q    <= count_bus;
            end
        end

        assign live[i]     = live_q;
        assign extended[i] = extended_q;
        assign merged[i]   = merged_q;
        assign retired[i]  = retired_q;
        assign created[i]  = created_q;
        assign survivor[i] = survivor_q;
        assign low[i]      = low_q;
        assign high[i]     = high_q;
        assign span[i]     = span_q;
        assign count[i]    = count_q;

        // an alias never names another alias
        assert property (@(posedge clk) disable iff (!rst_n)
            !(merged_q || retired_q) || (label_flag('1, survivor_q)
                && !label_flag(merged | retired, survivor_q)))
            else $error("alias entry %0d names alias %0d", i + 1, survivor_q);
    end

    // a loser is merged once, into a live survivor
    assert property (@(posedge clk) disable iff (!rst_n)
        !merge || (merge_loser != merge_survivor && label_flag(live, merge_loser)
            && label_flag(live, merge_survivor)))
        else $error("merge of %0d into %0d with a dead entry", merge_loser, merge_survivor);

    assert property (@(posedge clk) disable iff (!rst_n) !alloc || free_valid)
        else $error("allocation with no free entry");

    assert property (@(posedge clk) disable iff (!rst_n) !alloc || (first_onehot & free_entries) != '0)
        else $error("allocation of entry %0d, which is not free", free_label);

    assert property (@(posedge clk) disable iff (!rst_n) !(alloc && update && update_new))
        else $error("allocations in consecutive cycles");

    assert property (@(posedge clk) disable iff (!rst_n) !(update && close_step))
        else $error("update during closure");

    assert property (@(posedge clk) disable iff (!rst_n)
        !update || label_flag(live, update_label))
        else $error("update of entry %0d that is not live", update_label);

endmodule
