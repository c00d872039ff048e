`timescale 1ns/1ps
module pcd_register_ring_tb;

    // ring_clk starts 17.35 ns in, an odd multiple of 50 ps, so no edge of the
    // two clocks ever falls at the same time
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    always #6.1 clk = ~clk;
    initial begin
        #17.35;
        forever #25 ring_clk = ~ring_clk;
    end

    localparam realtime COPY_TIME = 10 * 50.0 + 10 * 12.2;

    logic        rst_n_pin;
    logic        ring_rst_n_pin;
    logic        core_reset_n;
    logic        ring_reset_n;
    logic        ring_core_reset_n;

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

    pcd_reset_sync ring_core_sync (
        .clk       (ring_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (1'b0),
        .rst_n_out (ring_core_reset_n)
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
        .ring_core_rst_n   (ring_core_reset_n),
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

    // power-up in both release orders, on instances of their own
    pcd_register_ring_power_up #(.RING_FIRST(1'b1)) power_up_ring_first (.clk(clk), .ring_clk(ring_clk));
    pcd_register_ring_power_up #(.RING_FIRST(1'b0)) power_up_core_first (.clk(clk), .ring_clk(ring_clk));

    int    errors = 0;
    string section = "power-up";

    function automatic void fail(string message);
        $error("%s: %s", section, message);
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
    endtask

    task automatic model_core_reset();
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
    bit          expect_read;
    logic [31:0] expect_data;
    int          ring_edges_since_release = 0;
    realtime     last_take_time;

    always @(posedge ring_clk) begin
        // output of the previous cycle's frame
        if (expect_valid) begin
            if (expect_read && ring_out_valid === 1'b1 && ring_out_data[31:16] === expect_data[31:16]) begin
                if (ring_out_data[15:0] !== expect_data[15:0]) begin
                    fail($sformatf("read of register %h returned %h, expected %h",
                                   expect_data[23:16], ring_out_data[15:0], expect_data[15:0]));
                end
            end else if (ring_out_valid !== 1'b1 || ring_out_data !== expect_data) begin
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
                expect_read = !ring_in_data[31] && !ring_in_data[30] && ring_in_data[29:26] == 4'd1;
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
    wire [65:0] cfg_bundle = {dut.cfg_bundle_k0, dut.cfg_bundle_floor0, dut.cfg_bundle_offset0,
                              dut.cfg_bundle_k1, dut.cfg_bundle_floor1, dut.cfg_bundle_offset1};
    wire [127:0] status_bundle = {dut.status_bundle_mean0, dut.status_bundle_threshold0,
                                  dut.status_bundle_dropped0, dut.status_bundle_overflow0,
                                  dut.status_bundle_mean1, dut.status_bundle_threshold1,
                                  dut.status_bundle_dropped1, dut.status_bundle_overflow1};
    logic [65:0]  cfg_bundle_last;
    logic [127:0] status_bundle_last;
    logic         cfg_acked_last;
    logic         status_acked_last;
    always @(posedge ring_clk) begin
        if (!cfg_acked_last && cfg_bundle !== cfg_bundle_last) begin
            fail("configuration bundle changed while not acknowledged");
        end
        cfg_bundle_last = cfg_bundle;
        cfg_acked_last  = dut.cfg_ack_ring == dut.cfg_req;
    end
    always @(posedge clk) begin
        if (!status_acked_last && status_bundle !== status_bundle_last) begin
            fail("status bundle changed while not acknowledged");
        end
        status_bundle_last = status_bundle;
        status_acked_last  = dut.status_ack_core == dut.status_req;
    end

    // the far side loads a bundle two of its own edges after its first
    // synchronizer flop took the request, and the bundle must not have changed
    // since that request did
    realtime cfg_request_time = 0.0;
    realtime cfg_bundle_time = 0.0;
    realtime cfg_request_taken [2] = '{0.0, 0.0};
    int      cfg_loads_checked = 0;
    always @(dut.cfg_req) cfg_request_time = $realtime;
    always @(cfg_bundle) cfg_bundle_time = $realtime;
    always @(posedge clk) begin
        if (dut.cfg_req_core != dut.cfg_ack) begin
            if (cfg_bundle_time > cfg_request_taken[1]) begin
                fail($sformatf("core took a configuration bundle that changed after its request (request %.2f ns, bundle %.2f ns, load %.2f ns)",
                               cfg_request_taken[1], cfg_bundle_time, $realtime));
            end
            cfg_loads_checked++;
        end
        cfg_request_taken[1] = cfg_request_taken[0];
        cfg_request_taken[0] = cfg_request_time;
    end

    realtime status_request_time = 0.0;
    realtime status_bundle_time = 0.0;
    realtime status_request_taken [2] = '{0.0, 0.0};
    int      status_loads_checked = 0;
    always @(dut.status_req) status_request_time = $realtime;
    always @(status_bundle) status_bundle_time = $realtime;
    always @(posedge ring_clk) begin
        if (dut.status_req_ring != dut.status_ack) begin
            if (status_bundle_time > status_request_taken[1]) begin
                fail($sformatf("ring took a status bundle that changed after its request (request %.2f ns, bundle %.2f ns, load %.2f ns)",
                               status_request_taken[1], status_bundle_time, $realtime));
            end
            status_loads_checked++;
        end
        status_request_taken[1] = status_request_taken[0];
        status_request_taken[0] = status_request_time;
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

    // the core copy and cfg_valid change only in a cycle that takes a request
    logic [65:0] copy_before;
    logic        valid_before;
    bit          load_before;
    bit          reset_before;
    always @(posedge clk) begin
        copy_before  = {cfg_k0, cfg_floor0, cfg_offset0, cfg_k1, cfg_floor1, cfg_offset1};
        valid_before = cfg_valid;
        load_before  = dut.cfg_req_core != dut.cfg_ack;
        reset_before = core_reset_n;
    end
    always @(negedge clk) begin
        if (reset_before && core_reset_n && !load_before &&
            ({cfg_k0, cfg_floor0, cfg_offset0, cfg_k1, cfg_floor1, cfg_offset1} !== copy_before || cfg_valid !== valid_before)) begin
            fail("core copy changed in a cycle that took no request");
        end
    end

    // core copy held at the reset values through a long ring reset
    bit      hold_reset_copy = 1'b0;
    int      reset_copy_misses = 0;
    realtime reset_copy_first_miss;
    always @(posedge clk) begin
        if (hold_reset_copy) begin
            if (cfg_valid !== 1'b1 || {cfg_k0, cfg_floor0, cfg_offset0, cfg_k1, cfg_floor1, cfg_offset1} !==
                {8'h30, 16'd20, 9'd0, 8'h30, 16'd20, 9'd0}) begin
                if (reset_copy_misses == 0) begin
                    reset_copy_first_miss = $realtime;
                end
                reset_copy_misses++;
            end
        end
    end

    realtime clk_rise_time;
    always @(posedge clk) clk_rise_time = $realtime;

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
        #(COPY_TIME);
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

    task automatic read_status_registers();
        for (int i = 0; i < 8; i++) begin
            send.push_back(make_frame(1'b0, 1, 8'((i / 4) * 16 + 3 + i % 4), 16'($urandom)));
        end
    endtask

    // status values reach the ring within 10 ring_clk plus 10 clk
    task automatic set_status_and_check();
        for (int i = 0; i < 8; i++) begin
            @(posedge clk);
            status[i] <= 16'($urandom);
        end
        @(posedge clk);
        for (int i = 0; i < 8; i++) begin
            model_status[i] = status[i];
        end
        #(COPY_TIME);
        read_status_registers();
        drain();
    endtask

    // every RW register away from its reset value
    task automatic write_configuration();
        for (int b = 0; b < 2; b++) begin
            send.push_back(make_frame(1'b1, 1, 8'(b * 16), 16'($urandom_range(16'h31, 16'hff))));
            send.push_back(make_frame(1'b1, 1, 8'(b * 16 + 1), 16'($urandom_range(21, 16'hffff))));
            send.push_back(make_frame(1'b1, 1, 8'(b * 16 + 2), 16'($urandom_range(1, 511))));
        end
        drain();
    endtask

    task automatic core_reset_inside(input int cycles, input string label);
        @(posedge clk);
        #3;
        rst_n_pin = 1'b0;
        model_core_reset();
        hold_reset_copy = 1'b0;
        repeat (cycles) @(posedge clk);
        #3;
        rst_n_pin = 1'b1;
        check_core_copy(label);
        hold_reset_copy = 1'b1;
    endtask

    int latency_max_ps;
    int first_copy_cycles = 0;
    int phases_failed = 0;
    int sweep_loads;

    initial begin
        rst_n_pin = 1'b0;
        ring_rst_n_pin = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        for (int i = 0; i < 8; i++) begin
            status[i] = '0;
        end
        model_ring_reset();
        model_core_reset();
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
        section = "frames";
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
        section = "write latency";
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

        section = "status path";
        for (int pass = 0; pass < 5; pass++) begin
            set_status_and_check();
        end

        // Ring reset sweep: falls 0.5 ns to 49.5 ns after a ring_clk edge, with
        // clk in each third of its period at that edge, and with cfg_req at
        // either value, toggled at that edge or one before. Each starts from a
        // configuration that the reset changes.
        sweep_loads = cfg_loads_checked;
        for (int phase = 0; phase < 600; phase++) begin
            int errors_before;
            int edges;
            realtime clk_offset;
            section = $sformatf("ring reset sweep, phase %0d", phase);
            errors_before = errors;
            write_configuration();
            check_core_copy("before the reset");

            edges = 0;
            do begin
                @(posedge ring_clk);
                clk_offset = $realtime - clk_rise_time;
                #0.1;
                edges++;
            end while (edges < 1000 && ($rtoi(clk_offset * 3.0 / 12.2) != phase / 50 % 3 ||
                       $rtoi(($realtime - cfg_request_time) / 50.0) != phase / 150 % 2 || dut.cfg_req !== phase / 300));
            if (edges == 1000) begin
                fail("phase not found");
            end
            #(phase % 50 + 0.4);
            ring_rst_n_pin = 1'b0;
            model_ring_reset();
            ring_wait(5 + phase % 3);
            #(1 + (phase * 7) % 48);
            ring_rst_n_pin = 1'b1;
            ring_wait(3);
            check_core_copy("after the release");

            if (errors > errors_before) begin
                phases_failed++;
            end
        end
        sweep_loads = cfg_loads_checked - sweep_loads;
        section = "ring reset sweep";
        if (sweep_loads == 0) begin
            fail("no configuration loads checked");
        end
        $display("ring reset sweep: 600 phases, %0d failed, %0d configuration loads checked", phases_failed, sweep_loads);

        // long ring reset, with short core resets inside it
        section = "long ring reset";
        write_configuration();
        check_core_copy("before the reset");
        @(posedge ring_clk);
        #13;
        ring_rst_n_pin = 1'b0;
        model_ring_reset();
        #(COPY_TIME);
        hold_reset_copy = 1'b1;
        ring_wait(80);
        core_reset_inside(4, "core reset of 4 cycles");
        ring_wait(70);
        core_reset_inside(5, "core reset of 5 cycles");
        ring_wait(90);
        core_reset_inside(9, "core reset of 9 cycles");
        ring_wait(60);
        hold_reset_copy = 1'b0;
        if (reset_copy_misses > 0) begin
            fail($sformatf("core copy not at the reset values with cfg_valid high at %0d clk edges, first at %.2f ns",
                           reset_copy_misses, reset_copy_first_miss));
        end
        #7;
        ring_rst_n_pin = 1'b1;
        ring_wait(3);
        for (int i = 0; i < 8; i++) begin
            model_status[i] = status[i];
        end
        read_status_registers();
        drain();

        // status changed inside a ring reset, read from the first handled frame
        // on, which is at least the copy time after the change
        for (int pass = 0; pass < 10; pass++) begin
            int frames_before;
            section = $sformatf("status reads after a ring release, pass %0d", pass);
            @(posedge ring_clk);
            #(3 + 4 * pass);
            ring_rst_n_pin = 1'b0;
            model_ring_reset();
            ring_wait(2);
            #(1 + 3 * pass);
            for (int i = 0; i < 8; i++) begin
                status[i] = 16'($urandom_range(1, 16'hffff));
                model_status[i] = status[i];
            end
            #(525 + 10 * pass);
            ring_rst_n_pin = 1'b1;
            @(posedge ring_clk);
            #5;
            frames_before = frames_checked;
            read_status_registers();
            for (int i = 0; i < 6; i++) begin
                send.push_back(make_frame(1'b0, 1, 8'(i / 3 * 16 + i % 3), 16'h0));
            end
            drain();
            if (frames_checked - frames_before != 14) begin
                fail($sformatf("%0d of 14 reads handled", frames_checked - frames_before));
            end
        end

        // Core reset sweep: falls 0.5 ns to 49.5 ns after a ring_clk edge, with
        // status_req at either value. The status inputs clear with the reset,
        // as the core's own state does, so the status bundle changes while it
        // is low.
        phases_failed = 0;
        sweep_loads = status_loads_checked;
        for (int phase = 0; phase < 100; phase++) begin
            int errors_before;
            int edges;
            section = $sformatf("core reset sweep, phase %0d", phase);
            errors_before = errors;
            edges = 0;
            do begin
                @(posedge ring_clk);
                #(phase % 50 + 0.5);
                edges++;
            end while (edges < 1000 && dut.status_req !== phase / 50);
            if (edges == 1000) begin
                fail("phase not found");
            end
            rst_n_pin = 1'b0;
            model_core_reset();
            for (int i = 0; i < 8; i++) begin
                status[i] = '0;
            end
            repeat (5 + phase % 4) @(posedge clk);
            #2;
            rst_n_pin = 1'b1;
            check_core_copy("after the release");

            for (int i = 0; i < 8; i++) begin
                status[i] = 16'($urandom_range(1, 16'hffff));
                model_status[i] = status[i];
            end
            #(COPY_TIME);
            read_status_registers();
            drain();

            if (errors > errors_before) begin
                phases_failed++;
            end
        end
        $display("core reset sweep: 100 phases, %0d failed, %0d status loads checked",
                 phases_failed, status_loads_checked - sweep_loads);

        // ring reset alone, with frames offered through it
        section = "ring reset";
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
        section = "writes at a ring reset release";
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

        // core reset alone, read-only registers read 0 with the status inputs held
        section = "core reset";
        for (int i = 0; i < 6; i++) begin
            send.push_back(make_frame(1'b1, 1, 8'(i / 3 * 16 + i % 3), 16'($urandom)));
        end
        drain();
        check_core_copy("before core reset");
        begin
            @(posedge clk);
            #3;
            rst_n_pin = 1'b0;
            model_core_reset();
            #1;
            if (cfg_valid !== 1'b0 || cfg_k0 !== 8'h30 || cfg_floor0 !== 16'd20 || cfg_offset0 !== 9'd0 || cfg_k1 !== 8'h30) begin
                fail("core copy not at reset values during core reset");
            end
            read_status_registers();
            for (int i = 0; i < 40; i++) begin
                send.push_back(make_frame(1'b0, 1, 8'($urandom_range(1) * 16 + $urandom_range(6)), 16'h0));
            end
            drain();
            rst_n_pin = 1'b1;
        end
        check_core_copy("after core reset");
        for (int i = 0; i < 8; i++) begin
            model_status[i] = status[i];
        end
        read_status_registers();
        drain();
        set_status_and_check();

        // both resets together, ring released first then core
        section = "both resets";
        begin
            #3;
            rst_n_pin = 1'b0;
            model_core_reset();
            #11;
            ring_rst_n_pin = 1'b0;
            model_ring_reset();
            for (int i = 0; i < 8; i++) begin
                status[i] = '0;
            end
            #300;
            ring_rst_n_pin = 1'b1;
            #130;
            rst_n_pin = 1'b1;
        end
        check_core_copy("after both resets");
        set_status_and_check();

        section = "end";
        if (cfg_loads_checked == 0 || status_loads_checked == 0) begin
            fail("no bundle loads checked");
        end
        errors += power_up_ring_first.errors + power_up_core_first.errors;
        $display("%0d frames checked, first copy after %0d clk cycles, write to core copy at most %0d ps",
                 frames_checked, first_copy_cycles, latency_max_ps);
        $display("%0d configuration and %0d status bundle loads checked", cfg_loads_checked, status_loads_checked);
        if (errors == 0) begin
            $display("pcd_register_ring_tb: PASS");
        end else begin
            $display("pcd_register_ring_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10ms;
        fail("timeout");
        $display("pcd_register_ring_tb: FAIL, timeout");
        $finish;
    end

endmodule

// power-up with both resets low, released one after the other
module pcd_register_ring_power_up #(
    parameter bit RING_FIRST = 1'b0
) (
    input logic clk,
    input logic ring_clk
);

    string order = RING_FIRST ? "power-up, ring reset released first" : "power-up, core reset released first";

    logic        rst_n_pin;
    logic        ring_rst_n_pin;
    logic        core_reset_n;
    logic        ring_reset_n;
    logic        ring_core_reset_n;
    logic        ring_in_valid;
    logic [31:0] ring_in_data;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        cfg_valid;
    logic [65:0] cfg_copy;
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

    pcd_reset_sync ring_core_sync (
        .clk       (ring_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (1'b0),
        .rst_n_out (ring_core_reset_n)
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
        .ring_core_rst_n   (ring_core_reset_n),
        .cfg_valid         (cfg_valid),
        .cfg_k0            (cfg_copy[65:58]),
        .cfg_floor0        (cfg_copy[57:42]),
        .cfg_offset0       (cfg_copy[41:33]),
        .cfg_k1            (cfg_copy[32:25]),
        .cfg_floor1        (cfg_copy[24:9]),
        .cfg_offset1       (cfg_copy[8:0]),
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
    int reads_checked = 0;
    bit settled = 1'b0;
    bit copy_failed = 1'b0;

    function automatic void fail(string message);
        $error("%s: %s", order, message);
        errors++;
    endfunction

    // the read-only registers read 0 while the core reset is low
    function automatic logic [15:0] expected_read(input logic [7:0] address);
        case (address[3:0])
            4'd0:    return 16'h0030;
            4'd1:    return 16'd20;
            4'd2:    return 16'd0;
            default: return rst_n_pin ? status[address[4] * 4 + int'(address[3:0]) - 3] : 16'd0;
        endcase
    endfunction

    initial begin
        rst_n_pin = 1'b0;
        ring_rst_n_pin = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        for (int i = 0; i < 8; i++) begin
            status[i] = 16'h1111 * 16'(i + 1);
        end
        #201.77;
        if (RING_FIRST) begin
            ring_rst_n_pin = 1'b1;
        end else begin
            rst_n_pin = 1'b1;
        end
        #1231.56;
        rst_n_pin = 1'b1;
        ring_rst_n_pin = 1'b1;
        #(10 * 50.0 + 10 * 12.2 + 150.0);
        settled = 1'b1;
        #1000;
        if (reads_checked == 0) begin
            fail("no reads checked");
        end
    end

    // read of K, FLOOR, OFFSET, MEAN, THRESHOLD, DROPPED, OVERFLOW in turn
    int address_step = 0;
    always @(posedge ring_clk) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= {1'b0, 1'b0, 4'd1, 2'b00, 8'((address_step / 7) * 16 + address_step % 7), 16'hdead};
        address_step = (address_step + 1) % 14;

        if (ring_out_valid === 1'bx) begin
            fail("ring_out_valid unknown");
        end
        if (ring_out_valid === 1'b1) begin
            if ($isunknown(ring_out_data)) begin
                fail($sformatf("ring_out_data %h unknown", ring_out_data));
            end else if (settled || !rst_n_pin) begin
                if (ring_out_data[15:0] !== expected_read(ring_out_data[23:16])) begin
                    fail($sformatf("read of register %h returned %h, expected %h",
                                   ring_out_data[23:16], ring_out_data[15:0], expected_read(ring_out_data[23:16])));
                end
                reads_checked++;
            end
        end
    end

    always @(posedge clk) begin
        if (cfg_valid === 1'bx) begin
            fail("cfg_valid unknown");
        end
        if (cfg_valid === 1'b1 && $isunknown(cfg_copy)) begin
            fail($sformatf("core configuration copy %h unknown", cfg_copy));
        end
        if (settled && !copy_failed && (cfg_valid !== 1'b1 || cfg_copy !== {8'h30, 16'd20, 9'd0, 8'h30, 16'd20, 9'd0})) begin
            fail("core copy not at the reset values with cfg_valid high");
            copy_failed = 1'b1;
        end
    end

endmodule
