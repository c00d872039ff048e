module pcd_sqrt_table (
    input  logic [5:0] index,
    output logic [6:0] root
);

    // root = floor(16 * sqrt(index) + 0.5), tabulated offline in double precision
    always_comb begin
        case (index)
            6'd0: root = 7'd0;
            6'd1: root = 7'd16;
            6'd2: root = 7'd23;
            6'd3: root = 7'd28;
            6'd4: root = 7'd32;
            6'd5: root = 7'd36;
            6'd6: root = 7'd39;
            6'd7: root = 7'd42;
            6'd8: root = 7'd45;
            6'd9: root = 7'd48;
            6'd10: root = 7'd51;
            6'd11: root = 7'd53;
            6'd12: root = 7'd55;
            6'd13: root = 7'd58;
            6'd14: root = 7'd60;
            6'd15: root = 7'd62;
            6'd16: root = 7'd64;
            6'd17: root = 7'd66;
            6'd18: root = 7'd68;
            6'd19: root = 7'd70;
            6'd20: root = 7'd72;
            6'd21: root = 7'd73;
            6'd22: root = 7'd75;
            6'd23: root = 7'd77;
            6'd24: root = 7'd78;
            6'd25: root = 7'd80;
            6'd26: root = 7'd82;
            6'd27: root = 7'd83;
            6'd28: root = 7'd85;
            6'd29: root = 7'd86;
            6'd30: root = 7'd88;
            6'd31: root = 7'd89;
            6'd32: root = 7'd91;
            6'd33: root = 7'd92;
            6'd34: root = 7'd93;
            6'd35: root = 7'd95;
            6'd36: root = 7'd96;
            6'd37: root = 7'd97;
            6'd38: root = 7'd99;
            6'd39: root = 7'd100;
            6'd40: root = 7'd101;
            6'd41: root = 7'd102;
            6'd42: root = 7'd104;
            6'd43: root = 7'd105;
            6'd44: root = 7'd106;
            6'd45: root = 7'd107;
            6'd46: root = 7'd109;
            6'd47: root = 7'd110;
            6'd48: root = 7'd111;
            6'd49: root = 7'd112;
            6'd50: root = 7'd113;
            6'd51: root = 7'd114;
            6'd52: root = 7'd115;
            6'd53: root = 7'd116;
            6'd54: root = 7'd118;
            6'd55: root = 7'd119;
            6'd56: root = 7'd120;
            6'd57: root = 7'd121;
            6'd58: root = 7'd122;
            6'd59: root = 7'd123;
            6'd60: root = 7'd124;
            6'd61: root = 7'd125;
            6'd62: root = 7'd126;
            6'd63: root = 7'd127;
        endcase
    end

endmodule
