// Reciprocal unit for the quantizer, r = 127/amax rounded to nearest even in FP32.
// The FP16 amax is normalized as start is sampled, so that subnormals need no
// special case later. A restoring divider then forms 26 quotient bits of
// 2032/M, two per cycle, where M is the 11-bit normalized significand. Each cycle
// compares four times the remainder with M, 2M and 3M side by side, and 3M is
// formed once at the start. The last cycle rounds with the remainder as sticky
// bit and packs the FP32 word.
module mxu_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [15:0] amax,
    output logic        busy,
    output logic        done,
    output logic [31:0] r
);

    localparam logic [3:0] LAST_STEP = 4'd13;

    // Dividend 2032 = 127 * 16, pre-halved because every step doubles the remainder
    localparam logic [10:0] REMAINDER_START = 11'd1016;

    // Normalization
    logic [4:0]  amax_exponent;
    logic [9:0]  amax_fraction;
    logic [3:0]  leading_zeros;
    logic [10:0] divisor_next;
    logic [7:0]  exponent_next;
    logic        zero_next;

    assign amax_exponent = amax[14:10];
    assign amax_fraction = amax[9:0];

    always_comb begin
        leading_zeros = 4'd10;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (amax_fraction[bit_index]) begin
                leading_zeros = 4'(9 - bit_index);
            end
        end
    end

    // The biased FP32 exponent of r is 148 - e for a normal amax with exponent
    // field e, and 148 + lz for a subnormal one, before the quotient's own shift.
    always_comb begin
        if (amax_exponent != 5'd0) begin
            divisor_next = {1'b1, amax_fraction};
            exponent_next = 8'd148 - {3'd0, amax_exponent};
        end else begin
            divisor_next = {1'b0, amax_fraction} << (leading_zeros + 4'd1);
            exponent_next = 8'd148 + {4'd0, leading_zeros};
        end
        zero_next = (amax_exponent == 5'd0) && (amax_fraction == 10'd0);
    end

    // Control
    logic [3:0] step;
    logic       iterate;
    logic       pack;

    assign iterate = busy && (step != LAST_STEP);
    assign pack = busy && (step == LAST_STEP);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= 4'd0;
        end else begin
            done <= pack;
            if (start) begin
                busy <= 1'b1;
                step <= 4'd0;
            end else if (pack) begin
                busy <= 1'b0;
            end else if (iterate) begin
                step <= step + 4'd1;
            end
        end
    end

    // Handshake check
    // busy must stay high for exactly the 14 cycles of a division after each start, and a new
    // start begins the count again. Nothing outside uses busy, so a fault on it shows only here.
    // The check is armed by the first edge that sees the internal reset, as in the activation
    // buffer.
`ifndef SYNTHESIS
    bit check_armed = 1'b0;
    int busy_cycles_left = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_armed <= 1'b1;
            busy_cycles_left <= 0;
        end else if (check_armed) begin
            assert (busy == (busy_cycles_left != 0)) else $error("divider busy out of step with its division");
            if (start) begin
                busy_cycles_left <= int'(LAST_STEP) + 1;
            end else if (busy_cycles_left != 0) begin
                busy_cycles_left <= busy_cycles_left - 1;
            end
        end
    end
`endif

    // Divider state
    logic        divider_clk;
    logic [10:0] divisor;
    logic [12:0] divisor_triple;
    logic [7:0]  exponent_base;
    logic        amax_zero;
    logic [10:0] remainder;
    logic [25:0] quotient;

    mxu_clock_gate u_divider_gate (
        .clk        (clk),
        .enable     (start || busy),
        .test_enable(scan_en),
        .gated_clk  (divider_clk)
    );

    // Two restoring steps per cycle, as one radix-4 step. The quotient digit is the
    // largest k in 0..3 with 4R - kM >= 0, which gives the same two bits and the same
    // remainder as two binary steps in series.
    logic [12:0] remainder_four;
    logic [13:0] difference_one;
    logic [13:0] difference_two;
    logic [13:0] difference_three;
    logic        bit_first;
    logic        bit_second;
    logic [10:0] remainder_second;

    assign remainder_four = {remainder, 2'b00};
    assign difference_one = {1'b0, remainder_four} - {3'b000, divisor};
    assign difference_two = {1'b0, remainder_four} - {2'b00, divisor, 1'b0};
    assign difference_three = {1'b0, remainder_four} - {1'b0, divisor_triple};
    assign bit_first = !difference_two[13];
    assign bit_second = bit_first ? !difference_three[13] : !difference_one[13];

    logic take_three;
    logic take_two;
    logic take_one;
    logic take_none;

    assign take_three = !difference_three[13];
    assign take_two = difference_three[13] && !difference_two[13];
    assign take_one = difference_two[13] && !difference_one[13];
    assign take_none = difference_one[13];
    assign remainder_second = ({11{take_three}} & difference_three[10:0])
                            | ({11{take_two}} & difference_two[10:0])
                            | ({11{take_one}} & difference_one[10:0])
                            | ({11{take_none}} & remainder_four[10:0]);

    always_ff @(posedge divider_clk) begin
        if (start) begin
            divisor <= divisor_next;
            divisor_triple <= {2'b00, divisor_next} + {1'b0, divisor_next, 1'b0};
            exponent_base <= exponent_next;
            amax_zero <= zero_next;
            remainder <= REMAINDER_START;
        end else if (iterate) begin
            remainder <= remainder_second;
            quotient <= {quotient[23:0], bit_first, bit_second};
        end
    end

    // Round and pack
    // The quotient 2032/M lies in (0.99, 1.99], so bit 25 tells whether the
    // significand starts there or one place lower.
    logic [23:0] significand;
    logic [7:0]  exponent_field;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [31:0] packed_r;

    always_comb begin
        if (quotient[25]) begin
            significand = quotient[25:2];
            guard = quotient[1];
            sticky = quotient[0] || (remainder != 11'd0);
            exponent_field = exponent_base;
        end else begin
            significand = quotient[24:1];
            guard = quotient[0];
            sticky = remainder != 11'd0;
            exponent_field = exponent_base - 8'd1;
        end
        round_up = guard && (sticky || significand[0]);
        packed_r = {1'b0, exponent_field, significand[22:0]} + {31'd0, round_up};
    end

    logic result_clk;

    mxu_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (pack),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
        r <= amax_zero ? 32'd0 : packed_r;
    end

endmodule
