`timescale 1ns/1ps
module santee_pcd_scan_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 256;

    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        event0_valid;
    logic        event0_ready;
    logic [31:0] event0_data;
    logic        event1_valid;
    logic        event1_ready;
    logic [31:0] event1_data;
    logic        label0_valid;
    logic        label0_ready;
    logic [31:0] label0_data;
    logic        label1_valid;
    logic        label1_ready;
    logic [31:0] label1_data;
    logic        ring_in_valid;
    logic [31:0] ring_in_data;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    int          length [CHAINS];
    int          longest;
    int          cycles;
    logic        sent [CHAINS][$];
    logic        seen [CHAINS][$];
    int          errors;

    santee_pcd dut (.*);

    // both clocks in phase at the shift rate
    initial clk = 1'b0;
    always #25 clk = ~clk;

    initial ring_clk = 1'b0;
    always #25 ring_clk = ~ring_clk;

    // chain lengths
    // The chain file lists every flop and the lockup latch. A latch opens in
    // the low phase and adds no cycle, so only flops count.
    initial begin
        string path;
        int    file;
        int    chain;
        int    position;
        string name;
        string master;
        string clock;
        string header;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no +chains=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        void'($fgets(header, file));
        foreach (length[i]) begin
            length[i] = 0;
        end
        while ($fscanf(file, "%d %d %s %s %s", chain, position, name, master, clock) == 5) begin
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "chain %0d in %s", chain, path);
            end
            if (master.substr(0, 18) != "sky130_fd_sc_hd__dl") begin
                length[chain]++;
            end
        end
        $fclose(file);
        longest = 0;
        foreach (length[i]) begin
            if (length[i] == 0) begin
                $fatal(1, "chain %0d is empty in %s", i, path);
            end
            if (length[i] > longest) begin
                longest = length[i];
            end
        end
    end

    // shift
    // Each chain gets 0011 and then its own random bits. scan_in changes and
    // scan_out is sampled at the falling edge, so the bit seen equals the bit
    // sent exactly one chain length of cycles before.
    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        errors = 0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        event0_valid = 1'b0;
        event0_data = '0;
        event1_valid = 1'b0;
        event1_data = '0;
        label0_ready = 1'b0;
        label1_ready = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        scan_in = '0;
        #1;
        cycles = longest + MARGIN;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int i = 0; i < CHAINS; i++) begin
                logic bit_in;

                seen[i].push_back(scan_out[i]);
                if (cycle < 4) begin
                    bit_in = (cycle >= 2);
                end else begin
                    bit_in = $urandom_range(1, 0);
                end
                sent[i].push_back(bit_in);
                scan_in[i] = bit_in;
            end
        end

        // compare
        for (int i = 0; i < CHAINS; i++) begin
            int mismatches;
            int first;
            int ones;
            int zeros;

            mismatches = 0;
            first = -1;
            ones = 0;
            zeros = 0;
            for (int cycle = length[i]; cycle < cycles; cycle++) begin
                if (seen[i][cycle] !== sent[i][cycle - length[i]]) begin
                    if (first < 0) begin
                        first = cycle;
                    end
                    mismatches++;
                end
                ones += (seen[i][cycle] === 1'b1);
                zeros += (seen[i][cycle] === 1'b0);
            end
            if (mismatches != 0) begin
                $display("chain %0d: %0d of %0d bits wrong, first at cycle %0d (sent %b, seen %b), %0d ones, %0d zeros",
                         i, mismatches, cycles - length[i], first, sent[i][first - length[i]], seen[i][first],
                         ones, zeros);
                errors++;
            end else begin
                $display("chain %0d: %0d flops, %0d bits through", i, length[i], cycles - length[i]);
            end
        end

        if (errors != 0) begin
            $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
            $error("scan flush failed");
        end else begin
            $display("SCAN PASS: %0d chains, longest %0d", CHAINS, longest);
        end
        $finish;
    end

endmodule
