`timescale 1ns/1ps
module pcd_binner_tb;

    logic clk = 1'b0;
    always #6.1 clk = ~clk;

    logic        rst_n;
    logic        event_valid;
    logic        event_ready;
    logic [31:0] event_data;
    logic        start_enable;
    logic        config_valid;
    logic [8:0]  cfg_offset;
    logic        bin_rd_en;
    logic [1:0]  bin_rd_bank;
    logic [8:0]  bin_rd_addr;
    logic [31:0] bin_rd_data;
    logic        bin_wr_en;
    logic [1:0]  bin_wr_bank;
    logic [8:0]  bin_wr_addr;
    logic [1:0]  bin_wr_lane;
    logic [7:0]  bin_wr_count;
    logic        bin_rd_next;
    logic [1:0]  bin_rd_next_bank;
    logic        bin_wr_next;
    logic [1:0]  bin_wr_next_bank;
    logic [3:0]  fill_column;
    logic        sweep_req;
    logic [3:0]  sweep_req_column;
    logic [14:0] sweep_req_tag;
    logic        sweep_done;
    logic [15:0] dropped_count;
    logic        clear_done;

    logic        sweep_rd_en;
    logic [8:0]  sweep_rd_addr;
    logic [3:0]  sweep_new_column;
    logic [3:0]  sweep_ret_column;
    logic [7:0]  sweep_new_count;
    logic [7:0]  sweep_ret_count;
    logic        sweep_clr_en;
    logic [8:0]  sweep_clr_addr;
    logic        sweep_rd_next;
    logic        sweep_clr_next;
    logic [3:0]  sweep_new_column_next;
    logic [3:0]  sweep_ret_column_next;

    assign start_enable = clear_done && config_valid;

    pcd_binner dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .event_valid      (event_valid),
        .event_ready      (event_ready),
        .event_data       (event_data),
        .start_enable     (start_enable),
        .cfg_offset       (cfg_offset),
        .bin_rd_en        (bin_rd_en),
        .bin_rd_bank      (bin_rd_bank),
        .bin_rd_addr      (bin_rd_addr),
        .bin_rd_data      (bin_rd_data),
        .bin_wr_en        (bin_wr_en),
        .bin_wr_bank      (bin_wr_bank),
        .bin_wr_addr      (bin_wr_addr),
        .bin_wr_lane      (bin_wr_lane),
        .bin_wr_count     (bin_wr_count),
        .bin_rd_next      (bin_rd_next),
        .bin_rd_next_bank (bin_rd_next_bank),
        .bin_wr_next      (bin_wr_next),
        .bin_wr_next_bank (bin_wr_next_bank),
        .fill_column      (fill_column),
        .sweep_req        (sweep_req),
        .sweep_req_column (sweep_req_column),
        .sweep_req_tag    (sweep_req_tag),
        .sweep_done       (sweep_done),
        .dropped_count    (dropped_count)
    );

    pcd_count_plane plane (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (1'b0),
        .clear_done            (clear_done),
        .bin_rd_en             (bin_rd_en),
        .bin_rd_bank           (bin_rd_bank),
        .bin_rd_addr           (bin_rd_addr),
        .bin_rd_data           (bin_rd_data),
        .bin_wr_en             (bin_wr_en),
        .bin_wr_bank           (bin_wr_bank),
        .bin_wr_addr           (bin_wr_addr),
        .bin_wr_lane           (bin_wr_lane),
        .bin_wr_count          (bin_wr_count),
        .sweep_rd_en           (sweep_rd_en),
        .sweep_rd_addr         (sweep_rd_addr),
        .sweep_new_column      (sweep_new_column),
        .sweep_ret_column      (sweep_ret_column),
        .sweep_new_count       (sweep_new_count),
        .sweep_ret_count       (sweep_ret_count),
        .sweep_clr_en          (sweep_clr_en),
        .sweep_clr_addr        (sweep_clr_addr),
        .bin_rd_next           (bin_rd_next),
        .bin_rd_next_bank      (bin_rd_next_bank),
        .bin_wr_next           (bin_wr_next),
        .bin_wr_next_bank      (bin_wr_next_bank),
        .sweep_rd_next         (sweep_rd_next),
        .sweep_clr_next        (sweep_clr_next),
        .sweep_new_column_next (sweep_new_column_next),
        .sweep_ret_column_next (sweep_ret_column_next)
    );

    int errors = 0;

    function automatic void fail(string message);
        $error("%s", message);
        errors++;
    endfunction

    // Announcements for the SRAM clock gates: each read announced for the
    // next cycle is issued there or forwarded, and each write is issued, so
    // a port's clock never runs in a cycle that the plane leaves unused.
    logic       read_announced = 1'b0;
    logic [1:0] read_bank_announced;
    logic       write_announced = 1'b0;
    logic [1:0] write_bank_announced;
    logic       forwarded;

    assign forwarded = dut.s1_count && (dut.s1_match_s2 || dut.s1_match_s3);

    always @(posedge clk) begin
        if (rst_n) begin
            if (read_announced != (bin_rd_en || forwarded)) fail("binner read announcement differs from the read");
            if (read_announced && read_bank_announced != bin_rd_bank) fail("binner read announced for another bank");
            if (write_announced != bin_wr_en) fail("binner write announcement differs from the write");
            if (write_announced && write_bank_announced != bin_wr_bank) fail("binner write announced for another bank");
        end
        read_announced       <= rst_n && bin_rd_next;
        read_bank_announced  <= bin_rd_next_bank;
        write_announced      <= rst_n && bin_wr_next;
        write_bank_announced <= bin_wr_next_bank;
    end

    // driver
    logic [31:0] stimulus [$];
    int          valid_percent = 100;
    longint      cycles_valid = 0;
    longint      words_taken = 0;

    // reference model
    int          model_count [12][512];
    int          model_fill;
    int          model_offset;
    int          model_dropped;
    bit          model_started;
    int          expect_column [$];
    int          expect_tag [$];
    int          expect_snapshot [$][512];
    int          closes_taken = 0;
    int          sweeps_checked = 0;
    int          first_offset_seen = -1;

    task automatic model_reset();
        for (int c = 0; c < 12; c++) begin
            for (int h = 0; h < 512; h++) begin
                model_count[c][h] = 0;
            end
        end
        model_fill = 0;
        model_offset = 0;
        model_dropped = 0;
        model_started = 1'b0;
        expect_column.delete();
        expect_tag.delete();
        expect_snapshot.delete();
    endtask

    task automatic model_take(input logic [31:0] word);
        int voxel;
        int snapshot [512];
        if (word[31]) begin
            for (int h = 0; h < 512; h++) begin
                snapshot[h] = model_count[model_fill][h];
            end
            expect_column.push_back(model_fill);
            expect_tag.push_back(int'(word[30:16]));
            expect_snapshot.push_back(snapshot);
            model_fill = (model_fill + 1) % 12;
            model_offset = int'(cfg_offset);
            for (int h = 0; h < 512; h++) begin
                model_count[model_fill][h] = 0;
            end
            closes_taken++;
        end else if (word[9]) begin
            model_dropped = (model_dropped == 65535) ? 65535 : model_dropped + 1;
        end else begin
            voxel = (int'(word[8:0]) + model_offset) % 512;
            if (model_count[model_fill][voxel] == 255) begin
                model_dropped = (model_dropped == 65535) ? 65535 : model_dropped + 1;
            end else begin
                model_count[model_fill][voxel]++;
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (start_enable && !model_started) begin
                model_started = 1'b1;
                model_offset = int'(cfg_offset);
                first_offset_seen = int'(cfg_offset);
            end
            if (event_valid) begin
                cycles_valid++;
            end
            if (event_valid && event_ready) begin
                if (event_data !== stimulus[0]) begin
                    fail("driver presented a word out of order");
                end
                model_take(event_data);
                words_taken++;
                void'(stimulus.pop_front());
            end
            if (event_valid && !event_ready) begin
                event_valid <= 1'b1;
            end else if (stimulus.size() > 0 && ($urandom_range(99) < valid_percent)) begin
                event_valid <= 1'b1;
                event_data  <= stimulus[0];
            end else begin
                event_valid <= 1'b0;
                event_data  <= $urandom;
            end
        end
    end

    // ready rules
    always @(posedge clk) begin
        if (rst_n && !start_enable && event_ready) begin
            fail("event_ready high before start_enable");
        end
    end

    // hold rules and sweep request latency
    int close_accept_edge [$];
    int close_leave_edge [$];
    int input_close_edge [$];
    int edge_count = 0;
    int held_words = 0;
    int hold_episodes = 0;
    bit in_hold = 1'b0;
    int req_from_accept_min = 1000;
    int req_from_leave_min = 1000;
    int req_from_leave_max = 0;
    always @(posedge clk) begin
        edge_count++;
        if (!rst_n) begin
            close_accept_edge.delete();
            close_leave_edge.delete();
            input_close_edge.delete();
            held_words = 0;
        end else begin
            if (dut.input_held) begin
                if (!in_hold) begin
                    hold_episodes++;
                    in_hold = 1'b1;
                end
                if (event_valid && event_ready) begin
                    held_words++;
                end
                if (held_words > 1) begin
                    fail("more than one word taken behind a held close word");
                end
                if (input_close_edge.size() > 0 && edge_count - input_close_edge[0] >= 2 && event_ready) begin
                    fail("event_ready high in the second cycle after a held close word was taken");
                end
            end else begin
                held_words = 0;
                in_hold = 1'b0;
            end
            if (dut.close_leave) begin
                close_leave_edge.push_back(edge_count);
                void'(input_close_edge.pop_front());
            end
            if (sweep_req) begin
                if (close_leave_edge.size() == 0 || close_accept_edge.size() == 0) begin
                    fail("sweep_req without a close word");
                end else begin
                    int from_leave;
                    int from_accept;
                    from_leave = edge_count - close_leave_edge.pop_front();
                    from_accept = edge_count - close_accept_edge.pop_front();
                    if (from_leave < req_from_leave_min) req_from_leave_min = from_leave;
                    if (from_leave > req_from_leave_max) req_from_leave_max = from_leave;
                    if (from_accept < req_from_accept_min) req_from_accept_min = from_accept;
                end
            end
            if (event_valid && event_ready && event_data[31]) begin
                close_accept_edge.push_back(edge_count);
                input_close_edge.push_back(edge_count);
            end
        end
    end

    // sweep stand-in
    logic       sweep_busy;
    logic       read_valid;
    logic [8:0] read_addr;
    logic [7:0] read_count;
    int         sweep_delay_max = 0;
    int         done_delay_max = 0;
    int         sweep_column;
    int         sweep_snapshot [512];

    pcd_sweep_stub u_sweep (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .sweep_req             (sweep_req),
        .sweep_req_column      (sweep_req_column),
        .sweep_done            (sweep_done),
        .sweep_rd_en           (sweep_rd_en),
        .sweep_rd_addr         (sweep_rd_addr),
        .sweep_new_column      (sweep_new_column),
        .sweep_ret_column      (sweep_ret_column),
        .sweep_new_count       (sweep_new_count),
        .sweep_clr_en          (sweep_clr_en),
        .sweep_clr_addr        (sweep_clr_addr),
        .sweep_rd_next         (sweep_rd_next),
        .sweep_clr_next        (sweep_clr_next),
        .sweep_new_column_next (sweep_new_column_next),
        .sweep_ret_column_next (sweep_ret_column_next),
        .read_delay_max        (sweep_delay_max),
        .done_delay_max        (done_delay_max),
        .busy                  (sweep_busy),
        .read_valid            (read_valid),
        .read_addr             (read_addr),
        .read_count            (read_count)
    );

    always @(posedge clk) begin
        if (rst_n && sweep_req) begin
            if (expect_column.size() == 0) begin
                fail("sweep_req with no column closed in the model");
            end else begin
                int column;
                int tag;
                column = expect_column.pop_front();
                tag = expect_tag.pop_front();
                sweep_snapshot = expect_snapshot.pop_front();
                if (column != int'(sweep_req_column) || tag != int'(sweep_req_tag)) begin
                    fail($sformatf("sweep_req column %0d tag %0d, expected column %0d tag %0d", sweep_req_column, sweep_req_tag, column, tag));
                end
            end
            sweep_column = int'(sweep_req_column);
        end
        if (rst_n && read_valid) begin
            if (int'(read_count) != sweep_snapshot[read_addr]) begin
                fail($sformatf("column %0d bin %0d: count %0d, expected %0d", sweep_column, read_addr, read_count, sweep_snapshot[read_addr]));
            end
            if (read_addr == 9'd511) sweeps_checked++;
        end
    end

    // stimulus tasks
    function automatic logic [31:0] photon(input int height, input bit discard);
        return {1'b0, 15'($urandom), 6'($urandom), discard, 9'(height)};
    endfunction

    function automatic logic [31:0] close_word();
        return {1'b1, 15'($urandom), 16'($urandom)};
    endfunction

    task automatic wait_drained();
        int guard;
        guard = 0;
        while ((stimulus.size() > 0 || event_valid || dut.input_valid || dut.s1_valid || dut.s2_valid || dut.s3_valid) && guard < 2000000) begin
            @(posedge clk);
            guard++;
        end
        repeat (10) @(posedge clk);
    endtask

    // close the open column and let every sweep finish
    task automatic flush_columns();
        stimulus.push_back(close_word());
        wait_drained();
        while (sweep_busy || expect_column.size() > 0) begin
            @(posedge clk);
        end
        repeat (5) @(posedge clk);
    endtask

    task automatic check_dropped(input string phase);
        if (int'(dropped_count) != model_dropped) begin
            fail($sformatf("%s: dropped %0d, expected %0d", phase, dropped_count, model_dropped));
        end
    endtask

    task automatic do_reset();
        rst_n = 1'b0;
        event_valid = 1'b0;
        event_data = '0;
        stimulus.delete();
        model_reset();
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    int height;
    int run;
    longint taken_before;
    longint valid_before;

    initial begin
        cfg_offset   = 9'd37;
        config_valid = 1'b0;
        do_reset();

        // ready only after the clear and the settings
        repeat (600) @(posedge clk);
        if (event_ready) begin
            fail("ready before configuration");
        end
        @(posedge clk);
        config_valid <= 1'b1;
        @(posedge clk);
        cfg_offset <= 9'd5;
        repeat (3) @(posedge clk);
        if (first_offset_seen != 37) begin
            fail($sformatf("first offset %0d, expected 37", first_offset_seen));
        end

        // same-voxel runs at full rate
        valid_percent = 100;
        sweep_delay_max = 0;
        done_delay_max = 0;
        for (int column = 0; column < 6; column++) begin
            while (stimulus.size() < 700) begin
                height = $urandom_range(511);
                run = $urandom_range(1, 40);
                for (int i = 0; i < run; i++) begin
                    stimulus.push_back(photon(height, 1'b0));
                end
            end
            stimulus.push_back(close_word());
            wait_drained();
        end
        flush_columns();
        check_dropped("runs");

        // interleaved voxels at full rate
        begin
            for (int column = 0; column < 4; column++) begin
                for (int i = 0; i < 700; i++) begin
                    height = $urandom_range(3);
                    stimulus.push_back(photon(height * 128, 1'b0));
                end
                stimulus.push_back(close_word());
            end
            valid_before = cycles_valid;
            taken_before = words_taken;
            wait_drained();
            if ((words_taken - taken_before) != (cycles_valid - valid_before)) begin
                fail($sformatf("not one word per valid cycle: %0d words in %0d valid cycles", words_taken - taken_before, cycles_valid - valid_before));
            end
        end
        flush_columns();
        check_dropped("interleave");

        // same bin across a close, no hold
        for (int column = 0; column < 6; column++) begin
            for (int i = 0; i < 600; i++) begin
                stimulus.push_back(photon($urandom_range(511), 1'b0));
            end
            for (int i = 0; i < 3; i++) begin
                stimulus.push_back(photon(200, 1'b0));
            end
            stimulus.push_back(close_word());
            for (int i = 0; i < 3; i++) begin
                stimulus.push_back(photon(200, 1'b0));
            end
            stimulus.push_back(photon(201, 1'b0));
            stimulus.push_back(photon(200, 1'b0));
        end
        wait_drained();
        flush_columns();
        check_dropped("across close");

        // discard events and saturation
        valid_percent = 80;
        for (int i = 0; i < 300; i++) begin
            stimulus.push_back(photon(77, 1'b0));
        end
        for (int i = 0; i < 200; i++) begin
            stimulus.push_back(photon(77, ($urandom_range(3) == 0)));
            stimulus.push_back(photon(78, ($urandom_range(3) == 0)));
            stimulus.push_back(photon(77, 1'b0));
        end
        stimulus.push_back(close_word());
        wait_drained();
        valid_percent = 100;
        for (int i = 0; i < 600; i++) begin
            stimulus.push_back(photon(300, 1'b0));
        end
        for (int i = 0; i < 100; i++) begin
            stimulus.push_back(photon(300, 1'b1));
        end
        flush_columns();
        check_dropped("saturation");

        // short columns with held close words
        for (int pass = 0; pass < 3; pass++) begin
            valid_percent = (pass == 0) ? 100 : (pass == 1) ? 70 : 30;
            sweep_delay_max = (pass == 2) ? 20 : 0;
            done_delay_max = (pass == 0) ? 0 : 30;
            for (int column = 0; column < 14; column++) begin
                int length;
                length = (column % 4 == 0) ? 0 : $urandom_range(1, 60);
                for (int i = 0; i < length; i++) begin
                    stimulus.push_back(photon($urandom_range(5) + 250, ($urandom_range(9) == 0)));
                end
                stimulus.push_back(close_word());
            end
            wait_drained();
        end
        flush_columns();
        check_dropped("short columns");

        // offset writes mid-column and during a hold
        valid_percent = 90;
        sweep_delay_max = 10;
        done_delay_max = 10;
        fork
            begin
                for (int column = 0; column < 12; column++) begin
                    int length;
                    length = $urandom_range(1, 800);
                    for (int i = 0; i < length; i++) begin
                        stimulus.push_back(photon($urandom_range(511), ($urandom_range(19) == 0)));
                    end
                    stimulus.push_back(close_word());
                end
                wait_drained();
            end
            begin
                repeat (40) begin
                    repeat ($urandom_range(20, 300)) @(posedge clk);
                    cfg_offset <= 9'($urandom);
                end
            end
        join
        flush_columns();
        check_dropped("offset");

        // core reset in the middle of traffic
        for (int i = 0; i < 300; i++) begin
            stimulus.push_back(photon($urandom_range(511), 1'b0));
        end
        repeat (100) @(posedge clk);
        config_valid <= 1'b0;
        do_reset();
        repeat (5) @(posedge clk);
        if (event_ready) begin
            fail("ready high after reset before clear");
        end
        config_valid <= 1'b1;
        valid_percent = 100;
        for (int column = 0; column < 3; column++) begin
            for (int i = 0; i < 600; i++) begin
                stimulus.push_back(photon($urandom_range(3) + 100, 1'b0));
            end
            stimulus.push_back(close_word());
        end
        flush_columns();
        check_dropped("after reset");

        $display("%0d closes, %0d sweeps checked, %0d hold episodes, sweep_req %0d to %0d cycles after the close left the input stage, at least %0d after it was taken",
                 closes_taken, sweeps_checked, hold_episodes, req_from_leave_min, req_from_leave_max, req_from_accept_min);
        if (hold_episodes == 0) fail("no close word was ever held");
        errors += u_sweep.errors;
        if (errors == 0) begin
            $display("pcd_binner_tb: PASS");
        end else begin
            $display("pcd_binner_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        fail("timeout");
        $display("pcd_binner_tb: FAIL, timeout");
        $finish;
    end

endmodule
