module pcd_label_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        push,
    input  logic [31:0] push_data,
    output logic [4:0]  free,
    output logic        label_valid,
    input  logic        label_ready,
    output logic [31:0] label_data
);

    localparam int STORE_DEPTH = 15;

    logic [31:0] store_word [STORE_DEPTH];
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer;
    logic [3:0]  stored;

    logic        pop;
    logic        output_load;
    logic        load_from_store;
    logic        bypass;
    logic        store_write;
    logic        store_read;
    logic [3:0]  read_pointer_next;
    logic [3:0]  write_pointer_next;

    assign pop = label_valid && label_ready;
    assign output_load = !label_valid || label_ready;
    assign load_from_store = output_load && (stored != 4'd0);
    assign bypass = output_load && (stored == 4'd0) && push;
    assign store_write = push && !bypass;
    assign store_read = load_from_store;

    assign read_pointer_next = (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
    assign write_pointer_next = (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_valid <= 1'b0;
            label_data  <= 32'd0;
        end else if (output_load) begin
            label_valid <= load_from_store || push;
            if (load_from_store) begin
                label_data <= store_word[read_pointer];
            end else if (push) begin
                label_data <= push_data;
            end
        end
    end

    // storage behind the output register
    // Each entry has its own gate, opened only by a write to it, so an entry
    // loads the pushed record without an enable of its own.
    for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
        logic        entry_clk;
        logic [31:0] word;

        pcd_clock_gate u_gate (
            .clk         (clk),
            .enable      (store_write && write_pointer == 4'(entry)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= push_data;
        end

        assign store_word[entry] = word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 4'd0;
            write_pointer <= 4'd0;
            stored        <= 4'd0;
        end else begin
            if (store_read) begin
                read_pointer <= read_pointer_next;
            end
            if (store_write) begin
                write_pointer <= write_pointer_next;
            end
            if (store_write && !store_read) begin
                stored <= stored + 4'd1;
            end else if (store_read && !store_write) begin
                stored <= stored - 4'd1;
            end
        end
    end

    // free slots, output register included
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 5'd16;
        end else if (push && !pop) begin
            free <= free - 5'd1;
        end else if (pop && !push) begin
            free <= free + 5'd1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) push |-> free != 5'd0)
        else $error("record pushed into a full output buffer");

endmodule
