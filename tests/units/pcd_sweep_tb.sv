`timescale 1ns/1ps
module pcd_sweep_tb;

    localparam int COLUMNS = 40;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    always #6.1 clk = ~clk;

    logic        clear_done;
    logic [1:0]  req = 2'b00;
    logic [3:0]  req_column [2] = '{4'd0, 4'd0};
    logic [14:0] req_tag [2] = '{15'd0, 15'd0};
    logic [1:0]  done;
    logic [1:0]  cp_rd_en;
    logic [8:0]  cp_rd_addr [2];
    logic [3:0]  cp_new_column [2];
    logic [3:0]  cp_ret_column [2];
    logic [1:0]  cp_clr_en;
    logic [8:0]  cp_clr_addr [2];
    logic [7:0]  cp_new_count [2];
    logic [7:0]  cp_ret_count [2];
    logic [1:0]  top_cleared;
    int          clears [2];
    logic [1:0]  bg_start;
    logic [1:0]  bg_bin_valid;
    logic [14:0] bg_density;
    logic [1:0]  bg_end;
    logic [15:0] threshold [2];
    logic [15:0] threshold_value [2] = '{16'd0, 16'd0};
    logic        gr_start;
    logic [14:0] gr_tag;
    logic        gr_beam;
    logic        gr_issue;
    logic        gr_issue_next;
    logic [1:0]  cp_rd_next;
    logic [1:0]  cp_clr_next;
    logic [3:0]  cp_new_column_next [2];
    logic [3:0]  cp_ret_column_next [2];
    logic [8:0]  gr_issue_addr;
    logic        gr_bin_valid;
    logic [8:0]  gr_bin_height;
    logic [14:0] gr_bin_density;
    logic [7:0]  gr_bin_count;
    logic        gr_bin_signal;
    logic        gr_bins_end;
    logic        gr_closure_done;
    logic        gr_bin_retire;
    logic [4:0]  fifo_free [2];
    logic [1:0]  push;
    logic [31:0] push_data [2];
    logic [1:0]  label_valid;
    logic [1:0]  label_ready = 2'b11;
    logic [31:0] label_data [2];

    pcd_sweep dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (1'b0),
        .clear_done          (clear_done),
        .req0                (req[0]),
        .req0_column         (req_column[0]),
        .req0_tag            (req_tag[0]),
        .req1                (req[1]),
        .req1_column         (req_column[1]),
        .req1_tag            (req_tag[1]),
        .done0               (done[0]),
        .done1               (done[1]),
        .cp0_rd_en           (cp_rd_en[0]),
        .cp0_rd_addr         (cp_rd_addr[0]),
        .cp0_new_column      (cp_new_column[0]),
        .cp0_ret_column      (cp_ret_column[0]),
        .cp0_clr_en          (cp_clr_en[0]),
        .cp0_clr_addr        (cp_clr_addr[0]),
        .cp0_new_count       (cp_new_count[0]),
        .cp0_ret_count       (cp_ret_count[0]),
        .cp0_rd_next         (cp_rd_next[0]),
        .cp0_clr_next        (cp_clr_next[0]),
        .cp0_new_column_next (cp_new_column_next[0]),
        .cp0_ret_column_next (cp_ret_column_next[0]),
        .cp1_rd_en           (cp_rd_en[1]),
        .cp1_rd_addr         (cp_rd_addr[1]),
        .cp1_new_column      (cp_new_column[1]),
        .cp1_ret_column      (cp_ret_column[1]),
        .cp1_clr_en          (cp_clr_en[1]),
        .cp1_clr_addr        (cp_clr_addr[1]),
        .cp1_new_count       (cp_new_count[1]),
        .cp1_ret_count       (cp_ret_count[1]),
        .cp1_rd_next         (cp_rd_next[1]),
        .cp1_clr_next        (cp_clr_next[1]),
        .cp1_new_column_next (cp_new_column_next[1]),
        .cp1_ret_column_next (cp_ret_column_next[1]),
        .bg_start            (bg_start),
        .bg_bin_valid        (bg_bin_valid),
        .bg_density          (bg_density),
        .bg_end              (bg_end),
        .threshold0          (threshold[0]),
        .threshold1          (threshold[1]),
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
        .fifo_free0          (fifo_free[0]),
        .fifo_free1          (fifo_free[1])
    );

    pcd_count_plane_stub u_plane (
        .clk         (clk),
        .rst_n       (rst_n),
        .rd_en       (cp_rd_en),
        .rd_addr     (cp_rd_addr),
        .new_column  (cp_new_column),
        .ret_column  (cp_ret_column),
        .clr_en      (cp_clr_en),
        .clr_addr    (cp_clr_addr),
        .new_count   (cp_new_count),
        .ret_count   (cp_ret_count),
        .top_cleared (top_cleared),
        .clears      (clears)
    );

    pcd_background_stub u_background (
        .clk       (clk),
        .start     (bg_start),
        .value     (threshold_value),
        .threshold (threshold)
    );

    pcd_label_grower_stub u_grower (
        .clk             (clk),
        .rst_n           (rst_n),
        .gr_start        (gr_start),
        .gr_beam         (gr_beam),
        .gr_bin_valid    (gr_bin_valid),
        .gr_bin_height   (gr_bin_height),
        .gr_bin_density  (gr_bin_density),
        .gr_bin_signal   (gr_bin_signal),
        .gr_bins_end     (gr_bins_end),
        .gr_closure_done (gr_closure_done),
        .gr_bin_retire   (gr_bin_retire),
        .fifo_free       (fifo_free),
        .push            (push),
        .push_data       (push_data)
    );

    for (genvar b = 0; b < 2; b++) begin : g_out
        pcd_label_out u_out (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (1'b0),
            .push        (push[b]),
            .push_data   (push_data[b]),
            .free        (fifo_free[b]),
            .label_valid (label_valid[b]),
            .label_ready (label_ready[b]),
            .label_data  (label_data[b])
        );
    end

    int errors = 0;
    int cycle = 0;

    always @(negedge clk) cycle++;

    function automatic void fail(string message);
        $error("cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    // The SRAM clock gates open one cycle ahead: every read and clear must
    // have been announced, and the plane's columns must be as announced.
    logic       issue_announced = 1'b0;
    logic [1:0] read_announced = 2'b00;
    logic [1:0] clear_announced = 2'b00;
    logic [3:0] new_announced [2];
    logic [3:0] ret_announced [2];
    bit         announced_valid = 0;

    always @(posedge clk) begin
        if (rst_n && announced_valid) begin
            if (gr_issue && !issue_announced) fail("label plane read without its announcement");
            for (int b = 0; b < 2; b++) begin
                if (cp_rd_en[b] && !read_announced[b]) fail($sformatf("plane %0d read without its announcement", b));
                if (cp_clr_en[b] && !clear_announced[b]) fail($sformatf("plane %0d clear without its announcement", b));
                if (cp_new_column[b] != new_announced[b]) fail($sformatf("plane %0d new column differs from its announcement", b));
                if (cp_ret_column[b] != ret_announced[b]) fail($sformatf("plane %0d retiring column differs from its announcement", b));
            end
            if (gr_issue_next != (cp_rd_next[0] || cp_rd_next[1])) fail("label plane and count plane announcements differ");

            // an announced read is issued unless the credit holds it, and an
            // announced clear is made, so no port's clock runs unused
            if (issue_announced && !gr_issue && dut.credit) fail("read announced and not issued with credit");
            for (int b = 0; b < 2; b++) begin
                if (clear_announced[b] && !cp_clr_en[b]) fail($sformatf("plane %0d clear announced and not made", b));
            end
            if (dut.u_sums.rd_clock_en != issue_announced) fail("running sum read clock differs from the announcement");
            if (dut.u_sums.wr_clock_en != dut.u_sums.wr_en) fail("running sum write clock differs from the write");
        end
        issue_announced <= gr_issue_next;
        read_announced  <= cp_rd_next;
        clear_announced <= cp_clr_next;
        new_announced   <= cp_new_column_next;
        ret_announced   <= cp_ret_column_next;
        announced_valid <= rst_n;
    end

    // reference and monitor state
    typedef struct {
        int beam;
        int column;
        int tag;
    } request_t;

    request_t    requests [$];
    bit          outstanding [2] = '{0, 0};
    bit          sweep_open = 0;
    int          sweep_beam;
    int          sweep_column;
    int          sweep_threshold;
    int          reference_density [512];
    int          reference_count [512];
    int          issue_cycle [512];
    int          next_issue;
    int          next_bin;
    int          start_cycle;
    int          last_valid_cycle;
    bit          stalled;
    logic [31:0] expected_records [2][$];
    int          ready_mode [2] = '{0, 0};
    int          ready_left [2] = '{0, 0};
    bit          draining = 0;

    int          sweeps = 0;
    int          sweeps_per_beam [2] = '{0, 0};
    int          tie_sweeps = 0;
    int          stalled_sweeps = 0;
    int          signal_bins = 0;
    int          max_density = 0;
    int          max_continuous_latency = 0;
    int          max_latency = 0;
    int          fastest_sweep = 1000000;
    int          slowest_continuous_sweep = 0;
    int          records_checked = 0;
    int          in_flight_peak = 0;
    int          clear_cycles = 0;
    int          full_cycles = 0;
    int          end_stalls = 0;

    task automatic build_reference(int beam, int column);
        int sums [512];
        for (int h = 0; h < 512; h++) begin
            sums[h] = 0;
            for (int k = 0; k < 10; k++) sums[h] += u_plane.counts[beam][(column - k + 12) % 12][h];
            reference_count[h] = u_plane.counts[beam][column][h];
        end
        for (int h = 0; h < 512; h++) begin
            reference_density[h] = 0;
            for (int j = h - 3; j <= h + 3; j++) begin
                if (j >= 0 && j < 512) reference_density[h] += sums[j];
            end
            if (reference_density[h] > max_density) max_density = reference_density[h];
        end
    endtask

    function automatic int pick_threshold();
        case ($urandom_range(5))
            0: return 0;
            1: return 65535;
            2: return $urandom_range(200);
            default: return $urandom_range(12000);
        endcase
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_cycles = 0;
        end else begin
            if (!clear_done) clear_cycles++;

            // requests in arrival order, beam 0 first on a tie
            if (req[0]) requests.push_back('{0, int'(req_column[0]), int'(req_tag[0])});
            if (req[1]) requests.push_back('{1, int'(req_column[1]), int'(req_tag[1])});
            if (req[0] && req[1]) tie_sweeps++;

            for (int b = 0; b < 2; b++) begin
                if (done[b]) begin
                    if (!outstanding[b]) fail($sformatf("done%0d without a request", b));
                    if (!top_cleared[b]) fail($sformatf("done%0d not one cycle after the clear of bin 511", b));
                    if (clears[b] != 512 * sweeps_per_beam[b]) begin
                        fail($sformatf("beam %0d cleared %0d bins in %0d sweeps", b, clears[b], sweeps_per_beam[b]));
                    end
                    outstanding[b] = 0;
                end
            end

            // sweep start
            if (gr_start) begin
                request_t entry;
                if (sweep_open) fail("sweep started before the previous closure was done");
                if (!clear_done) fail("sweep started before the running sums were cleared");
                if (requests.size() == 0) begin
                    fail("sweep without a request");
                end else begin
                    entry = requests.pop_front();
                    if (int'(gr_beam) != entry.beam || int'(gr_tag) != entry.tag) begin
                        fail($sformatf("sweep of beam %0d tag %0d, expected beam %0d tag %0d", gr_beam, gr_tag, entry.beam, entry.tag));
                    end
                    sweep_beam = entry.beam;
                    sweep_column = entry.column;
                end
                if (bg_start != (2'b01 << gr_beam)) fail("bg_start does not match gr_start");
                build_reference(sweep_beam, sweep_column);
                sweep_threshold = pick_threshold();
                threshold_value[sweep_beam] <= 16'(sweep_threshold);
                sweep_open = 1;
                next_issue = 0;
                next_bin = 0;
                start_cycle = cycle;
                stalled = 0;
                sweeps++;
                sweeps_per_beam[sweep_beam]++;
            end else if (bg_start != 2'b00) begin
                fail("bg_start without gr_start");
            end

            // reads
            if (gr_issue) begin
                if (!sweep_open || int'(gr_issue_addr) != next_issue) fail($sformatf("issue of bin %0d, expected %0d", gr_issue_addr, next_issue));
                if (cp_rd_en != (2'b01 << sweep_beam) || cp_rd_addr[sweep_beam] != gr_issue_addr) fail("count plane read does not match the issue");
                if (int'(cp_new_column[sweep_beam]) != sweep_column || int'(cp_ret_column[sweep_beam]) != (sweep_column + 2) % 12) begin
                    fail("count plane columns wrong");
                end
                if (next_issue > 0 && cycle != issue_cycle[next_issue - 1] + 1) stalled = 1;
                issue_cycle[gr_issue_addr] = cycle;
                next_issue++;
            end else if (cp_rd_en != 2'b00) begin
                fail("count plane read without an issue");
            end
            if (sweep_open && fifo_free[sweep_beam] == 5'd0) full_cycles++;
            if (dut.in_flight > in_flight_peak) in_flight_peak = dut.in_flight;

            // delivered bins
            if (gr_bin_valid) begin
                int h;
                int latency;
                bit continuous;
                h = int'(gr_bin_height);
                if (h != next_bin) fail($sformatf("bin %0d delivered, expected %0d", h, next_bin));
                if (int'(gr_bin_density) !== reference_density[h]) begin
                    fail($sformatf("beam %0d column %0d bin %0d density %0d, expected %0d", sweep_beam, sweep_column, h, gr_bin_density, reference_density[h]));
                end
                if (int'(gr_bin_count) !== reference_count[h]) fail($sformatf("bin %0d count %0d, expected %0d", h, gr_bin_count, reference_count[h]));
                if (gr_bin_signal !== (reference_density[h] > sweep_threshold)) begin
                    fail($sformatf("bin %0d signal %b, density %0d threshold %0d", h, gr_bin_signal, reference_density[h], sweep_threshold));
                end
                if (bg_bin_valid != (2'b01 << sweep_beam) || bg_density != gr_bin_density) fail("tracker bin does not match the grower bin");
                signal_bins += int'(gr_bin_signal);
                latency = cycle - issue_cycle[h];
                continuous = (h <= 508) ? (issue_cycle[h + 3] == issue_cycle[h] + 3) : (issue_cycle[511] == issue_cycle[h] + 511 - h);
                if (latency > max_latency) max_latency = latency;
                if (continuous) begin
                    if (latency > max_continuous_latency) max_continuous_latency = latency;
                    if (latency > 9) fail($sformatf("bin %0d delivered %0d cycles after its issue", h, latency));
                end
                next_bin++;
                last_valid_cycle = cycle;
            end else if (bg_bin_valid != 2'b00) begin
                fail("tracker bin without grower bin");
            end

            // end of bins
            if (gr_bins_end) begin
                if (next_bin != 512 || last_valid_cycle != cycle - 1) fail("gr_bins_end not one cycle after bin 511");
                if (bg_end != (2'b01 << sweep_beam)) fail("bg_end does not match gr_bins_end");
                if (stalled) begin
                    stalled_sweeps++;
                end else begin
                    if (cycle - start_cycle < fastest_sweep) fastest_sweep = cycle - start_cycle;
                    if (cycle - start_cycle > slowest_continuous_sweep) slowest_continuous_sweep = cycle - start_cycle;
                end
            end else if (bg_end != 2'b00) begin
                fail("bg_end without gr_bins_end");
            end

            // output streams
            if (gr_closure_done) sweep_open = 0;
            for (int b = 0; b < 2; b++) begin
                if (push[b]) begin
                    if (fifo_free[b] == 5'd0) fail($sformatf("push into full buffer %0d", b));
                    expected_records[b].push_back(push_data[b]);
                end
                if (label_valid[b] && label_ready[b]) begin
                    if (expected_records[b].size() == 0 || label_data[b] != expected_records[b][0]) begin
                        fail($sformatf("stream %0d record %h unexpected", b, label_data[b]));
                    end else begin
                        void'(expected_records[b].pop_front());
                    end
                    records_checked++;
                end
            end

            // consumer
            for (int b = 0; b < 2; b++) begin
                if (draining) begin
                    ready_mode[b] = 0;
                    ready_left[b] = 1;
                end else if (gr_issue && sweep_beam == b && gr_issue_addr == 9'd505 && $urandom_range(1) == 0) begin
                    // stall the consumer across the end of the bins
                    ready_mode[b] = 2;
                    ready_left[b] = $urandom_range(80, 20);
                    end_stalls++;
                end else if (ready_left[b] == 0) begin
                    ready_mode[b] = $urandom_range(4);
                    ready_left[b] = $urandom_range(400, 20);
                end
                ready_left[b]--;
                case (ready_mode[b])
                    0: label_ready[b] <= 1'b1;
                    1: label_ready[b] <= ($urandom_range(1) == 0);
                    2: label_ready[b] <= 1'b0;
                    3: label_ready[b] <= ($urandom_range(9) == 0);
                    default: label_ready[b] <= 1'b1;
                endcase
            end
        end
    end

    // column producers in place of the binners
    int barrier [2] = '{-1, -1};

    task automatic fill_column(int beam, int n);
        int column = n % 12;
        int pattern = $urandom_range(5);
        for (int h = 0; h < 512; h++) begin
            if (u_plane.counts[beam][column][h] != 0) begin
                fail($sformatf("beam %0d column %0d bin %0d not cleared before reuse", beam, column, h));
            end
        end

        // twelve full columns reach the largest density
        if (beam == 1 && n >= 14 && n < 26) pattern = 2;
        for (int h = 0; h < 512; h++) begin
            case (pattern)
                0: u_plane.counts[beam][column][h] = $urandom_range(255);
                1: u_plane.counts[beam][column][h] = ($urandom_range(9) == 0) ? $urandom_range(255) : 0;
                2: u_plane.counts[beam][column][h] = 255;
                3: u_plane.counts[beam][column][h] = $urandom_range(3);
                default: u_plane.counts[beam][column][h] = (h < 6 || h > 505) ? $urandom_range(255) : 0;
            endcase
        end
    endtask

    task automatic produce(int beam);
        for (int n = 0; n < COLUMNS; n++) begin
            wait (!outstanding[beam]);
            @(posedge clk) #1;
            fill_column(beam, n);
            if (n % 5 == 2) begin
                barrier[beam] = n;
                wait (barrier[0] == n && barrier[1] == n);
            end else begin
                repeat ($urandom_range(3) == 0 ? $urandom_range(600) : $urandom_range(5)) @(posedge clk) #1;
            end
            @(posedge clk) #1;
            outstanding[beam] = 1;
            req[beam] <= 1'b1;
            req_column[beam] <= 4'(n % 12);
            req_tag[beam] <= 15'($urandom());
            @(posedge clk) #1;
            req[beam] <= 1'b0;
        end
        wait (!outstanding[beam]);
    endtask

    initial begin
        repeat (5) @(posedge clk) #1;
        rst_n <= 1'b1;
        wait (clear_done);
        fork
            produce(0);
            produce(1);
        join
        wait (!sweep_open);
        draining = 1;
        repeat (50) @(posedge clk) #1;

        $display("%0d sweeps (%0d beam 0, %0d beam 1), %0d tied requests, %0d with pauses, %0d signal bins, max density %0d, %0d records",
                 sweeps, sweeps_per_beam[0], sweeps_per_beam[1], tie_sweeps, stalled_sweeps, signal_bins, max_density, records_checked);
        $display("reset clear %0d cycles, in-flight peak %0d, %0d cycles with the stream full, %0d stalls across a sweep end",
                 clear_cycles, in_flight_peak, full_cycles, end_stalls);
        $display("issue to bin %0d cycles when continuous (%0d at most), start to end of bins %0d to %0d cycles without pauses",
                 max_continuous_latency, max_latency, fastest_sweep, slowest_continuous_sweep);
        if (requests.size() != 0 || expected_records[0].size() != 0 || expected_records[1].size() != 0) begin
            fail($sformatf("left over: %0d requests, %0d and %0d records", requests.size(), expected_records[0].size(), expected_records[1].size()));
        end
        if (sweeps != 2 * COLUMNS || tie_sweeps == 0 || stalled_sweeps == 0 || max_density != 17850 || full_cycles == 0 || end_stalls == 0) begin
            fail("coverage incomplete");
        end
        errors += u_plane.errors;
        if (errors == 0) begin
            $display("pcd_sweep_tb: PASS");
        end else begin
            $display("pcd_sweep_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        fail("timeout");
        $display("pcd_sweep_tb: FAIL, timeout");
        $finish;
    end

endmodule
