`ifndef LATENCY_BOUND
`define LATENCY_BOUND 12
`endif

module pcd_label_latency #(
    parameter int BOUND = 12
) (
    input logic        clk,
    input logic        rst_n,
    input logic        read0,
    input logic [8:0]  read0_bin,
    input logic        read1,
    input logic [8:0]  read1_bin,
    input logic        valid0,
    input logic        ready0,
    input logic [31:0] data0,
    input logic        valid1,
    input logic        ready1,
    input logic [31:0] data1
);

    typedef struct {
        longint read_cycle;
        longint empty_cycle;
    } read_t;

    longint cycle;
    longint last_empty [2];
    longint last_hold [2];
    int     sweeps_read [2];
    int     sweeps_left [2];
    read_t  reads [2][int];

    int     measured [2];
    int     held [2];
    int     worst [2];
    int     violations [2];
    longint hold_cycles [2];

    function automatic int read_key(int sweep, int bin);
        return sweep * 512 + bin;
    endfunction

    // A read is the cycle in which the sweep issues bin h to the count plane
    // (rd_en with the bin as address), not the cycle its data returns. Issue
    // is the only stage that stalls and the budget counts from it, so the
    // figure includes the two cycles of the memory.
    //
    // Backpressure is a cycle with a record offered and not taken, because
    // ready low with nothing offered holds nothing. A record is measured only
    // if its stream held nothing from its last empty cycle at or before the
    // read until the record left. A record held earlier can still queue ahead
    // of it although ready stayed high after the read.
    always @(posedge clk) begin
        logic        read [2];
        logic [8:0]  read_bin [2];
        logic        valid [2];
        logic        ready [2];
        logic [31:0] data [2];

        read = '{read0, read1};
        read_bin = '{read0_bin, read1_bin};
        valid = '{valid0, valid1};
        ready = '{ready0, ready1};
        data = '{data0, data1};
        cycle++;

        // core reset abandons every sweep and empties both streams
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                reads[b].delete();
                sweeps_read[b] = 0;
                sweeps_left[b] = 0;
                last_empty[b] = cycle;
                last_hold[b] = -1;
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (!valid[b]) last_empty[b] = cycle;
                if (valid[b] && !ready[b]) begin
                    last_hold[b] = cycle;
                    hold_cycles[b]++;
                end

                if (read[b]) begin
                    read_t entry;
                    if (read_bin[b] == 9'd0) sweeps_read[b]++;
                    entry.read_cycle = cycle;
                    entry.empty_cycle = last_empty[b];
                    reads[b][read_key(sweeps_read[b], read_bin[b])] = entry;
                end

                if (valid[b] && ready[b] && data[b][31:30] == 2'd0) begin
                    int key;
                    int bin;
                    int latency;
                    bin = data[b][23:15];
                    key = read_key(sweeps_left[b] + 1, bin);
                    if (!reads[b].exists(key)) begin
                        $error("LATENCY beam %0d: record of bin %0d in sweep %0d has no read of that bin",
                               b, bin, sweeps_left[b] + 1);
                    end else begin
                        latency = int'(cycle - reads[b][key].read_cycle);
                        if (last_hold[b] >= reads[b][key].empty_cycle) begin
                            held[b]++;
                        end else begin
                            measured[b]++;
                            if (latency > worst[b]) worst[b] = latency;
                            if (latency > BOUND) violations[b]++;
                            if (latency > BOUND && violations[b] <= 10) begin
                                $error("LATENCY beam %0d: bin %0d read in cycle %0d left in cycle %0d, %0d cycles, over the bound of %0d",
                                       b, bin, reads[b][key].read_cycle, cycle, latency, BOUND);
                            end
                        end
                        reads[b].delete(key);
                    end
                end

                // column end: what is left of the sweep was never a signal bin
                if (valid[b] && ready[b] && data[b][31:29] == 3'b111) begin
                    sweeps_left[b]++;
                    for (int h = 0; h < 512; h++) reads[b].delete(read_key(sweeps_left[b], h));
                end
            end
        end
    end

    final begin
        for (int b = 0; b < 2; b++) begin
            $display("LATENCY label beam%0d worst %0d cycles over %0d records, bound %0d, %0d records not measured after %0d cycles of backpressure",
                     b, worst[b], measured[b], BOUND, held[b], hold_cycles[b]);
            if (measured[b] == 0) $error("LATENCY beam %0d: no record measured", b);
            if (violations[b] != 0) $error("LATENCY beam %0d: %0d records over the bound of %0d", b, violations[b], BOUND);
        end
    end

endmodule

bind santee_pcd pcd_label_latency #(
    .BOUND (`LATENCY_BOUND)
) u_label_latency (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .read0     (cp0_rd_en),
    .read0_bin (cp0_rd_addr),
    .read1     (cp1_rd_en),
    .read1_bin (cp1_rd_addr),
    .valid0    (label0_valid),
    .ready0    (label0_ready),
    .data0     (label0_data),
    .valid1    (label1_valid),
    .ready1    (label1_ready),
    .data1     (label1_data)
);
