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

    logic        rd_clock_en;
    logic        wr_clock_en;
    logic        rd_clk;
    logic        wr_clk;
    logic        rd_pending;
    logic [31:0] macro_dout;

    // Each port's clock runs only in cycles that the user announced one
    // cycle ahead, so the gate's enable comes straight from a register.
    // Both enables are set by reset, because the users clear the plane
    // from the first cycle after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_clock_en <= 1'b1;
            wr_clock_en <= 1'b1;
        end else begin
            rd_clock_en <= rd_en_next;
            wr_clock_en <= wr_en_next;
        end
    end

    pcd_clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_clock_en),
        .test_enable (test_enable),
        .gated_clk   (rd_clk)
    );

    pcd_clock_gate u_wr_gate (
        .clk         (clk),
        .enable      (wr_clock_en),
        .test_enable (test_enable),
        .gated_clk   (wr_clk)
    );

    // port 0 writes only, port 1 reads only
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (wr_clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (wr_mask),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (rd_clk),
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

    // Read data arrives after the falling edge of the read port's pulse, so it
    // is captured here on the free clock and held until the next read. The
    // capture stays off the port's gate, because the gate is closed in the
    // cycle after a lone read.
    always_ff @(posedge clk) begin
        if (rd_pending) begin
            rd_data <= macro_dout;
        end
    end

    rd_announced: assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> rd_clock_en)
        else $error("read without its announced clock");

    wr_announced: assert property (@(posedge clk) disable iff (!rst_n) wr_en |-> wr_clock_en)
        else $error("write without its announced clock");

endmodule
