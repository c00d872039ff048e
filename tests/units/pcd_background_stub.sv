`timescale 1ns/1ps
module pcd_background_stub (
    input  logic        clk,
    input  logic [1:0]  start,
    input  logic [15:0] value [2],
    output logic [15:0] threshold [2]
);

    int hidden [2] = '{0, 0};

    // the threshold is unknown from the start until four cycles later
    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (start[b]) hidden[b] <= 3;
            else if (hidden[b] != 0) hidden[b] <= hidden[b] - 1;
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            threshold[b] = (start[b] || hidden[b] != 0) ? 16'bx : value[b];
        end
    end

endmodule
