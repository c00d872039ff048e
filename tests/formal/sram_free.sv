// read data is left free, so the proof holds for any memory contents
module pcd_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        rd_en,
    input  logic        rd_en_next,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic        wr_en_next,
    input  logic [8:0]  wr_addr,
    input  logic [3:0]  wr_mask,
    input  logic [31:0] wr_data
);

    (* anyseq *) logic [31:0] free_data;

    assign rd_data = free_data;

endmodule
