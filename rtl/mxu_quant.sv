// Quantizer, q = saturate(round_half_even(RN32(x * r))) on 16 FP16 lanes with a shared FP32 r.
// Stage 1 normalizes x, stage 2 classifies each lane by the product's exponent and forms
// the exact 11 x 24 significand product in carry-save form, stage 3 completes the product
// with the FP32 rounding folded into a carry and a sticky bit, and stage 4 aligns it to the
// integer point, rounds to an integer and clamps to INT8.
// Only products from 0.25 up to 256 need the datapath, because anything below
// rounds to 0 and anything above saturates, so the exponent fits in four bits.
module mxu_quant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [255:0] x,
    input  logic [31:0]  r,
    output logic         out_valid,
    output logic [127:0] q
);

    localparam int LANES = 16;

    // Valid pipeline
    logic valid_normalize;
    logic valid_product;
    logic valid_align;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_normalize <= 1'b0;
            valid_product <= 1'b0;
            valid_align <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_normalize <= in_valid;
            valid_product <= valid_normalize;
            valid_align <= valid_product;
            out_valid <= valid_align;
        end
    end

    // Stage clock gates
    logic normalize_clk;
    logic product_clk;
    logic align_clk;
    logic output_clk;

    mxu_clock_gate u_normalize_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (normalize_clk)
    );

    mxu_clock_gate u_product_gate (
        .clk        (clk),
        .enable     (valid_normalize),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    mxu_clock_gate u_align_gate (
        .clk        (clk),
        .enable     (valid_product),
        .test_enable(scan_en),
        .gated_clk  (align_clk)
    );

    mxu_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_align),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    // Stage 1: sign of the product
    logic r_sign_next;

    assign r_sign_next = r[31];

    // Stage 1: normalize x
    // A zero x comes out with a zero significand and an Inf or NaN with exponent 16.
    logic [10:0] lane_significand_next [LANES];
    logic signed [5:0] lane_exponent_next [LANES];
    logic        lane_sign_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [4:0]  exponent_field;
            logic [9:0]  fraction;
            logic [3:0]  leading_zeros;

            exponent_field = x[16 * lane + 10 +: 5];
            fraction = x[16 * lane +: 10];

            leading_zeros = 4'd10;
            for (int bit_index = 0; bit_index < 10; bit_index++) begin
                if (fraction[bit_index]) begin
                    leading_zeros = 4'(9 - bit_index);
                end
            end

            if (exponent_field != 5'd0) begin
                lane_significand_next[lane] = {1'b1, fraction};
                lane_exponent_next[lane] = $signed({1'b0, exponent_field}) - 6'sd15;
            end else begin
                lane_significand_next[lane] = {1'b0, fraction} << (leading_zeros + 4'd1);
                lane_exponent_next[lane] = -6'sd15 - $signed({2'b00, leading_zeros});
            end

            lane_sign_next[lane] = x[16 * lane + 15] ^ r_sign_next;
        end
    end

    logic [23:0] r_significand;
    logic [7:0]  r_exponent;
    logic [10:0] lane_significand [LANES];
    logic signed [5:0] lane_exponent [LANES];
    logic        lane_sign [LANES];

    always_ff @(posedge normalize_clk) begin
        r_significand <= {1'b1, r[22:0]};
        r_exponent <= r[30:23];
        for (int lane = 0; lane < LANES; lane++) begin
            lane_significand[lane] <= lane_significand_next[lane];
            lane_exponent[lane] <= lane_exponent_next[lane];
            lane_sign[lane] <= lane_sign_next[lane];
        end
    end

    // Stage 2: classify
    // The exact product is P * 2^(t - 33) with P in [2^33, 2^35) and t the sum of
    // the unbiased exponents. Below t = -2 it rounds to 0, from t = 7 on it saturates.
    logic       r_zero;
    logic       r_special;
    logic [3:0] product_exponent_next [LANES];
    logic       product_zero_next [LANES];
    logic       product_saturate_next [LANES];

    // A subnormal r is flushed to zero. That cannot change q, because even the
    // largest FP16 x times such an r stays far below 0.5.
    assign r_zero = r_exponent == 8'd0;
    assign r_special = r_exponent == 8'hFF;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic signed [9:0] sum_exponent;
            logic        x_zero;
            logic        x_special;

            x_zero = !lane_significand[lane][10];
            x_special = lane_exponent[lane] == 6'sd16;
            sum_exponent = 10'(lane_exponent[lane]) + $signed({2'b00, r_exponent}) - 10'sd127;
            product_exponent_next[lane] = 4'(sum_exponent + 10'sd2);

            // Inf or NaN on either side saturates by sign, ahead of the zero cases
            if (x_special || r_special) begin
                product_saturate_next[lane] = 1'b1;
                product_zero_next[lane] = 1'b0;
            end else if (x_zero || r_zero || (sum_exponent < -10'sd2)) begin
                product_saturate_next[lane] = 1'b0;
                product_zero_next[lane] = 1'b1;
            end else begin
                product_saturate_next[lane] = sum_exponent > 10'sd6;
                product_zero_next[lane] = 1'b0;
            end
        end
    end

    // Stage 2: significand product in carry-save form
    // Radix-4 digits of x select 0, r, 2r or their complements, and the six rows
    // go through three levels of carry-save adders. The sign extension of the
    // rows is folded into constant top bits, and each row's +1 for a negative
    // digit rides in a free low bit of the next row. The top digit is never
    // negative, because x has no bit 11. Sums are modulo 2^35, which holds P
    // exactly. Bits below 9 are added here already, because they only give the
    // sticky bit and a carry into bit 9.
    logic [25:0] product_sum_next [LANES];
    logic [25:0] product_carry_next [LANES];
    logic        product_low_carry_next [LANES];
    logic        product_sticky_next [LANES];

    function automatic logic [69:0] carry_save(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
        logic [34:0] sum;
        logic [34:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {sum, carry};
    endfunction

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [12:0] padded;
            logic [2:0]  triple;
            logic        negative [6];
            logic        single;
            logic        double;
            logic [24:0] multiple;
            logic [24:0] selected;
            logic [34:0] row;
            logic [34:0] rows [6];
            logic [34:0] level1 [4];
            logic [34:0] level2 [3];
            logic [34:0] level3 [2];
            logic [8:0]  low_propagate;
            logic [8:0]  low_kill_free;

            padded = {1'b0, lane_significand[lane], 1'b0};
            for (int digit = 0; digit < 6; digit++) begin
                triple = padded[2 * digit +: 3];
                negative[digit] = triple[2];
                single = triple[1] ^ triple[0];
                double = (triple == 3'b100) || (triple == 3'b011);
                multiple = ({25{single}} & {1'b0, r_significand}) | ({25{double}} & {r_significand, 1'b0});
                selected = multiple ^ {25{negative[digit]}};
                if (digit == 0) begin
                    rows[digit] = {7'd0, !negative[digit], negative[digit], negative[digit], selected};
                end else begin
                    row = {6'd0, 1'b1, !negative[digit], selected, 1'b0, negative[digit - 1]};
                    rows[digit] = row << (2 * digit - 2);
                end
            end

            {level1[0], level1[1]} = carry_save(rows[0], rows[1], rows[2]);
            {level1[2], level1[3]} = carry_save(rows[3], rows[4], rows[5]);

            {level2[0], level2[1]} = carry_save(level1[0], level1[1], level1[2]);
            level2[2] = level1[3];

            {level3[0], level3[1]} = carry_save(level2[0], level2[1], level2[2]);

            // The low sum is zero when each bit matches the carry that a zero below would pass on
            low_propagate = level3[0][8:0] ^ level3[1][8:0];
            low_kill_free = {level3[0][7:0] | level3[1][7:0], 1'b0};
            product_sum_next[lane] = level3[0][34:9];
            product_carry_next[lane] = level3[1][34:9];
            product_low_carry_next[lane] = 1'(({1'b0, level3[0][8:0]} + {1'b0, level3[1][8:0]}) >> 9);
            product_sticky_next[lane] = low_propagate != low_kill_free;
        end
    end

    logic [25:0] product_sum [LANES];
    logic [25:0] product_carry [LANES];
    logic        product_low_carry [LANES];
    logic        product_sticky [LANES];
    logic [3:0]  product_exponent [LANES];
    logic        product_sign [LANES];
    logic        product_zero [LANES];
    logic        product_saturate [LANES];

    always_ff @(posedge product_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            product_sum[lane] <= product_sum_next[lane];
            product_carry[lane] <= product_carry_next[lane];
            product_low_carry[lane] <= product_low_carry_next[lane];
            product_sticky[lane] <= product_sticky_next[lane];
            product_exponent[lane] <= product_exponent_next[lane];
            product_sign[lane] <= lane_sign[lane];
            product_zero[lane] <= product_zero_next[lane];
            product_saturate[lane] <= product_saturate_next[lane];
        end
    end

    // Stage 3: complete the product
    // With T = P[34:9] and e = t + 2, the integer point lies below T[26 - e] and
    // the round bit is T[25 - e]. Rounding to FP32 first and then to an integer
    // is folded into the round and sticky bits, so no rounded significand is
    // formed. The FP32 round-up changes the integer rounding only through the
    // bits between the round bit and the FP32 LSB (T[2], or T[1] when T[25] is
    // clear): when they are all ones it carries into the round bit, and otherwise
    // it only makes them nonzero. Whether they are all ones or all zeros is read
    // from the two vectors bit by bit beside the add, and T[25] picks the FP32
    // LSB last. The shift to the integer point waits for stage 4.
    logic [8:0] align_product_next [LANES];
    logic       align_carry_next [LANES];
    logic       align_sticky_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [25:0] sum;
            logic [25:0] carry;
            logic [25:0] propagate;
            logic [25:0] generate_carry;
            logic [25:0] kill_free;
            logic [2:0]  low_bits;
            logic [24:2] middle_mask;
            logic [24:2] middle_ones;
            logic [24:2] middle_zeros;
            logic        middle_all;
            logic        middle_none;
            logic        increment_high;
            logic        increment_low;

            sum = product_sum[lane];
            carry = product_carry[lane];
            align_product_next[lane] = 9'((sum + carry + 26'(product_low_carry[lane])) >> 17);

            // Bits between the round bit and T[2]
            propagate = sum ^ carry;
            generate_carry = sum & carry;
            kill_free = sum | carry;
            low_bits = {1'b0, sum[1:0]} + {1'b0, carry[1:0]} + 3'(product_low_carry[lane]);
            middle_ones[2] = propagate[2] ^ low_bits[2];
            middle_zeros[2] = !(propagate[2] ^ low_bits[2]);
            for (int bit_index = 3; bit_index <= 24; bit_index++) begin
                middle_ones[bit_index] = propagate[bit_index] ^ generate_carry[bit_index - 1];
                middle_zeros[bit_index] = !(propagate[bit_index] ^ kill_free[bit_index - 1]);
            end
            for (int bit_index = 2; bit_index <= 24; bit_index++) begin
                middle_mask[bit_index] = 6'(bit_index) + {2'b00, product_exponent[lane]} <= 6'd24;
            end
            middle_all = (middle_ones | ~middle_mask) == '1;
            middle_none = (middle_zeros | ~middle_mask) == '1;

            // FP32 round-up for either LSB, and what it does below the round bit
            increment_high = low_bits[1] && (middle_ones[2] || low_bits[0] || product_sticky[lane]);
            increment_low = low_bits[0] && (low_bits[1] || product_sticky[lane]);
            if (align_product_next[lane][8]) begin
                align_carry_next[lane] = increment_high && middle_all;
                align_sticky_next[lane] = increment_high || !middle_none;
            end else begin
                align_carry_next[lane] = increment_low && middle_all && low_bits[1];
                align_sticky_next[lane] = increment_low || !middle_none || low_bits[1];
            end
        end
    end

    logic [8:0] align_product [LANES];
    logic [3:0] align_exponent [LANES];
    logic       align_carry [LANES];
    logic       align_sticky [LANES];
    logic       align_sign [LANES];
    logic       align_zero [LANES];
    logic       align_saturate [LANES];

    always_ff @(posedge align_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            align_product[lane] <= align_product_next[lane];
            align_exponent[lane] <= product_exponent[lane];
            align_carry[lane] <= align_carry_next[lane];
            align_sticky[lane] <= align_sticky_next[lane];
            align_sign[lane] <= product_sign[lane];
            align_zero[lane] <= product_zero[lane];
            align_saturate[lane] <= product_saturate[lane];
        end
    end

    // Stage 4: align to the integer point, round to integer and clamp
    // An exponent e above 8 already saturates, so e = 8 with T[25] set comes out
    // as a magnitude of 128 or more.
    logic [7:0] q_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [8:0] aligned;
            logic [7:0] integer_part;
            logic       round_bit;
            logic       sticky_bit;
            logic [8:0] magnitude;

            aligned = align_product[lane] >> (4'd8 - align_exponent[lane]);
            integer_part = aligned[8:1];
            round_bit = aligned[0] || align_carry[lane];
            sticky_bit = aligned[0] && align_sticky[lane];

            magnitude = {1'b0, integer_part} + {8'd0, round_bit && (sticky_bit || integer_part[0])};
            if (align_zero[lane]) begin
                q_next[lane] = 8'd0;
            end else if (align_saturate[lane] || (magnitude > 9'd127)) begin
                q_next[lane] = align_sign[lane] ? 8'h80 : 8'h7F;
            end else begin
                q_next[lane] = align_sign[lane] ? 8'(-magnitude) : magnitude[7:0];
            end
        end
    end

    always_ff @(posedge output_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            q[8 * lane +: 8] <= q_next[lane];
        end
    end

endmodule
