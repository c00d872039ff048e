`timescale 1ns/1ps
module pcd_register_ring_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    always #6.1 clk = ~clk;
    initial begin
        #17.3;
        forever #25 ring_clk = ~ring_clk;
    end

    logic        rst_n_pin;
    logic        ring_rst_n_pin;
    logic        core_reset_n;
    logic        ring_reset_n;

    logic        ring_in_valid;
    logic [31:0] ring_in_data;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        cfg_valid;
    logic [7:0]  cfg_k0;
    logic [15:0] cfg_floor0;
    logic [8:0]  cfg_offset0;
    logic [7:0]  cfg_k1;
    logic [15:0] cfg_floor1;
    logic [8:0]  cfg_offset1;
    logic [15:0] status [8];

    pcd_reset_sync core_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_pin),
        .test_mode (1'b0),
        .rst_n_out (core_reset_n)
    );

    pcd_reset_sync ring_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n_pin),
        .test_mode (1'b0),
        .rst_n_out (ring_reset_n)
    );

    pcd_register_ring dut (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .clk               (clk),
        .rst_n             (core_reset_n),
        .cfg_valid         (cfg_valid),
        .cfg_k0            (cfg_k0),
        .cfg_floor0        (cfg_floor0),
        .cfg_offset0       (cfg_offset0),
        .cfg_k1            (cfg_k1),
        .cfg_floor1        (cfg_floor1),
        .cfg_offset1       (cfg_offset1),
        .status_mean0      (status[0]),
        .status_threshold0 (status[1]),
        .status_dropped0   (status[2]),
        .status_overflow0  (status[3]),
        .status_mean1      (status[4]),
        .status_threshold1 (status[5]),
        .status_dropped1   (status[6]),
        .status_overflow1  (status[7])
    );

    int errors = 0;

    function automatic void fail(string message);
        $error("%s", message);
        errors++;
    endfunction
    int frames_checked = 0;

    // ring-side register model
    logic [7:0]  model_k [2];
    logic [15:0] model_floor [2];
    logic [8:0]  model_offset [2];
    logic [15:0] model_status [8];

    task automatic model_ring_reset();
        for (int b = 0; b < 2; b++) begin
            model_k[b]      = 8'h30;
            model_floor[b]  = 16'd20;
            model_offset[b] = 9'd0;
        end
        for (int i = 0; i < 8; i++) begin
            model_status[i] = '0;
        end
    endtask

    function automatic logic [15:0] model_read(input logic [7:0] address);
        logic [15:0] value;
        int b;
        b = address[4];
        value = '0;
        if (address[7:5] == 3'd0 && address[3:0] <= 4'd6) begin
            case (address[3:0])
                4'd0: value = {8'd0, model_k[b]};
                4'd1: value = model_floor[b];
                4'd2: value = {7'd0, model_offset[b]};
                default: value = model_status[b * 4 + int'(address[3:0]) - 3];
            endcase
        end
        return value;
    endfunction

    // frame expected on ring_out, and the register write it makes
    function automatic logic [31:0] frame_result(input logic [31:0] frame);
        logic [31:0] result;
        result = frame;
        if (!frame[31] && frame[29:26] == 4'd1) begin
            result[31] = 1'b1;
            result[29:26] = 4'd0;
            if (!frame[30]) begin
                result[15:0] = model_read(frame[23:16]);
            end
        end else if (!frame[31] && frame[29:26] > 4'd1) begin
            result[29:26] = frame[29:26] - 4'd1;
        end
        return result;
    endfunction

    task automatic model_write(input logic [31:0] frame);
        int b;
        b = frame[20];
        if (!frame[31] && frame[30] && frame[29:26] == 4'd1 && frame[23:21] == 3'd0 && frame[19:16] <= 4'd2) begin
            case (frame[19:16])
                4'd0: model_k[b] = frame[7:0];
                4'd1: model_floor[b] = frame[15:0];
                default: model_offset[b] = frame[8:0];
            endcase
        end
    endtask

    // ring frames: queue of frames to send, checked one cycle later
    logic [31:0] send [$];
    int          send_percent = 100;
    bit          expect_valid;
    logic [31:0] expect_data;
    int          ring_edges_since_release = 0;
    realtime     last_take_time;

    always @(posedge ring_clk) begin
        // output of the previous cycle's frame
        if (expect_valid) begin
            if (!ring_out_valid || ring_out_data !== expect_data) begin
                fail($sformatf("ring_out %0b %h, expected %h", ring_out_valid, ring_out_data, expect_data));
            end
            frames_checked++;
        end else if (ring_out_valid !== 1'b0) begin
            fail("ring_out_valid without a frame");
        end

        // frame taken at this edge
        expect_valid = 1'b0;
        if (ring_in_valid) begin
            if (ring_rst_n_pin && ring_edges_since_release >= 2) begin
                expect_valid = 1'b1;
                expect_data = frame_result(ring_in_data);
                model_write(ring_in_data);
                last_take_time = $realtime;
            end
        end
        if (!ring_rst_n_pin) begin
            ring_edges_since_release = 0;
        end else if (ring_edges_since_release < 100) begin
            ring_edges_since_release++;
        end

        if (send.size() > 0 && $urandom_range(99) < send_percent) begin
            ring_in_valid <= 1'b1;
            ring_in_data  <= send.pop_front();
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= $urandom;
        end
    end

    // ring_out_valid is 0 while the ring reset is low
    always @(negedge ring_clk) begin
        if (!ring_rst_n_pin && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid during ring reset");
        end
    end

    // each bundle changes only while its request is acknowledged
    logic [65:0]  cfg_bundle_last;
    logic [127:0] status_bundle_last;
    logic         cfg_acked_last;
    logic         status_acked_last;
    always @(posedge ring_clk) begin
        logic [65:0] bundle;
        bundle = {dut.cfg_bundle_k0, dut.cfg_bundle_floor0, dut.cfg_bundle_offset0, dut.cfg_bundle_k1, dut.cfg_bundle_floor1, dut.cfg_bundle_offset1};
        if (ring_reset_n && !cfg_acked_last && bundle !== cfg_bundle_last) begin
            fail("configuration bundle changed while not acknowledged");
        end
        cfg_bundle_last = bundle;
        cfg_acked_last  = dut.cfg_ack_ring == dut.cfg_req;
    end
    always @(posedge clk) begin
        logic [127:0] bundle;
        bundle = {dut.status_bundle_mean0, dut.status_bundle_threshold0, dut.status_bundle_dropped0, dut.status_bundle_overflow0,
                  dut.status_bundle_mean1, dut.status_bundle_threshold1, dut.status_bundle_dropped1, dut.status_bundle_overflow1};
        if (core_reset_n && !status_acked_last && bundle !== status_bundle_last) begin
            fail("status bundle changed while not acknowledged");
        end
        status_bundle_last = bundle;
        status_acked_last  = dut.status_holdoff == 4'd15 && dut.status_ack_core == dut.status_req;
    end

    // the core copy only ever holds values the ring registers had
    always @(posedge clk) begin
        if (core_reset_n && cfg_valid === 1'bx) begin
            fail("cfg_valid unknown");
        end
        if (core_reset_n && cfg_valid && ($isunknown({cfg_k0, cfg_floor0, cfg_offset0, cfg_k1, cfg_floor1, cfg_offset1}))) begin
            fail("core configuration copy unknown");
        end
    end

    function automatic logic [31:0] make_frame(input bit write, input int hop, input logic [7:0] address, input logic [15:0] value);
        return {1'b0, write, 4'(hop), 2'($urandom), address, value};
    endfunction

    task automatic ring_wait(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    task automatic drain();
        while (send.size() > 0) begin
            @(posedge ring_clk);
        end
        ring_wait(3);
    endtask

    // the core copy must match the ring registers within 10 ring_clk plus 10 clk
    task automatic check_core_copy(input string label);
        #(10 * 50.0 + 10 * 12.2);
        if (cfg_k0 !== model_k[0] || cfg_floor0 !== model_floor[0] || cfg_offset0 !== model_offset[0] ||
            cfg_k1 !== model_k[1] || cfg_floor1 !== model_floor[1] || cfg_offset1 !== model_offset[1]) begin
            fail($sformatf("%s: core copy %h %h %h %h %h %h, registers %h %h %h %h %h %h", label,
                   cfg_k0, cfg_floor0, cfg_offset0, cfg_k1, cfg_floor1, cfg_offset1,
                   model_k[0], model_floor[0], model_offset[0], model_k[1], model_floor[1], model_offset[1]));
        end
        if (cfg_valid !== 1'b1) begin
            fail($sformatf("%s: cfg_valid low", label));
        end
    endtask

    // status values reach the ring within 10 ring_clk plus 10 clk
    task automatic set_status_and_check(input string label);
        for (int i = 0; i < 8; i++) begin
            @(posedge clk);
            status[i] <= 16'($urandom);
        end
        @(posedge clk);
        for (int i = 0; i < 8; i++) begin
            model_status[i] = status[i];
        end
        #(10 * 50.0 + 10 * 12.2);
        for (int i = 0; i < 8; i++) begin
            send.push_back(make_frame(1'b0, 1, 8'((i / 4) * 16 + 3 + i % 4), 16'($urandom)));
        end
        drain();
    endtask

    int latency_max_ps;
    int first_copy_cycles = 0;

    initial begin
        rst_n_pin = 1'b0;
        ring_rst_n_pin = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        for (int i = 0; i < 8; i++) begin
            status[i] = '0;
        end
        model_ring_reset();
        #200;
        rst_n_pin = 1'b1;
        #77;
        ring_rst_n_pin = 1'b1;

        // first bundle after reset
        while (!cfg_valid && first_copy_cycles < 1000) begin
            @(posedge clk);
            first_copy_cycles++;
        end
        check_core_copy("reset values");

        // frames: hop, done, unmapped, reserved bits, reads of every register
        send.push_back({1'b1, 1'b0, 4'd1, 2'b11, 8'h00, 16'hbeef});
        send.push_back({1'b0, 1'b0, 4'd0, 2'b00, 8'h01, 16'h1234});
        send.push_back(make_frame(1'b1, 5, 8'h00, 16'h00aa));
        send.push_back(make_frame(1'b0, 15, 8'h10, 16'h0));
        send.push_back({1'b1, 1'b1, 4'd7, 2'b01, 8'h11, 16'h5555});
        for (int address = 0; address < 256; address++) begin
            send.push_back(make_frame(1'b0, 1, 8'(address), 16'($urandom)));
        end
        drain();
        send_percent = 60;
        for (int i = 0; i < 300; i++) begin
            logic [7:0] address;
            address = ($urandom_range(3) == 0) ? 8'($urandom) : 8'(($urandom_range(1) * 16) + $urandom_range(7));
            send.push_back(make_frame($urandom_range(1), ($urandom_range(5) == 0) ? $urandom_range(15) : 1, address, 16'($urandom)));
        end
        drain();
        check_core_copy("after random writes");

        // latency of a single write to the core copy
        send_percent = 100;
        latency_max_ps = 0;
        for (int i = 0; i < 20; i++) begin
            realtime start;
            logic [15:0] value;
            value = 16'($urandom);
            ring_wait($urandom_range(1, 7));
            #($urandom_range(0, 1200) / 100.0);
            send.push_back(make_frame(1'b1, 1, 8'h11, value));
            drain();
            start = last_take_time;
            while (cfg_floor1 !== value && $realtime - start < 2000.0) begin
                @(posedge clk);
            end
            if (int'(($realtime - start) * 1000) > latency_max_ps) begin
                latency_max_ps = int'(($realtime - start) * 1000);
            end
        end
        if (latency_max_ps > 10 * 50000 + 10 * 12200) begin
            fail("configuration latency over the limit");
        end

        // status path
        for (int pass = 0; pass < 5; pass++) begin
            set_status_and_check("status");
        end

        // ring reset alone, with frames offered through it
        send_percent = 100;
        for (int i = 0; i < 6; i++) begin
            send.push_back(make_frame(1'b1, 1, 8'h02, 16'h0100 + 16'(i)));
        end
        drain();
        check_core_copy("before ring reset");
        begin
            @(posedge ring_clk);
            #7;
            ring_rst_n_pin = 1'b0;
            model_ring_reset();
            for (int i = 0; i < 12; i++) begin
                send.push_back(make_frame(1'b1, 1, 8'h11, 16'h7700 + 16'(i)));
            end
            ring_wait(5);
            #3;
            ring_rst_n_pin = 1'b1;
            drain();
            for (int i = 0; i < 3; i++) begin
                send.push_back(make_frame(1'b0, 1, 8'(i), 16'h0));
                send.push_back(make_frame(1'b0, 1, 8'h10 + 8'(i), 16'h0));
            end
            drain();
            if (cfg_valid !== 1'b1) begin
                fail("core lost cfg_valid on a ring reset");
            end
        end
        check_core_copy("after ring reset");

        // frames right at the ring reset release: the first two edges drop
        send_percent = 100;
        begin
            @(posedge ring_clk);
            #5;
            ring_rst_n_pin = 1'b0;
            model_ring_reset();
            ring_wait(4);
            #5;
            ring_rst_n_pin = 1'b1;
            for (int i = 0; i < 5; i++) begin
                send.push_back(make_frame(1'b1, 1, 8'h00, 16'h0040 + 16'(i)));
            end
            drain();
            send.push_back(make_frame(1'b0, 1, 8'h00, 16'h0));
            drain();
        end
        check_core_copy("writes at the reset release");

        // core reset alone
        for (int i = 0; i < 6; i++) begin
            send.push_back(make_frame(1'b1, 1, 8'(i / 3 * 16 + i % 3), 16'($urandom)));
        end
        drain();
        check_core_copy("before core reset");
        begin
            @(posedge clk);
            #3;
            rst_n_pin = 1'b0;
            for (int i = 0; i < 8; i++) begin
                status[i] = '0;
                model_status[i] = '0;
            end
            #1;
            if (cfg_valid !== 1'b0 || cfg_k0 !== 8'h30 || cfg_floor0 !== 16'd20 || cfg_offset0 !== 9'd0 || cfg_k1 !== 8'h30) begin
                fail("core copy not at reset values during core reset");
            end
            fork
                begin
                    for (int i = 0; i < 40; i++) begin
                        send.push_back(make_frame(1'b0, 1, 8'($urandom_range(1) * 16 + $urandom_range(2)), 16'h0));
                    end
                    drain();
                end
                begin
                    repeat (4) @(posedge clk);
                    #2;
                    rst_n_pin = 1'b1;
                end
            join
        end
        check_core_copy("after core reset");
        #(10 * 50.0 + 10 * 12.2 + 16 * 12.2);
        for (int i = 0; i < 8; i++) begin
            send.push_back(make_frame(1'b0, 1, 8'((i / 4) * 16 + 3 + i % 4), 16'h0));
        end
        drain();
        set_status_and_check("status after core reset");

        // both resets together, ring released first then core
        begin
            #3;
            rst_n_pin = 1'b0;
            #11;
            ring_rst_n_pin = 1'b0;
            model_ring_reset();
            for (int i = 0; i < 8; i++) begin
                status[i] = '0;
                model_status[i] = '0;
            end
            #300;
            ring_rst_n_pin = 1'b1;
            #130;
            rst_n_pin = 1'b1;
        end
        check_core_copy("after both resets");
        set_status_and_check("status after both resets");

        $display("%0d frames checked, first copy after %0d clk cycles, write to core copy at most %0d ps",
                 frames_checked, first_copy_cycles, latency_max_ps);
        if (errors == 0) begin
            $display("pcd_register_ring_tb: PASS");
        end else begin
            $display("pcd_register_ring_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        fail("timeout");
        $display("pcd_register_ring_tb: FAIL, timeout");
        $finish;
    end

endmodule
