// Quantizer, q = saturate(round_half_even(RN32(x * r))) on 16 FP16 lanes with a shared FP32 r.
// Stage 1 normalizes x and classifies each lane by the product's exponent, stage 2
// forms the exact 11 x 24 significand product, stage 3 rounds it to FP32 and aligns
// it to the integer point, and stage 4 rounds to an integer and clamps to INT8.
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

    // Stage 1: decode r
    // A subnormal r is flushed to zero. That cannot change q, because even the
    // largest FP16 x times such an r stays far below 0.5.
    logic        r_sign;
    logic        r_zero;
    logic        r_special;
    logic signed [9:0] r_exponent;

    assign r_sign = r[31];
    assign r_zero = r[30:23] == 8'd0;
    assign r_special = r[30:23] == 8'hFF;
    assign r_exponent = $signed({2'b00, r[30:23]}) - 10'sd127;

    // Stage 1: normalize x and classify
    // The exact product is P * 2^(t - 33) with P in [2^33, 2^35) and t the sum of
    // the unbiased exponents. Below t = -2 it rounds to 0, from t = 7 on it saturates.
    logic [10:0] lane_significand_next [LANES];
    logic [3:0]  lane_exponent_next [LANES];
    logic        lane_sign_next [LANES];
    logic        lane_zero_next [LANES];
    logic        lane_saturate_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [4:0]  exponent_field;
            logic [9:0]  fraction;
            logic [3:0]  leading_zeros;
            logic signed [9:0] x_exponent;
            logic signed [9:0] sum_exponent;
            logic        x_zero;
            logic        x_special;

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
                x_exponent = $signed({5'd0, exponent_field}) - 10'sd15;
            end else begin
                lane_significand_next[lane] = {1'b0, fraction} << (leading_zeros + 4'd1);
                x_exponent = -10'sd15 - $signed({6'd0, leading_zeros});
            end

            x_zero = (exponent_field == 5'd0) && (fraction == 10'd0);
            x_special = exponent_field == 5'h1F;
            sum_exponent = x_exponent + r_exponent;

            lane_sign_next[lane] = x[16 * lane + 15] ^ r_sign;
            lane_exponent_next[lane] = 4'(sum_exponent + 10'sd2);

            // Inf or NaN on either side saturates by sign, ahead of the zero cases
            if (x_special || r_special) begin
                lane_saturate_next[lane] = 1'b1;
                lane_zero_next[lane] = 1'b0;
            end else if (x_zero || r_zero || (sum_exponent < -10'sd2)) begin
                lane_saturate_next[lane] = 1'b0;
                lane_zero_next[lane] = 1'b1;
            end else begin
                lane_saturate_next[lane] = sum_exponent > 10'sd6;
                lane_zero_next[lane] = 1'b0;
            end
        end
    end

    logic [23:0] r_significand;
    logic [10:0] lane_significand [LANES];
    logic [3:0]  lane_exponent [LANES];
    logic        lane_sign [LANES];
    logic        lane_zero [LANES];
    logic        lane_saturate [LANES];

    always_ff @(posedge normalize_clk) begin
        r_significand <= {1'b1, r[22:0]};
        for (int lane = 0; lane < LANES; lane++) begin
            lane_significand[lane] <= lane_significand_next[lane];
            lane_exponent[lane] <= lane_exponent_next[lane];
            lane_sign[lane] <= lane_sign_next[lane];
            lane_zero[lane] <= lane_zero_next[lane];
            lane_saturate[lane] <= lane_saturate_next[lane];
        end
    end

    // Stage 2: significand product
    // Bits below 9 matter only as a sticky bit, so they are ORed here.
    logic [25:0] product_top [LANES];
    logic        product_sticky [LANES];
    logic [3:0]  product_exponent [LANES];
    logic        product_sign [LANES];
    logic        product_zero [LANES];
    logic        product_saturate [LANES];

    always_ff @(posedge product_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [34:0] product;
            product = 35'(lane_significand[lane]) * 35'(r_significand);
            product_top[lane] <= product[34:9];
            product_sticky[lane] <= product[8:0] != 9'd0;
            product_exponent[lane] <= lane_exponent[lane];
            product_sign[lane] <= lane_sign[lane];
            product_zero[lane] <= lane_zero[lane];
            product_saturate[lane] <= lane_saturate[lane];
        end
    end

    // Stage 3: round to FP32 and align to the integer point
    // The rounded significand is kept as a 25-bit fixed-point number with its
    // binary point 23 places up, so a carry out of the rounding needs no shift.
    // For the exponents left, the integer point lies between bits 16 and 24.
    logic [7:0] integer_part_next [LANES];
    logic       round_bit_next [LANES];
    logic       sticky_bit_next [LANES];
    logic       align_saturate_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [23:0] significand;
            logic        guard;
            logic        sticky;
            logic [24:0] rounded;
            logic [31:0] rounded_wide;
            logic [3:0]  exponent;
            logic [3:0]  shift;
            logic [7:0]  fraction_mask;

            if (product_top[lane][25]) begin
                significand = product_top[lane][25:2];
                guard = product_top[lane][1];
                sticky = product_top[lane][0] || product_sticky[lane];
                exponent = product_exponent[lane] + 4'd1;
            end else begin
                significand = product_top[lane][24:1];
                guard = product_top[lane][0];
                sticky = product_sticky[lane];
                exponent = product_exponent[lane];
            end
            rounded = {1'b0, significand} + {24'd0, guard && (sticky || significand[0])};

            // exponent holds t + 2, and the integer part is rounded >> (25 - exponent)
            shift = (exponent > 4'd8) ? 4'd0 : 4'd8 - exponent;
            fraction_mask = 8'((9'd1 << shift) - 9'd1);

            integer_part_next[lane] = rounded[24:17] >> shift;
            // Zero-extended, so that no shift value can index past the end
            rounded_wide = {7'd0, rounded};
            round_bit_next[lane] = rounded_wide[5'd16 + 5'(shift)];
            sticky_bit_next[lane] = (rounded[15:0] != 16'd0) || ((rounded[23:16] & fraction_mask) != 8'd0);
            align_saturate_next[lane] = product_saturate[lane] || (exponent > 4'd8);
        end
    end

    logic [7:0] integer_part [LANES];
    logic       round_bit [LANES];
    logic       sticky_bit [LANES];
    logic       align_sign [LANES];
    logic       align_zero [LANES];
    logic       align_saturate [LANES];

    always_ff @(posedge align_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            integer_part[lane] <= integer_part_next[lane];
            round_bit[lane] <= round_bit_next[lane];
            sticky_bit[lane] <= sticky_bit_next[lane];
            align_sign[lane] <= product_sign[lane];
            align_zero[lane] <= product_zero[lane];
            align_saturate[lane] <= align_saturate_next[lane];
        end
    end

    // Stage 4: round to integer and clamp
    logic [7:0] q_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [8:0] magnitude;
            magnitude = {1'b0, integer_part[lane]} + {8'd0, round_bit[lane] && (sticky_bit[lane] || integer_part[lane][0])};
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
