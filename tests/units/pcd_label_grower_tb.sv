`timescale 1ns/1ps
module pcd_label_grower_tb;
    parameter int COMPONENT_DEPTH = 48;

    localparam int FREE    = 0;
    localparam int LIVE    = 1;
    localparam int MERGED  = 2;
    localparam int RETIRED = 3;

    localparam int COUNT_LIMIT = 1048575;
    localparam int SPAN_LIMIT  = 1023;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear_done;
    logic        gr_start = 1'b0;
    logic        gr_beam = 1'b0;
    logic [14:0] gr_tag = '0;
    logic        gr_issue = 1'b0;
    logic [8:0]  gr_issue_addr;
    logic        gr_bin_valid = 1'b0;
    logic [8:0]  gr_bin_height;
    logic [14:0] gr_bin_density;
    logic [7:0]  gr_bin_count;
    logic        gr_bin_signal;
    logic        gr_bins_end = 1'b0;
    logic        gr_closure_done;
    logic        gr_bin_retire;
    logic        push0;
    logic        push1;
    logic [31:0] push0_data;
    logic [31:0] push1_data;
    logic [4:0]  fifo_free0 = 5'd16;
    logic [4:0]  fifo_free1 = 5'd16;
    logic [15:0] overflow_count0;
    logic [15:0] overflow_count1;

    always #6.1 clk = ~clk;

    pcd_label_grower #(
        .COMPONENT_DEPTH (COMPONENT_DEPTH)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .clear_done      (clear_done),
        .gr_start        (gr_start),
        .gr_beam         (gr_beam),
        .gr_tag          (gr_tag),
        .gr_issue        (gr_issue),
        .gr_issue_next   (1'b1),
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
        .overflow_count0 (overflow_count0),
        .overflow_count1 (overflow_count1)
    );

    int errors = 0;

    function automatic void fail(string message);
        $error("%s", message);
        errors++;
    endfunction

    // reference model
    int          model_state    [2][48];
    int          model_alias    [2][48];
    int          model_low      [2][48];
    int          model_high     [2][48];
    int          model_span     [2][48];
    int          model_count    [2][48];
    bit          model_extended [2][48];
    bit          model_new      [2][48];
    int          model_plane    [2][512];
    int          model_overflow [2];
    int          model_merges;
    logic [31:0] expected [2][$];

    bit          bin_signal  [512];
    int          bin_count   [512];
    int          bin_density [512];

    int          saturated_counts = 0;
    int          saturated_merges = 0;
    int          saturated_spans = 0;
    int          aged_merges = 0;

    function automatic int resolve(int b, int label);
        int guard = 0;
        if (label == 0 || label == 63) return 0;
        while (model_state[b][label - 1] == MERGED || model_state[b][label - 1] == RETIRED) begin
            label = model_alias[b][label - 1];
            guard++;
            if (guard > 64) begin
                fail("model alias loop");
                return 0;
            end
        end
        return label;
    endfunction

    function automatic int minimum(int x, int y);
        return x < y ? x : y;
    endfunction

    function automatic int maximum(int x, int y);
        return x > y ? x : y;
    endfunction

    function automatic int add_count(int x, int y, bit through_merge);
        if (x + y > COUNT_LIMIT) begin
            if (through_merge) saturated_merges++;
            else saturated_counts++;
            return COUNT_LIMIT;
        end
        return x + y;
    endfunction

    function automatic void model_sweep(int b, int tag);
        int previous [512];
        int below;
        int signal_bins;
        bit column_overflow;
        int label;
        int first;
        int above;
        previous = model_plane[b];
        below = 0;
        signal_bins = 0;
        column_overflow = 0;
        model_merges = 0;

        // bins
        for (int h = 0; h < 512; h++) begin
            if (!bin_signal[h]) begin
                model_plane[b][h] = 0;
                below = 0;
                continue;
            end
            signal_bins++;
            first = resolve(b, below);
            if (first == 0 && h > 0) first = resolve(b, previous[h - 1]);
            if (first == 0) first = resolve(b, previous[h]);
            above = (h < 511) ? resolve(b, previous[h + 1]) : 0;
            if (first != 0 && above != 0 && first != above) begin
                model_merges++;
                model_state[b][above - 1] = MERGED;
                model_alias[b][above - 1] = first;
                model_low[b][first - 1]   = minimum(model_low[b][first - 1], model_low[b][above - 1]);
                model_high[b][first - 1]  = maximum(model_high[b][first - 1], model_high[b][above - 1]);
                model_count[b][first - 1] = add_count(model_count[b][first - 1], model_count[b][above - 1], 1);
                model_span[b][first - 1]  = maximum(model_span[b][first - 1], model_span[b][above - 1]);
                if (model_new[b][first - 1] && !model_new[b][above - 1]) aged_merges++;
                model_new[b][first - 1]   = model_new[b][first - 1] && model_new[b][above - 1];
                label = first;
            end else if (first != 0) begin
                label = first;
            end else if (above != 0) begin
                label = above;
            end else begin
                label = 63;
                for (int i = 0; i < COMPONENT_DEPTH; i++) begin
                    if (model_state[b][i] == FREE) begin
                        label = i + 1;
                        model_state[b][i] = LIVE;
                        model_low[b][i] = h;
                        model_high[b][i] = h;
                        model_count[b][i] = 0;
                        model_span[b][i] = 1;
                        model_extended[b][i] = 0;
                        model_new[b][i] = 1;
                        break;
                    end
                end
                if (label == 63) begin
                    model_overflow[b] = minimum(model_overflow[b] + 1, 65535);
                    column_overflow = 1;
                end
            end
            if (label != 63) begin
                model_low[b][label - 1]      = minimum(model_low[b][label - 1], h);
                model_high[b][label - 1]     = maximum(model_high[b][label - 1], h);
                model_count[b][label - 1]    = add_count(model_count[b][label - 1], bin_count[h], 0);
                model_extended[b][label - 1] = 1;
            end
            expected[b].push_back({2'd0, 6'(label), 9'(h), 15'(bin_density[h])});
            model_plane[b][h] = label;
            below = (label == 63) ? 0 : label;
        end

        // closure
        for (int i = 0; i < COMPONENT_DEPTH; i++) begin
            case (model_state[b][i])
                MERGED: begin
                    expected[b].push_back({2'd3, 1'b0, 6'(i + 1), 6'(resolve(b, i + 1)), 17'd0});
                    model_state[b][i] = RETIRED;
                end
                RETIRED: begin
                    model_state[b][i] = FREE;
                end
                LIVE: begin
                    if (!model_extended[b][i]) begin
                        expected[b].push_back({2'd1, 6'(i + 1), 9'(model_low[b][i]), 9'(model_high[b][i]), 6'd0});
                        expected[b].push_back({2'd2, 10'(model_span[b][i]), 20'(model_count[b][i])});
                        model_state[b][i] = FREE;
                    end else begin
                        if (!model_new[b][i]) begin
                            if (model_span[b][i] == SPAN_LIMIT) saturated_spans++;
                            model_span[b][i] = minimum(model_span[b][i] + 1, SPAN_LIMIT);
                        end
                        model_extended[b][i] = 0;
                    end
                end
                default: begin
                end
            endcase
        end
        expected[b].push_back({2'd3, 1'b1, 15'(tag), 10'(signal_bins), 3'd0, column_overflow});
        for (int i = 0; i < COMPONENT_DEPTH; i++) model_new[b][i] = 0;
    endfunction

    // output streams, 16-record buffers drained at random
    int records_checked = 0;
    int buffer_size [2];
    int ready_percent [2];
    bit hold [2];
    int merge_records [2];

    function automatic void check_record(int b, logic [31:0] data);
        logic [31:0] want;
        if (expected[b].size() == 0) begin
            fail($sformatf("beam %0d: unexpected record %h", b, data));
            return;
        end
        want = expected[b].pop_front();
        records_checked++;
        if (data !== want) fail($sformatf("beam %0d: record %h, expected %h", b, data, want));
        if (data[31:29] == 3'b110) merge_records[b]++;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            for (int b = 0; b < 2; b++) begin
                bit push;
                bit pop;
                logic [31:0] data;
                push = (b == 0) ? push0 : push1;
                data = (b == 0) ? push0_data : push1_data;
                pop = buffer_size[b] > 0 && !hold[b] && ($urandom_range(99) < ready_percent[b]);
                if (push) begin
                    if (buffer_size[b] >= 16) fail($sformatf("beam %0d: push into a full buffer", b));
                    check_record(b, data);
                end
                buffer_size[b] = buffer_size[b] + int'(push) - int'(pop);
            end
            fifo_free0 <= 5'(16 - buffer_size[0]);
            fifo_free1 <= 5'(16 - buffer_size[1]);
        end
    end

    // coverage of the grower's hazards
    logic [2*COMPONENT_DEPTH-1:0] redirect_vector;
    logic [2*COMPONENT_DEPTH-1:0] retired_vector;

    for (genvar i = 0; i < COMPONENT_DEPTH; i++) begin : g_coverage
        assign redirect_vector[i] = dut.u_components0.g_entry[i].redirected;
        assign redirect_vector[COMPONENT_DEPTH + i] = dut.u_components1.g_entry[i].redirected;
        assign retired_vector[i] = dut.u_components0.g_entry[i].retired_q;
        assign retired_vector[COMPONENT_DEPTH + i] = dut.u_components1.g_entry[i].retired_q;
    end

    int merges = 0;
    int redirects = 0;
    int retired_redirects = 0;
    int arrival_merges = 0;
    int closure_waits = 0;
    int credit_stalls = 0;
    int overflow_bins = 0;
    int queue_peak = 0;
    int full_arrivals = 0;
    int full_merges = 0;
    int close_allocations = 0;
    bit [1:0] alloc_history = 2'b00;

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.alloc && alloc_history[1]) close_allocations++;
            alloc_history = {alloc_history[0], dut.alloc};
            if (dut.merge) merges++;
            if (int'(dut.prev_count) > queue_peak) queue_peak = int'(dut.prev_count);
            if (dut.arrival && dut.prev_tail == 3'd6) full_arrivals++;
            if (dut.merge && dut.prev_count == 3'd7 && dut.prev_label[6] == dut.prev_above) full_merges++;
            if (dut.merge && dut.arrival && dut.resolved_label == dut.prev_above) arrival_merges++;
            if (dut.emit && !dut.room) closure_waits++;
            if (dut.overflow) overflow_bins++;
            redirects += $countones(redirect_vector);
            retired_redirects += $countones(redirect_vector & retired_vector);
        end
    end

    // sweep engine stand-in
    int     in_flight = 0;
    longint cycle = 0;
    longint issue_cycle [512];
    int     retire_bin = 0;
    int     max_latency = 0;
    bit     measure_latency = 0;
    int     sweeps = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        in_flight <= in_flight + int'(gr_issue) - int'(gr_bin_retire);
        if (gr_start) begin
            retire_bin <= 0;
        end else if (gr_bin_retire) begin
            if (measure_latency && cycle - issue_cycle[retire_bin] > max_latency) begin
                max_latency <= int'(cycle - issue_cycle[retire_bin]);
            end
            retire_bin <= retire_bin + 1;
        end
    end

    task automatic idle_inputs();
        gr_issue = 1'b0;
        gr_issue_addr = 'x;
        gr_bin_valid = 1'b0;
        gr_bin_height = 'x;
        gr_bin_density = 'x;
        gr_bin_count = 'x;
        gr_bin_signal = 1'bx;
    endtask

    // bins are issued against the stream's credit and delivered delay cycles
    // after the third following issue, as the sweep's density window does,
    // where the sweep's own delay of 5 is the longest and fills the look-ahead queue
    task automatic run_sweep(input int b, input int tag, input int delay, input int stall_percent);
        int k;
        int sent;
        int due_bin [$];
        longint due_cycle [$];
        int timeout;
        logic [4:0] free;

        model_sweep(b, tag);
        merge_records[b] = 0;

        @(negedge clk);
        gr_start = 1'b1;
        gr_beam = b[0];
        gr_tag = 15'(tag);
        @(negedge clk);
        gr_start = 1'b0;

        k = 0;
        sent = 0;
        while (sent < 512) begin
            idle_inputs();
            free = b ? fifo_free1 : fifo_free0;
            if (k < 512 && in_flight >= int'(free)) credit_stalls++;
            if (k < 515 && $urandom_range(99) >= stall_percent && (k >= 512 || in_flight < int'(free))) begin
                if (k < 512) begin
                    gr_issue = 1'b1;
                    gr_issue_addr = 9'(k);
                    issue_cycle[k] = cycle;
                end
                if (k >= 3) begin
                    due_bin.push_back(k - 3);
                    due_cycle.push_back(cycle + delay);
                end
                k++;
            end
            if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
                int h;
                h = due_bin.pop_front();
                void'(due_cycle.pop_front());
                gr_bin_valid = 1'b1;
                gr_bin_height = 9'(h);
                gr_bin_density = 15'(bin_density[h]);
                gr_bin_count = 8'(bin_count[h]);
                gr_bin_signal = bin_signal[h];
                sent++;
            end
            @(negedge clk);
        end

        idle_inputs();
        gr_bins_end = 1'b1;
        @(negedge clk);
        gr_bins_end = 1'b0;
        timeout = 0;
        while (!gr_closure_done) begin
            @(negedge clk);
            timeout++;
            if (timeout > 100000) begin
                fail("closure never finished");
                $finish;
            end
        end
        repeat ($urandom_range(2)) @(negedge clk);
        sweeps++;
    endtask

    task automatic drain();
        int timeout = 0;
        repeat (2) @(negedge clk);
        while ((buffer_size[0] != 0 || buffer_size[1] != 0) && timeout < 10000) begin
            @(negedge clk);
            timeout++;
        end
        for (int b = 0; b < 2; b++) begin
            if (expected[b].size() != 0) begin
                fail($sformatf("beam %0d: %0d records missing, next %h", b, expected[b].size(), expected[b][0]));
                expected[b].delete();
            end
        end
    endtask

    // patterns
    task automatic pattern_clear();
        for (int h = 0; h < 512; h++) begin
            bin_signal[h] = 0;
            bin_count[h] = $urandom_range(255);
            bin_density[h] = $urandom_range(32767);
        end
    endtask

    task automatic pattern_run(int low, int high);
        for (int h = low; h <= high; h++) bin_signal[h] = 1;
    endtask

    task automatic pattern_full_counts();
        for (int h = 0; h < 512; h++) bin_count[h] = 255;
    endtask

    task automatic pattern_random(int density_percent);
        int h;
        pattern_clear();
        h = $urandom_range(20);
        while (h < 512) begin
            int length;
            length = 1 + $urandom_range(density_percent / 4);
            if (h + length > 512) length = 512 - h;
            pattern_run(h, h + length - 1);
            h = h + length + 1 + $urandom_range(100 - density_percent) / 4;
        end
    endtask

    task automatic check_overflow_counters();
        if (overflow_count0 !== 16'(model_overflow[0]) || overflow_count1 !== 16'(model_overflow[1])) begin
            fail($sformatf("overflow counters %0d %0d, expected %0d %0d", overflow_count0, overflow_count1,
                model_overflow[0], model_overflow[1]));
        end
    endtask

    initial begin
        for (int b = 0; b < 2; b++) begin
            for (int i = 0; i < 48; i++) begin
                model_state[b][i] = FREE;
                model_extended[b][i] = 0;
                model_new[b][i] = 0;
            end
            for (int h = 0; h < 512; h++) model_plane[b][h] = 0;
            model_overflow[b] = 0;
            buffer_size[b] = 0;
            ready_percent[b] = 100;
            hold[b] = 0;
        end
        idle_inputs();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!clear_done) @(negedge clk);
        repeat (3) @(negedge clk);

        // record latency with continuous issue
        measure_latency = 1;
        pattern_clear();
        pattern_run(40, 80);
        run_sweep(0, 100, 5, 0);
        measure_latency = 0;
        drain();
        if (max_latency > 12) fail($sformatf("record latency %0d cycles", max_latency));
        pattern_clear();
        run_sweep(0, 101, 4, 0);
        drain();

        // five components merge into two, one merge record
        pattern_clear();
        pattern_run(10, 12);
        pattern_run(96, 101);
        pattern_run(200, 202);
        pattern_run(300, 302);
        run_sweep(0, 1, 3, 0);
        pattern_clear();
        pattern_run(10, 12);
        pattern_run(96, 101);
        pattern_run(103, 106);
        pattern_run(200, 202);
        pattern_run(300, 302);
        run_sweep(0, 2, 3, 0);
        if (model_plane[0][96] != 2 || model_plane[0][103] != 5) begin
            fail($sformatf("merge case set-up: labels %0d and %0d", model_plane[0][96], model_plane[0][103]));
        end
        pattern_clear();
        pattern_run(96, 106);
        run_sweep(0, 3, 1, 0);
        drain();
        if (merge_records[0] != 1 || model_merges != 1) begin
            fail($sformatf("merge case: %0d merge records, model %0d", merge_records[0], model_merges));
        end
        pattern_clear();
        run_sweep(0, 4, 2, 0);
        drain();

        // new component absorbing an older one
        pattern_clear();
        pattern_run(100, 102);
        run_sweep(1, 5, 2, 0);
        pattern_clear();
        pattern_run(95, 101);
        run_sweep(1, 6, 2, 0);
        if (model_span[1][model_plane[1][95] - 1] != 2) begin
            fail($sformatf("aging case: model span %0d", model_span[1][model_plane[1][95] - 1]));
        end
        pattern_clear();
        run_sweep(1, 7, 2, 0);
        drain();

        // alias chain across sweeps on beam 1, interleaved with beam 0
        pattern_clear();
        pattern_run(10, 30);
        run_sweep(1, 10, 2, 0);
        pattern_random(50);
        run_sweep(0, 11, 2, 10);
        pattern_clear();
        pattern_run(10, 12);
        pattern_run(28, 30);
        run_sweep(1, 12, 2, 0);
        pattern_clear();
        pattern_run(10, 12);
        pattern_run(18, 20);
        pattern_run(28, 30);
        run_sweep(1, 13, 2, 0);
        pattern_clear();
        pattern_run(5, 7);
        pattern_run(10, 12);
        pattern_run(18, 30);
        run_sweep(1, 14, 2, 0);
        pattern_random(40);
        run_sweep(0, 15, 5, 20);
        pattern_clear();
        pattern_run(5, 12);
        pattern_run(18, 30);
        run_sweep(1, 16, 2, 0);
        pattern_clear();
        pattern_run(5, 30);
        run_sweep(1, 17, 2, 0);
        pattern_clear();
        run_sweep(1, 18, 2, 0);
        drain();

        // table exhaustion and overflow neighbours
        pattern_clear();
        for (int h = 0; h < 512; h += 4) pattern_run(h, h);
        run_sweep(0, 20, 3, 0);
        pattern_clear();
        for (int h = 1; h < 512; h += 4) pattern_run(h, h + 2);
        run_sweep(0, 21, 3, 0);
        pattern_clear();
        for (int h = 0; h < 512; h += 8) pattern_run(h, h + 1);
        run_sweep(0, 22, 3, 5);
        pattern_clear();
        for (int h = 2; h < 512; h += 3) pattern_run(h, h);
        run_sweep(0, 23, 3, 0);
        pattern_clear();
        run_sweep(0, 24, 3, 0);
        pattern_clear();
        for (int h = 0; h < 512; h += 2) pattern_run(h, h);
        run_sweep(0, 19, 5, 0);
        pattern_clear();
        run_sweep(0, 24, 5, 0);
        drain();
        check_overflow_counters();

        // photon count saturation on one component
        for (int s = 0; s < 9; s++) begin
            pattern_clear();
            pattern_run(0, 511);
            pattern_full_counts();
            run_sweep(0, 25 + s, 2, 0);
        end
        pattern_clear();
        run_sweep(0, 34, 2, 0);
        drain();

        // photon count saturation where a merge adds two unsaturated counts
        for (int s = 0; s < 9; s++) begin
            pattern_clear();
            pattern_run(0, 253);
            pattern_run(256, 511);
            pattern_full_counts();
            run_sweep(1, 30 + s, 2, 0);
        end
        pattern_clear();
        pattern_run(0, 511);
        pattern_full_counts();
        run_sweep(1, 39, 2, 0);
        pattern_clear();
        run_sweep(1, 40, 2, 0);
        drain();

        // random patterns with backpressure on both beams
        for (int s = 0; s < 60; s++) begin
            int b;
            b = $urandom_range(1);
            ready_percent[0] = (s % 4 == 0) ? 100 : 10 + $urandom_range(90);
            ready_percent[1] = (s % 4 == 1) ? 100 : 10 + $urandom_range(90);
            hold[0] = (s % 7 == 3);
            hold[1] = (s % 7 == 5);
            fork
                begin
                    repeat (200 + $urandom_range(600)) @(negedge clk);
                    hold[0] = 0;
                    hold[1] = 0;
                end
            join_none
            pattern_random(20 + $urandom_range(75));
            run_sweep(b, 1000 + s, (s % 2 == 0) ? 5 : 1 + $urandom_range(4), (s % 3 == 0) ? 0 : $urandom_range(40));
        end
        ready_percent[0] = 100;
        ready_percent[1] = 100;
        hold[0] = 0;
        hold[1] = 0;
        drain();
        check_overflow_counters();

        // column span saturation on a long-lived component
        for (int s = 0; s < SPAN_LIMIT + 8; s++) begin
            pattern_clear();
            pattern_run(200, 201);
            run_sweep(0, s, 1, 0);
            drain();
        end
        pattern_clear();
        run_sweep(0, 7, 1, 0);
        drain();

        $display("depth %0d: %0d sweeps, %0d records, %0d merges, %0d redirects (%0d retired), %0d merges on arrival, %0d closure waits, %0d credit stalls, %0d overflow bins, latency %0d",
            COMPONENT_DEPTH, sweeps, records_checked, merges, redirects, retired_redirects, arrival_merges,
            closure_waits, credit_stalls, overflow_bins, max_latency);
        $display("depth %0d: %0d count saturations, %0d through a merge, %0d span saturations, %0d new components aged by a merge",
            COMPONENT_DEPTH, saturated_counts, saturated_merges, saturated_spans, aged_merges);
        $display("depth %0d: look-ahead peak %0d, %0d arrivals into the last slot, %0d merges renaming it, %0d allocations two cycles apart",
            COMPONENT_DEPTH, queue_peak, full_arrivals, full_merges, close_allocations);
        if (merges == 0 || redirects == 0 || retired_redirects == 0 || arrival_merges == 0 || closure_waits == 0
            || credit_stalls == 0 || overflow_bins == 0 || saturated_counts == 0 || saturated_merges == 0
            || saturated_spans == 0 || aged_merges == 0 || queue_peak != 7 || full_arrivals == 0
            || full_merges == 0 || close_allocations == 0) begin
            fail("coverage incomplete");
        end
        if (errors == 0) begin
            $display("pcd_label_grower_tb: PASS");
        end else begin
            $display("pcd_label_grower_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100ms;
        fail("timeout");
        $display("pcd_label_grower_tb: FAIL, timeout");
        $finish;
    end

endmodule
