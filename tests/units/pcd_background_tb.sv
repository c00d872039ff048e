`timescale 1ns/1ps
module pcd_background_tb;

    localparam longint MEAN_LIMIT = (longint'(1) << 22) - 1;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        bin_valid = 1'b0;
    logic [14:0] density = 15'd0;
    logic        finish = 1'b0;
    logic [7:0]  cfg_k = 8'h30;
    logic [15:0] cfg_floor = 16'd20;
    logic [15:0] threshold;
    logic [15:0] mean;

    always #6.1 clk = ~clk;

    pcd_background dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .start       (start),
        .bin_valid   (bin_valid),
        .density     (density),
        .finish      (finish),
        .cfg_k       (cfg_k),
        .cfg_floor   (cfg_floor),
        .threshold   (threshold),
        .mean        (mean)
    );

    int errors = 0;

    function automatic void fail(string message);
        $error("%s", message);
        errors++;
    endfunction

    // reference model
    longint model_mean = 0;
    longint model_threshold = 0;
    int     model_low = 0;
    int     sweeps = 0;
    int     releases = 0;
    int     capped = 0;
    int     exponent_seen [6];
    int     saturated = 0;
    int     floored = 0;

    // largest q with q - 1/2 <= 16 sqrt(i)
    function automatic int root_table(int i);
        int q = 0;
        while ((2 * (q + 1) - 1) * (2 * (q + 1) - 1) <= 1024 * i) q++;
        return q;
    endfunction

    function automatic longint model_t(longint full_mean, int k, int floor_value);
        longint m = full_mean >> 6;
        int e = 0;
        longint r;
        longint p;
        longint t;
        while ((m >> e) >= 64) e += 2;
        exponent_seen[e / 2]++;
        r = longint'(root_table(int'(m >> e))) << (e / 2);
        p = k * r;
        t = m + (p >> 8);
        if (t > 65535) begin
            t = 65535;
            saturated++;
        end
        if (t < floor_value) begin
            t = floor_value;
            floored++;
        end
        return t;
    endfunction

    task automatic check_mean(string where);
        if (mean !== 16'(model_mean >> 6)) begin
            fail($sformatf("%s: mean %0d, expected %0d (M %0d)", where, mean, model_mean >> 6, model_mean));
        end
    endtask

    // one sweep with pauses between bins
    task automatic sweep(int k, int floor_value, int bin_total, int low_value, int high_value, int gap_percent);
        longint expected;
        @(posedge clk) #1;
        start <= 1'b1;
        cfg_k <= 8'(k);
        cfg_floor <= 16'(floor_value);
        @(posedge clk) #1;
        start <= 1'b0;
        expected = model_t(model_mean, k, floor_value);
        model_low = 0;

        // settings after the start must not matter
        cfg_k <= $urandom();
        cfg_floor <= $urandom();
        repeat (3) @(posedge clk) #1;
        if (threshold !== 16'(expected)) begin
            fail($sformatf("sweep %0d: threshold %0d, expected %0d (m %0d, K %0d, FLOOR %0d)",
                sweeps, threshold, expected, model_mean >> 6, k, floor_value));
        end
        model_threshold = expected;

        for (int h = 0; h < bin_total; h++) begin
            int d;
            while ($urandom_range(99) < gap_percent) begin
                @(posedge clk) #1;
                bin_valid <= 1'b0;
            end
            d = $urandom_range(high_value, low_value);
            @(posedge clk) #1;
            bin_valid <= 1'b1;
            density <= 15'(d);
            check_mean("bin");
            if (d <= model_threshold) begin
                model_mean = model_mean + ((longint'(d) * 64 - model_mean) >>> 6);
                model_low++;
            end
        end

        @(posedge clk) #1;
        bin_valid <= 1'b0;
        density <= 15'($urandom());
        finish <= 1'b1;
        check_mean("last bin");
        @(posedge clk) #1;
        finish <= 1'b0;
        if (model_low < 256) begin
            model_mean = model_mean + (((model_threshold + 1) * 64 - model_mean + 3) >>> 2);
            if (model_mean > MEAN_LIMIT) begin
                model_mean = MEAN_LIMIT;
                capped++;
            end
            releases++;
        end
        @(posedge clk) #1;
        check_mean("finish");
        if (threshold !== 16'(model_threshold)) fail($sformatf("sweep %0d: threshold moved during the sweep", sweeps));
        repeat ($urandom_range(3)) @(posedge clk) #1;
        sweeps++;
    endtask

    // steer the mean to m = target from above, so that it lands exactly
    task automatic steer(int target);
        int above = (target + 200 > 32767) ? 32767 : target + 200;
        sweep(0, 65535, 512, above, above, 0);
        sweep(0, 65535, 512, target, target, 0);
        sweep(0, 65535, 512, target, target, 0);
    endtask

    int boundaries [] = '{0, 1, 2, 3, 4, 15, 16, 63, 64, 65, 255, 256, 257, 1023, 1024, 1025,
                          4095, 4096, 4097, 16383, 16384, 16385, 17850, 32766, 32767};
    int k_values [] = '{0, 1, 16, 48, 128, 255};

    initial begin
        repeat (5) @(posedge clk) #1;
        rst_n <= 1'b1;
        repeat (3) @(posedge clk) #1;
        check_mean("reset");

        // first threshold after reset is the floor
        sweep(48, 20, 512, 0, 40, 10);

        // table boundaries, each with several multiples
        foreach (boundaries[i]) begin
            steer(boundaries[i]);
            foreach (k_values[j]) begin
                sweep(k_values[j], $urandom_range(1) ? 0 : $urandom_range(65535), 0, 0, 0, 0);
                sweep(k_values[j], 0, 1, boundaries[i], boundaries[i], 0);
            end
        end

        // lock release at a zero threshold climbs
        steer(0);
        for (int i = 0; i < 6; i++) sweep(0, 0, 512, 1, 5, 0);

        // large means through repeated lock release
        for (int i = 0; i < 40; i++) sweep($urandom_range(255), 65535, $urandom_range(3), 0, 100, 20);
        for (int i = 0; i < 10; i++) sweep(255, $urandom_range(65535), 0, 0, 0, 0);

        // release up to the mean's limit
        for (int i = 0; i < 80; i++) sweep($urandom_range(255), 65535, 0, 0, 0, 0);

        // step up in background with every bin above threshold
        steer(4);
        for (int i = 0; i < 30; i++) sweep(48, 0, 512, 400, 420, 5);

        // random sweeps
        for (int i = 0; i < 200; i++) begin
            automatic int centre = $urandom_range(3000);
            automatic int spread = $urandom_range(centre);
            sweep($urandom_range(255), $urandom_range(3) == 0 ? $urandom_range(65535) : $urandom_range(200),
                  $urandom_range(2) == 0 ? $urandom_range(512) : 512,
                  centre - spread, centre + spread + $urandom_range(1000), $urandom_range(30));
        end

        $display("%0d sweeps, %0d lock releases (%0d at the limit), %0d thresholds saturated, %0d floored, exponents %0d %0d %0d %0d %0d %0d",
                 sweeps, releases, capped, saturated, floored, exponent_seen[0], exponent_seen[1], exponent_seen[2],
                 exponent_seen[3], exponent_seen[4], exponent_seen[5]);
        if (releases == 0 || capped == 0 || saturated == 0 || floored == 0) fail("coverage incomplete");
        foreach (exponent_seen[e]) begin
            if (exponent_seen[e] == 0) fail($sformatf("exponent %0d never used", 2 * e));
        end
        if (errors == 0) begin
            $display("pcd_background_tb: PASS");
        end else begin
            $display("pcd_background_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100ms;
        fail("timeout");
        $display("pcd_background_tb: FAIL, timeout");
        $finish;
    end

endmodule
