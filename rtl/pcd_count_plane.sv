module pcd_count_plane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    output logic        clear_done,

    input  logic        bin_rd_en,
    input  logic [1:0]  bin_rd_bank,
    input  logic [8:0]  bin_rd_addr,
    output logic [31:0] bin_rd_data,
    input  logic        bin_wr_en,
    input  logic [1:0]  bin_wr_bank,
    input  logic [8:0]  bin_wr_addr,
    input  logic [1:0]  bin_wr_lane,
    input  logic [7:0]  bin_wr_count,
    input  logic        bin_rd_next,
    input  logic [1:0]  bin_rd_next_bank,
    input  logic        bin_wr_next,
    input  logic [1:0]  bin_wr_next_bank,

    input  logic        sweep_rd_en,
    input  logic [8:0]  sweep_rd_addr,
    input  logic [3:0]  sweep_new_column,
    input  logic [3:0]  sweep_ret_column,
    output logic [7:0]  sweep_new_count,
    output logic [7:0]  sweep_ret_count,
    input  logic        sweep_clr_en,
    input  logic [8:0]  sweep_clr_addr,
    input  logic        sweep_rd_next,
    input  logic        sweep_clr_next,
    input  logic [3:0]  sweep_new_column_next,
    input  logic [3:0]  sweep_ret_column_next
);

    logic [8:0]  clear_addr;

    logic [1:0]  new_bank;
    logic [1:0]  new_lane;
    logic [1:0]  ret_bank;
    logic [1:0]  ret_lane;

    logic [2:0]  bank_rd_en;
    logic [8:0]  bank_rd_addr [3];
    logic [31:0] bank_rd_data [3];
    logic [2:0]  bank_wr_en;
    logic [8:0]  bank_wr_addr [3];
    logic [3:0]  bank_wr_mask [3];
    logic [31:0] bank_wr_data [3];

    logic        bin_pending;
    logic [1:0]  bin_bank_issued;
    logic [1:0]  bin_bank_data;

    logic        sweep_pending;
    logic [3:0]  sweep_select_issued;
    logic [3:0]  sweep_select_data;
    logic [3:0]  ret_select_issued;
    logic [3:0]  ret_select_data;
    logic [31:0] new_word;
    logic [31:0] ret_word;
    logic [3:0]  bin_banks;
    logic [3:0]  sweep_banks;

    logic        clear_next;
    logic [1:0]  new_bank_next;
    logic [1:0]  ret_bank_next;
    logic [2:0]  bank_rd_next;
    logic [2:0]  bank_wr_next;

    // reset clear of every address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= '0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_addr <= clear_addr + 9'd1;
            clear_done <= clear_addr == 9'd511;
        end
    end

    // column k is in bank k mod 3, lane k div 3
    assign new_bank = 2'(sweep_new_column % 4'd3);
    assign new_lane = 2'(sweep_new_column / 4'd3);
    assign ret_bank = 2'(sweep_ret_column % 4'd3);
    assign ret_lane = 2'(sweep_ret_column / 4'd3);

    // port steering by bank
    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            bank_rd_en[bank]   = 1'b0;
            bank_rd_addr[bank] = sweep_rd_addr;
            bank_wr_en[bank]   = 1'b0;
            bank_wr_addr[bank] = sweep_clr_addr;
            bank_wr_mask[bank] = 4'b0001 << ret_lane;
            bank_wr_data[bank] = '0;

            if (bin_rd_en && bin_rd_bank == 2'(bank)) begin
                bank_rd_en[bank]   = 1'b1;
                bank_rd_addr[bank] = bin_rd_addr;
            end else if (sweep_rd_en && (new_bank == 2'(bank) || ret_bank == 2'(bank))) begin
                bank_rd_en[bank] = 1'b1;
            end

            if (!clear_done) begin
                bank_wr_en[bank]   = 1'b1;
                bank_wr_addr[bank] = clear_addr;
                bank_wr_mask[bank] = 4'b1111;
            end else if (bin_wr_en && bin_wr_bank == 2'(bank)) begin
                bank_wr_en[bank]   = 1'b1;
                bank_wr_addr[bank] = bin_wr_addr;
                bank_wr_mask[bank] = 4'b0001 << bin_wr_lane;
                bank_wr_data[bank] = {4{bin_wr_count}};
            end else if (sweep_clr_en && ret_bank == 2'(bank)) begin
                bank_wr_en[bank] = 1'b1;
            end
        end
    end

    // port use in the next cycle, for each port's clock gate
    assign clear_next    = !clear_done && clear_addr != 9'd511;
    assign new_bank_next = 2'(sweep_new_column_next % 4'd3);
    assign ret_bank_next = 2'(sweep_ret_column_next % 4'd3);

    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            bank_rd_next[bank] = (bin_rd_next && bin_rd_next_bank == 2'(bank))
                              || (sweep_rd_next && (new_bank_next == 2'(bank) || ret_bank_next == 2'(bank)));
            bank_wr_next[bank] = clear_next
                              || (bin_wr_next && bin_wr_next_bank == 2'(bank))
                              || (sweep_clr_next && ret_bank_next == 2'(bank));
        end
    end

    pcd_sram_512x32 u_bank0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .rd_en       (bank_rd_en[0]),
        .rd_en_next  (bank_rd_next[0]),
        .rd_addr     (bank_rd_addr[0]),
        .rd_data     (bank_rd_data[0]),
        .wr_en       (bank_wr_en[0]),
        .wr_en_next  (bank_wr_next[0]),
        .wr_addr     (bank_wr_addr[0]),
        .wr_mask     (bank_wr_mask[0]),
        .wr_data     (bank_wr_data[0])
    );

    pcd_sram_512x32 u_bank1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .rd_en       (bank_rd_en[1]),
        .rd_en_next  (bank_rd_next[1]),
        .rd_addr     (bank_rd_addr[1]),
        .rd_data     (bank_rd_data[1]),
        .wr_en       (bank_wr_en[1]),
        .wr_en_next  (bank_wr_next[1]),
        .wr_addr     (bank_wr_addr[1]),
        .wr_mask     (bank_wr_mask[1]),
        .wr_data     (bank_wr_data[1])
    );

    pcd_sram_512x32 u_bank2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .rd_en       (bank_rd_en[2]),
        .rd_en_next  (bank_rd_next[2]),
        .rd_addr     (bank_rd_addr[2]),
        .rd_data     (bank_rd_data[2]),
        .wr_en       (bank_wr_en[2]),
        .wr_en_next  (bank_wr_next[2]),
        .wr_addr     (bank_wr_addr[2]),
        .wr_mask     (bank_wr_mask[2]),
        .wr_data     (bank_wr_data[2])
    );

    // read data select, following each read to its data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_pending     <= 1'b0;
            bin_bank_issued <= '0;
            bin_bank_data   <= '0;
        end else begin
            bin_pending <= bin_rd_en;
            if (bin_rd_en) begin
                bin_bank_issued <= bin_rd_bank;
            end
            if (bin_pending) begin
                bin_bank_data <= bin_bank_issued;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_pending       <= 1'b0;
            sweep_select_issued <= '0;
            sweep_select_data   <= '0;
            ret_select_issued   <= '0;
            ret_select_data     <= '0;
        end else begin
            sweep_pending <= sweep_rd_en;
            if (sweep_rd_en) begin
                sweep_select_issued <= {new_lane, new_bank};
                ret_select_issued   <= {ret_lane, ret_bank};
            end
            if (sweep_pending) begin
                sweep_select_data <= sweep_select_issued;
                ret_select_data   <= ret_select_issued;
            end
        end
    end

    always_comb begin
        case (bin_bank_data)
            2'd0:    bin_rd_data = bank_rd_data[0];
            2'd1:    bin_rd_data = bank_rd_data[1];
            default: bin_rd_data = bank_rd_data[2];
        endcase
        case (sweep_select_data[1:0])
            2'd0:    new_word = bank_rd_data[0];
            2'd1:    new_word = bank_rd_data[1];
            default: new_word = bank_rd_data[2];
        endcase
        case (ret_select_data[1:0])
            2'd0:    ret_word = bank_rd_data[0];
            2'd1:    ret_word = bank_rd_data[1];
            default: ret_word = bank_rd_data[2];
        endcase
    end

    assign sweep_new_count = new_word[8 * sweep_select_data[3:2] +: 8];
    assign sweep_ret_count = ret_word[8 * ret_select_data[3:2] +: 8];

    // port sharing checks
    always_comb begin
        bin_banks   = '0;
        sweep_banks = '0;
        if (bin_rd_en) begin
            bin_banks[bin_rd_bank] = 1'b1;
        end
        if (bin_wr_en) begin
            bin_banks[bin_wr_bank] = 1'b1;
        end
        if (sweep_rd_en) begin
            sweep_banks[new_bank] = 1'b1;
            sweep_banks[ret_bank] = 1'b1;
        end
        if (sweep_clr_en) begin
            sweep_banks[ret_bank] = 1'b1;
        end
    end

    banks_disjoint: assert property (@(posedge clk) disable iff (!rst_n) (bin_banks & sweep_banks) == '0)
        else $error("binner and sweep use one bank");

    sweep_columns_disjoint: assert property (@(posedge clk) disable iff (!rst_n)
        !(sweep_rd_en && new_bank == ret_bank))
        else $error("sweep columns share a bank");

    quiet_during_clear: assert property (@(posedge clk) disable iff (!rst_n)
        !(!clear_done && (bin_rd_en || bin_wr_en || sweep_rd_en || sweep_clr_en)))
        else $error("count plane used during the reset clear");

    bank0_no_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_rd_en[0] && bank_wr_en[0] && bank_rd_addr[0] == bank_wr_addr[0]))
        else $error("bank 0 read and written at one address");

    bank1_no_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_rd_en[1] && bank_wr_en[1] && bank_rd_addr[1] == bank_wr_addr[1]))
        else $error("bank 1 read and written at one address");

    bank2_no_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_rd_en[2] && bank_wr_en[2] && bank_rd_addr[2] == bank_wr_addr[2]))
        else $error("bank 2 read and written at one address");

endmodule
