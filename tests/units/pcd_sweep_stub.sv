`timescale 1ns/1ps
module pcd_sweep_stub (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       sweep_req,
    input  logic [3:0] sweep_req_column,
    output logic       sweep_done,
    output logic       sweep_rd_en,
    output logic [8:0] sweep_rd_addr,
    output logic [3:0] sweep_new_column,
    output logic [3:0] sweep_ret_column,
    input  logic [7:0] sweep_new_count,
    output logic       sweep_clr_en,
    output logic [8:0] sweep_clr_addr,
    output logic       sweep_rd_next,
    output logic       sweep_clr_next,
    output logic [3:0] sweep_new_column_next,
    output logic [3:0] sweep_ret_column_next,
    input  int         read_delay_max,
    input  int         done_delay_max,
    output logic       busy,
    output logic       read_valid,
    output logic [8:0] read_addr,
    output logic [7:0] read_count
);

    int errors = 0;
    bit issue_history [3];
    int addr_history [3];
    int read_wait;
    int done_wait;
    int next_bin;
    bit done_pending;

    // the plane's read and write clocks stay open for the sweep's banks
    assign sweep_rd_next = 1'b1;
    assign sweep_clr_next = 1'b1;
    assign sweep_new_column_next = sweep_req ? sweep_req_column : sweep_new_column;
    assign sweep_ret_column_next = sweep_req ? 4'((int'(sweep_req_column) + 2) % 12) : sweep_ret_column;

    // reads the closed column once, clearing each bin two cycles after its read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy = 1'b0;
            done_pending = 1'b0;
            sweep_rd_en <= 1'b0;
            sweep_clr_en <= 1'b0;
            sweep_done <= 1'b0;
            sweep_rd_addr <= '0;
            sweep_clr_addr <= '0;
            sweep_new_column <= 4'd0;
            sweep_ret_column <= 4'd2;
            read_valid <= 1'b0;
            for (int i = 0; i < 3; i++) issue_history[i] = 1'b0;
        end else begin
            issue_history[2] = issue_history[1];
            addr_history[2] = addr_history[1];
            issue_history[1] = issue_history[0];
            addr_history[1] = addr_history[0];
            issue_history[0] = sweep_rd_en;
            addr_history[0] = int'(sweep_rd_addr);
            sweep_clr_en <= 1'b0;
            sweep_done <= 1'b0;
            read_valid <= issue_history[2];
            read_addr <= 9'(addr_history[2]);
            read_count <= sweep_new_count;
            if (issue_history[2]) begin
                sweep_clr_en <= 1'b1;
                sweep_clr_addr <= 9'(addr_history[2]);
                if (addr_history[2] == 511) begin
                    done_pending = 1'b1;
                    done_wait = $urandom_range(done_delay_max);
                end
            end

            if (done_pending && !issue_history[2]) begin
                if (done_wait == 0) begin
                    sweep_done <= 1'b1;
                    done_pending = 1'b0;
                    busy = 1'b0;
                end else begin
                    done_wait--;
                end
            end

            if (sweep_req) begin
                if (busy) begin
                    $error("sweep_req while the previous sweep is running");
                    errors++;
                end
                busy = 1'b1;
                next_bin = 0;
                read_wait = $urandom_range(read_delay_max);
                sweep_new_column <= sweep_req_column;
                sweep_ret_column <= 4'((int'(sweep_req_column) + 2) % 12);
            end

            sweep_rd_en <= 1'b0;
            if (busy && !done_pending && next_bin < 512) begin
                if (read_wait > 0) begin
                    read_wait--;
                end else begin
                    sweep_rd_en <= 1'b1;
                    sweep_rd_addr <= 9'(next_bin);
                    next_bin++;
                end
            end
        end
    end

endmodule
