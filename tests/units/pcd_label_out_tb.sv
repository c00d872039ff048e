`timescale 1ns/1ps
module pcd_label_out_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        push = 1'b0;
    logic [31:0] push_data = 32'd0;
    logic [4:0]  free;
    logic        label_valid;
    logic        label_ready = 1'b0;
    logic [31:0] label_data;

    always #6.1 clk = ~clk;

    pcd_label_out dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .push        (push),
        .push_data   (push_data),
        .free        (free),
        .label_valid (label_valid),
        .label_ready (label_ready),
        .label_data  (label_data)
    );

    int errors = 0;

    function automatic void fail(string message);
        $error("%s", message);
        errors++;
    endfunction

    logic [31:0] model [$];
    int          cycle = 0;
    int          pushes = 0;
    int          pops = 0;
    int          full_cycles = 0;
    int          bypasses = 0;
    int          push_percent = 50;
    int          ready_percent = 50;
    bit          last_stall = 0;
    logic [31:0] last_data;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;

            // outputs against the queue
            if (free !== 5'(16 - model.size())) fail($sformatf("cycle %0d: free %0d with %0d held", cycle, free, model.size()));
            if (label_valid !== (model.size() != 0)) fail($sformatf("cycle %0d: valid %b with %0d held", cycle, label_valid, model.size()));
            if (label_valid && label_data !== model[0]) fail($sformatf("cycle %0d: record %h, expected %h", cycle, label_data, model[0]));
            if (last_stall && (!label_valid || label_data !== last_data)) fail($sformatf("cycle %0d: record changed while stalled", cycle));
            last_stall = label_valid && !label_ready;
            last_data = label_data;
            if (model.size() == 16) full_cycles++;
            if (push && model.size() == 0) bypasses++;

            if (label_valid && label_ready) begin
                void'(model.pop_front());
                pops++;
            end
            if (push) begin
                model.push_back(push_data);
                pushes++;
            end

            // next stimulus, never a push into a full buffer
            if (model.size() < 16 && $urandom_range(99) < push_percent) begin
                push <= 1'b1;
                push_data <= $urandom();
            end else begin
                push <= 1'b0;
            end
            label_ready <= ($urandom_range(99) < ready_percent);
        end
    end

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        for (int phase = 0; phase < 40; phase++) begin
            case (phase % 5)
                0: begin push_percent = 90; ready_percent = 10; end
                1: begin push_percent = 10; ready_percent = 90; end
                2: begin push_percent = 100; ready_percent = 100; end
                3: begin push_percent = 100; ready_percent = 0; end
                default: begin push_percent = $urandom_range(100); ready_percent = $urandom_range(100); end
            endcase
            repeat ($urandom_range(50, 400)) @(posedge clk);
        end

        // drain
        push_percent = 0;
        ready_percent = 100;
        repeat (40) @(posedge clk);
        if (model.size() != 0) fail($sformatf("%0d records left over", model.size()));

        $display("%0d pushes, %0d pops, %0d full cycles, %0d pushes into an empty buffer", pushes, pops, full_cycles, bypasses);
        if (full_cycles == 0 || bypasses == 0) fail("coverage incomplete");
        if (errors == 0) begin
            $display("pcd_label_out_tb: PASS");
        end else begin
            $display("pcd_label_out_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
