// Fixed-point base-2 logarithm of a 16-bit count, with 12 fraction bits.
module log2_unit (
    input  logic [15:0] value,
    output logic [15:0] log_value
);

    logic [15:0] above;      // some higher bit of value is set
    logic [15:0] leading;    // one-hot leading one
    logic [3:0]  exponent;
    logic [5:0]  index;
    logic [11:0] fraction;

    // LEADING ONE
    always_comb begin
        for (int k = 0; k < 16; k++) begin
            above[k] = |(value >> (k + 1));
        end
    end

    assign leading = value & ~above;

    always_comb begin
        exponent = '0;
        for (int k = 0; k < 16; k++) begin
            exponent |= leading[k] ? 4'(k) : 4'd0;
        end
    end

    // SIX BITS BELOW THE LEADING ONE
    // Bits below bit 0 read as zero, as after the normalizing shift.
    always_comb begin
        logic [21:0] padded;
        padded = {value, 6'b0};
        index = '0;
        for (int k = 0; k < 16; k++) begin
            index |= padded[k +: 6] & {6{leading[k]}};
        end
    end

    // LOG TABLE
    always_comb begin
        case (index)
            6'd0:  fraction = 12'd0;
            6'd1:  fraction = 12'd92;
            6'd2:  fraction = 12'd182;
            6'd3:  fraction = 12'd271;
            6'd4:  fraction = 12'd358;
            6'd5:  fraction = 12'd445;
            6'd6:  fraction = 12'd530;
            6'd7:  fraction = 12'd613;
            6'd8:  fraction = 12'd696;
            6'd9:  fraction = 12'd778;
            6'd10: fraction = 12'd858;
            6'd11: fraction = 12'd937;
            6'd12: fraction = 12'd1016;
            6'd13: fraction = 12'd1093;
            6'd14: fraction = 12'd1169;
            6'd15: fraction = 12'd1244;
            6'd16: fraction = 12'd1319;
            6'd17: fraction = 12'd1392;
            6'd18: fraction = 12'd1465;
            6'd19: fraction = 12'd1536;
            6'd20: fraction = 12'd1607;
            6'd21: fraction = 12'd1677;
            6'd22: fraction = 12'd1746;
            6'd23: fraction = 12'd1814;
            6'd24: fraction = 12'd1882;
            6'd25: fraction = 12'd1949;
            6'd26: fraction = 12'd2015;
            6'd27: fraction = 12'd2080;
            6'd28: fraction = 12'd2145;
            6'd29: fraction = 12'd2208;
            6'd30: fraction = 12'd2272;
            6'd31: fraction = 12'd2334;
            6'd32: fraction = 12'd2396;
            6'd33: fraction = 12'd2457;
            6'd34: fraction = 12'd2518;
            6'd35: fraction = 12'd2578;
            6'd36: fraction = 12'd2637;
            6'd37: fraction = 12'd2696;
            6'd38: fraction = 12'd2754;
            6'd39: fraction = 12'd2812;
            6'd40: fraction = 12'd2869;
            6'd41: fraction = 12'd2926;
            6'd42: fraction = 12'd2982;
            6'd43: fraction = 12'd3037;
            6'd44: fraction = 12'd3092;
            6'd45: fraction = 12'd3146;
            6'd46: fraction = 12'd3200;
            6'd47: fraction = 12'd3254;
            6'd48: fraction = 12'd3307;
            6'd49: fraction = 12'd3359;
            6'd50: fraction = 12'd3412;
            6'd51: fraction = 12'd3463;
            6'd52: fraction = 12'd3514;
            6'd53: fraction = 12'd3565;
            6'd54: fraction = 12'd3615;
            6'd55: fraction = 12'd3665;
            6'd56: fraction = 12'd3715;
            6'd57: fraction = 12'd3764;
            6'd58: fraction = 12'd3812;
            6'd59: fraction = 12'd3861;
            6'd60: fraction = 12'd3908;
            6'd61: fraction = 12'd3956;
            6'd62: fraction = 12'd4003;
            default: fraction = 12'd4050;
        endcase
    end

    assign log_value = {exponent, fraction};

endmodule
