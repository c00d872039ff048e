`timescale 1ns/1ps
module pcd_count_plane_stub (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] rd_en,
    input  logic [8:0] rd_addr [2],
    input  logic [3:0] new_column [2],
    input  logic [3:0] ret_column [2],
    input  logic [1:0] clr_en,
    input  logic [8:0] clr_addr [2],
    output logic [7:0] new_count [2],
    output logic [7:0] ret_count [2],
    output logic [1:0] top_cleared,
    output int         clears [2]
);

    int          counts [2][12][512];
    int          errors = 0;
    logic [1:0]  read1 = 2'b00;
    logic [1:0]  read2 = 2'b00;
    logic [7:0]  new1 [2];
    logic [7:0]  ret1 [2];
    logic [7:0]  new2 [2];
    logic [7:0]  ret2 [2];
    logic [8:0]  addr1 [2];
    logic [8:0]  addr2 [2];

    initial begin
        clears = '{0, 0};
        top_cleared = 2'b00;
    end

    // read data exactly two cycles after the read, unknown otherwise
    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (rst_n && clr_en[b]) begin
                if (!read2[b] || addr2[b] != clr_addr[b]) begin
                    $error("beam %0d: clear of bin %0d not two cycles after its read", b, clr_addr[b]);
                    errors++;
                end
                counts[b][ret_column[b]][clr_addr[b]] = 0;
                clears[b]++;
            end
            top_cleared[b] <= rst_n && clr_en[b] && clr_addr[b] == 9'd511;
            read1[b] <= rst_n && rd_en[b];
            if (rd_en[b]) begin
                new1[b] <= 8'(counts[b][new_column[b]][rd_addr[b]]);
                ret1[b] <= 8'(counts[b][ret_column[b]][rd_addr[b]]);
                addr1[b] <= rd_addr[b];
            end
            read2[b] <= read1[b];
            new2[b] <= new1[b];
            ret2[b] <= ret1[b];
            addr2[b] <= addr1[b];
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            new_count[b] = read2[b] ? new2[b] : 8'bx;
            ret_count[b] = read2[b] ? ret2[b] : 8'bx;
        end
    end

endmodule
