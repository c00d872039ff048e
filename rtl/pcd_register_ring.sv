module pcd_register_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_core_rst_n,
    output logic        cfg_valid,
    output logic [7:0]  cfg_k0,
    output logic [15:0] cfg_floor0,
    output logic [8:0]  cfg_offset0,
    output logic [7:0]  cfg_k1,
    output logic [15:0] cfg_floor1,
    output logic [8:0]  cfg_offset1,
    input  logic [15:0] status_mean0,
    input  logic [15:0] status_threshold0,
    input  logic [15:0] status_dropped0,
    input  logic [15:0] status_overflow0,
    input  logic [15:0] status_mean1,
    input  logic [15:0] status_threshold1,
    input  logic [15:0] status_dropped1,
    input  logic [15:0] status_overflow1
);

    localparam logic [7:0]  K_RESET      = 8'h30;
    localparam logic [15:0] FLOOR_RESET  = 16'd20;
    localparam logic [8:0]  OFFSET_RESET = 9'd0;

    logic        frame_done;
    logic        frame_write;
    logic [3:0]  frame_hop;
    logic [7:0]  frame_address;
    logic [15:0] frame_value;
    logic        frame_execute;
    logic        frame_pass;
    logic [15:0] read_value;
    logic [31:0] frame_out;

    logic [7:0]  reg_k0;
    logic [15:0] reg_floor0;
    logic [8:0]  reg_offset0;
    logic [7:0]  reg_k1;
    logic [15:0] reg_floor1;
    logic [8:0]  reg_offset1;

    logic [15:0] ring_mean0;
    logic [15:0] ring_threshold0;
    logic [15:0] ring_dropped0;
    logic [15:0] ring_overflow0;
    logic [15:0] ring_mean1;
    logic [15:0] ring_threshold1;
    logic [15:0] ring_dropped1;
    logic [15:0] ring_overflow1;

    logic        cfg_req;
    logic        cfg_req_core;
    logic        cfg_ack;
    logic        cfg_ack_ring;
    logic [7:0]  cfg_bundle_k0;
    logic [15:0] cfg_bundle_floor0;
    logic [8:0]  cfg_bundle_offset0;
    logic [7:0]  cfg_bundle_k1;
    logic [15:0] cfg_bundle_floor1;
    logic [8:0]  cfg_bundle_offset1;

    logic        status_req;
    logic        status_req_ring;
    logic        status_ack;
    logic        status_ack_core;
    logic [15:0] status_bundle_mean0;
    logic [15:0] status_bundle_threshold0;
    logic [15:0] status_bundle_dropped0;
    logic [15:0] status_bundle_overflow0;
    logic [15:0] status_bundle_mean1;
    logic [15:0] status_bundle_threshold1;
    logic [15:0] status_bundle_dropped1;
    logic [15:0] status_bundle_overflow1;

    // frame decode
    assign frame_done    = ring_in_data[31];
    assign frame_write   = ring_in_data[30];
    assign frame_hop     = ring_in_data[29:26];
    assign frame_address = ring_in_data[23:16];
    assign frame_value   = ring_in_data[15:0];
    assign frame_execute = ring_in_valid && !frame_done && frame_hop == 4'd1;
    assign frame_pass    = ring_in_valid && !frame_done && frame_hop > 4'd1;

    always_comb begin
        case (frame_address)
            8'h00:   read_value = {8'd0, reg_k0};
            8'h01:   read_value = reg_floor0;
            8'h02:   read_value = {7'd0, reg_offset0};
            8'h03:   read_value = ring_mean0;
            8'h04:   read_value = ring_threshold0;
            8'h05:   read_value = ring_dropped0;
            8'h06:   read_value = ring_overflow0;
            8'h10:   read_value = {8'd0, reg_k1};
            8'h11:   read_value = reg_floor1;
            8'h12:   read_value = {7'd0, reg_offset1};
            8'h13:   read_value = ring_mean1;
            8'h14:   read_value = ring_threshold1;
            8'h15:   read_value = ring_dropped1;
            8'h16:   read_value = ring_overflow1;
            default: read_value = '0;
        endcase
    end

    always_comb begin
        frame_out = ring_in_data;
        if (frame_execute) begin
            frame_out[31]    = 1'b1;
            frame_out[29:26] = 4'd0;
            if (!frame_write) begin
                frame_out[15:0] = read_value;
            end
        end else if (frame_pass) begin
            frame_out[29:26] = frame_hop - 4'd1;
        end
    end

    // ring node, one cycle from in to out
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (ring_in_valid) begin
                ring_out_data <= frame_out;
            end
        end
    end

    // read-write registers
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reg_k0      <= K_RESET;
            reg_floor0  <= FLOOR_RESET;
            reg_offset0 <= OFFSET_RESET;
            reg_k1      <= K_RESET;
            reg_floor1  <= FLOOR_RESET;
            reg_offset1 <= OFFSET_RESET;
        end else if (frame_execute && frame_write) begin
            case (frame_address)
                8'h00:   reg_k0 <= frame_value[7:0];
                8'h01:   reg_floor0 <= frame_value;
                8'h02:   reg_offset0 <= frame_value[8:0];
                8'h10:   reg_k1 <= frame_value[7:0];
                8'h11:   reg_floor1 <= frame_value;
                8'h12:   reg_offset1 <= frame_value[8:0];
                default: ;
            endcase
        end
    end

    // configuration crossing, ring to core
    // Both crossings belong to the core reset, which clears the core side
    // through rst_n and the ring side through ring_core_rst_n, released on
    // ring_clk. The ring reset touches neither handshake, so the copy keeps
    // running while ring_rst_n is low and carries the RW registers' reset
    // values to the core.
    pcd_sync u_cfg_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_core_rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_ring)
    );

    always_ff @(posedge ring_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n) begin
            cfg_req <= 1'b0;
        end else if (cfg_ack_ring == cfg_req) begin
            cfg_req <= !cfg_req;
        end
    end

    // The bundle loads only in the edge that toggles cfg_req, or while the
    // core reset holds both sides, so it is stable whenever the core can take
    // a request. It has no reset of its own.
    always_ff @(posedge ring_clk) begin
        if (cfg_ack_ring == cfg_req) begin
            cfg_bundle_k0      <= reg_k0;
            cfg_bundle_floor0  <= reg_floor0;
            cfg_bundle_offset0 <= reg_offset0;
            cfg_bundle_k1      <= reg_k1;
            cfg_bundle_floor1  <= reg_floor1;
            cfg_bundle_offset1 <= reg_offset1;
        end
    end

    pcd_sync u_cfg_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (cfg_req_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack     <= 1'b0;
            cfg_valid   <= 1'b0;
            cfg_k0      <= K_RESET;
            cfg_floor0  <= FLOOR_RESET;
            cfg_offset0 <= OFFSET_RESET;
            cfg_k1      <= K_RESET;
            cfg_floor1  <= FLOOR_RESET;
            cfg_offset1 <= OFFSET_RESET;
        end else if (cfg_req_core != cfg_ack) begin
            cfg_ack     <= cfg_req_core;
            cfg_valid   <= 1'b1;
            cfg_k0      <= cfg_bundle_k0;
            cfg_floor0  <= cfg_bundle_floor0;
            cfg_offset0 <= cfg_bundle_offset0;
            cfg_k1      <= cfg_bundle_k1;
            cfg_floor1  <= cfg_bundle_floor1;
            cfg_offset1 <= cfg_bundle_offset1;
        end
    end

    // status crossing, core to ring
    pcd_sync u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_core)
    );

    // The bundle loads only in the edge that toggles status_req, or while the
    // core reset holds both sides, so it is stable whenever the ring can take
    // a request. It has no reset of its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_req <= 1'b0;
        end else if (status_ack_core == status_req) begin
            status_req <= !status_req;
        end
    end

    always_ff @(posedge clk) begin
        if (status_ack_core == status_req) begin
            status_bundle_mean0      <= status_mean0;
            status_bundle_threshold0 <= status_threshold0;
            status_bundle_dropped0   <= status_dropped0;
            status_bundle_overflow0  <= status_overflow0;
            status_bundle_mean1      <= status_mean1;
            status_bundle_threshold1 <= status_threshold1;
            status_bundle_dropped1   <= status_dropped1;
            status_bundle_overflow1  <= status_overflow1;
        end
    end

    // The ring's copies of the read-only registers clear with the core reset
    // and keep following the core while ring_rst_n is low.
    pcd_sync u_status_req_sync (
        .clk   (ring_clk),
        .rst_n (ring_core_rst_n),
        .d     (status_req),
        .q     (status_req_ring)
    );

    always_ff @(posedge ring_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n) begin
            status_ack      <= 1'b0;
            ring_mean0      <= '0;
            ring_threshold0 <= '0;
            ring_dropped0   <= '0;
            ring_overflow0  <= '0;
            ring_mean1      <= '0;
            ring_threshold1 <= '0;
            ring_dropped1   <= '0;
            ring_overflow1  <= '0;
        end else if (status_req_ring != status_ack) begin
            status_ack      <= status_req_ring;
            ring_mean0      <= status_bundle_mean0;
            ring_threshold0 <= status_bundle_threshold0;
            ring_dropped0   <= status_bundle_dropped0;
            ring_overflow0  <= status_bundle_overflow0;
            ring_mean1      <= status_bundle_mean1;
            ring_threshold1 <= status_bundle_threshold1;
            ring_dropped1   <= status_bundle_dropped1;
            ring_overflow1  <= status_bundle_overflow1;
        end
    end

endmodule
