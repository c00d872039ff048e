module pcd_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [3:0]  wr_mask,
    input  logic [31:0] wr_data
);

    logic        rd_pending;
    logic [31:0] macro_dout;

    // port 0 writes only, port 1 reads only
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (wr_mask),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
        end else begin
            rd_pending <= rd_en;
        end
    end

    // read data arrives after the falling edge, so it is captured here and
    // held until the next read; the macro drives unknown data while idle
    always_ff @(posedge clk) begin
        if (rd_pending) begin
            rd_data <= macro_dout;
        end
    end

endmodule
