// Rescaler shared by all columns, result_c = RN16(acc_c * RN32(s_a * s_w[c])) with s_a = RN32(amax * RN32(1/127)).
// The start pulse comes five edges before the column sums are final. s_a is formed in the
// two cycles after it, and the channel scales follow one per cycle in four stages, so that each
// is ready when its channel reaches the accumulator stages. Those normalize the accumulator,
// multiply it by the scale in two stages (carry-save, then the add) and round to FP16 in two.
// Results shift into the output word, which is complete with out_valid after channel 7.
module mxu_rescale (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [191:0] acc,
    input  logic [15:0]  amax,
    input  logic         zero_token,
    input  logic         nonfinite_token,
    input  logic [127:0] scales,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic         nonfinite_scale_set
);

    localparam int CHANNELS = 8;

    // Significand of RN32(1/127), 0x3C010204
    localparam logic [23:0] ONE_OVER_127_SIGNIFICAND = 24'h810204;

    localparam logic [15:0] QUIET_NAN = 16'h7E00;

    function automatic logic [3:0] leading_zeros10(input logic [9:0] fraction);
        leading_zeros10 = 4'd10;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (fraction[bit_index]) begin
                leading_zeros10 = 4'(9 - bit_index);
            end
        end
    endfunction

    function automatic logic [47:0] majority(input logic [47:0] first, input logic [47:0] second, input logic [47:0] third);
        majority = (first & second) | (first & third) | (second & third);
    endfunction

    // Leading zeros of a 24-bit value as a tree of 2-bit groups. The value is padded with ones
    // to 32 bits, which gives 24 for zero.
    function automatic logic [4:0] leading_zeros24(input logic [23:0] value);
        logic [31:0] padded;
        logic [15:0] zero2;
        logic [15:0] count2;
        logic [7:0]  zero4;
        logic [15:0] count4;
        logic [3:0]  zero8;
        logic [11:0] count8;
        logic [1:0]  zero16;
        logic [7:0]  count16;

        padded = {value, 8'hFF};
        for (int group = 0; group < 16; group++) begin
            zero2[group] = padded[2 * group +: 2] == 2'b00;
            count2[group] = !padded[2 * group + 1];
        end
        for (int group = 0; group < 8; group++) begin
            zero4[group] = zero2[2 * group + 1] && zero2[2 * group];
            count4[2 * group +: 2] = zero2[2 * group + 1] ? {1'b1, count2[2 * group]} : {1'b0, count2[2 * group + 1]};
        end
        for (int group = 0; group < 4; group++) begin
            zero8[group] = zero4[2 * group + 1] && zero4[2 * group];
            count8[3 * group +: 3] = zero4[2 * group + 1] ? {1'b1, count4[4 * group +: 2]} : {1'b0, count4[4 * group + 2 +: 2]};
        end
        for (int group = 0; group < 2; group++) begin
            zero16[group] = zero8[2 * group + 1] && zero8[2 * group];
            count16[4 * group +: 4] = zero8[2 * group + 1] ? {1'b1, count8[6 * group +: 3]} : {1'b0, count8[6 * group + 3 +: 3]};
        end
        leading_zeros24 = zero16[1] ? {1'b1, count16[3:0]} : {1'b0, count16[7:4]};
    endfunction

    // RN32 of a product in [1, 4) given as its top 26 bits and a sticky bit. The result is
    // {exponent increment, significand}.
    function automatic logic [25:0] round_single(input logic [25:0] top, input logic low_sticky);
        logic [23:0] significand;
        logic        guard;
        logic        sticky;
        logic [24:0] rounded;

        if (top[25]) begin
            significand = top[25:2];
            guard = top[1];
            sticky = top[0] || low_sticky;
        end else begin
            significand = top[24:1];
            guard = top[0];
            sticky = low_sticky;
        end
        rounded = {1'b0, significand} + {24'd0, guard && (sticky || significand[0])};
        round_single = {2'(top[25]) + 2'(rounded[24]), rounded[24] || rounded[23], rounded[22:0]};
    endfunction

    // Control
    logic       start_seen;
    logic       amax_product_valid;
    logic       issuing;
    logic [2:0] issue_channel;
    logic       valid_weight;
    logic       valid_scale_partial;
    logic       valid_scale_product;
    logic       valid_scale;
    logic       valid_partial;
    logic       valid_product;
    logic       valid_rounding;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
            amax_product_valid <= 1'b0;
            issuing <= 1'b0;
            issue_channel <= 3'd0;
            valid_weight <= 1'b0;
            valid_scale_partial <= 1'b0;
            valid_scale_product <= 1'b0;
            valid_scale <= 1'b0;
            valid_partial <= 1'b0;
            valid_product <= 1'b0;
            valid_rounding <= 1'b0;
        end else begin
            start_seen <= start;
            amax_product_valid <= start_seen;
            if (amax_product_valid) begin
                issuing <= 1'b1;
                issue_channel <= 3'd0;
            end else if (issuing) begin
                issuing <= issue_channel != 3'd7;
                issue_channel <= issue_channel + 3'd1;
            end
            valid_weight <= issuing;
            valid_scale_partial <= valid_weight;
            valid_scale_product <= valid_scale_partial;
            valid_scale <= valid_scale_product;
            valid_partial <= valid_scale;
            valid_product <= valid_partial;
            valid_rounding <= valid_product;
        end
    end

    // The token's amax, flags and weight scales are read straight from the engine context, up
    // to five edges after the sums are final for channel 7. The next token's context is copied
    // no earlier than the edge after that, because every token has at least 16 reads.

    // Activation scale s_a, amax times the significand of RN32(1/127)
    logic              amax_clk;
    logic [25:0]       amax_product_top;
    logic              amax_product_sticky;
    logic signed [7:0] amax_exponent;

    mxu_clock_gate u_amax_gate (
        .clk        (clk),
        .enable     (start_seen),
        .test_enable(scan_en),
        .gated_clk  (amax_clk)
    );

    always_ff @(posedge amax_clk) begin
        logic [4:0]  exponent_field;
        logic [3:0]  leading_zeros;
        logic [10:0] significand;
        logic [34:0] product;

        exponent_field = amax[14:10];
        leading_zeros = leading_zeros10(amax[9:0]);
        if (exponent_field != 5'd0) begin
            significand = {1'b1, amax[9:0]};
            amax_exponent <= $signed({3'd0, exponent_field}) - 8'sd15;
        end else begin
            significand = {1'b0, amax[9:0]} << (leading_zeros + 4'd1);
            amax_exponent <= -8'sd15 - $signed({4'd0, leading_zeros});
        end

        product = 35'(significand) * 35'(ONE_OVER_127_SIGNIFICAND);
        amax_product_top <= product[34:9];
        amax_product_sticky <= product[8:0] != 9'd0;
    end

    logic              activation_clk;
    logic [23:0]       activation_significand;
    logic signed [7:0] activation_exponent;
    logic              activation_zero;

    mxu_clock_gate u_activation_gate (
        .clk        (clk),
        .enable     (amax_product_valid),
        .test_enable(scan_en),
        .gated_clk  (activation_clk)
    );

    always_ff @(posedge activation_clk) begin
        logic [25:0] rounded;

        rounded = round_single(amax_product_top, amax_product_sticky);
        activation_significand <= rounded[23:0];
        activation_exponent <= amax_exponent - 8'sd7 + 8'(rounded[25:24]);
        activation_zero <= amax[14:0] == 15'd0;
    end

    // Scale stage 1: normalize the channel's weight scale
    // A non-finite token turns every channel into a NaN, and a zero token clears the flag of a
    // non-finite scale, since its results are +0 whatever the scales.
    logic              weight_clk;
    logic [10:0]       weight_significand;
    logic signed [5:0] weight_exponent;
    logic              weight_sign;
    logic              weight_zero;
    logic              weight_special;
    logic [2:0]        weight_channel;
    logic              weight_last;

    mxu_clock_gate u_weight_gate (
        .clk        (clk),
        .enable     (issuing),
        .test_enable(scan_en),
        .gated_clk  (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        logic [15:0] scale;
        logic [4:0]  exponent_field;
        logic [9:0]  fraction;
        logic [3:0]  leading_zeros;

        scale = scales[16 * issue_channel +: 16];
        exponent_field = scale[14:10];
        fraction = scale[9:0];
        leading_zeros = leading_zeros10(fraction);

        if (exponent_field != 5'd0) begin
            weight_significand <= {1'b1, fraction};
            weight_exponent <= $signed({1'b0, exponent_field}) - 6'sd15;
        end else begin
            weight_significand <= {1'b0, fraction} << (leading_zeros + 4'd1);
            weight_exponent <= -6'sd15 - $signed({2'd0, leading_zeros});
        end
        weight_sign <= scale[15];
        weight_zero <= (exponent_field == 5'd0) && (fraction == 10'd0);
        weight_special <= nonfinite_token || (!zero_token && exponent_field == 5'h1F);
        weight_channel <= issue_channel;
        weight_last <= issue_channel == 3'd7;
    end

    // Scale stage 2: s_a times the low six and the high five bits of s_w
    logic              scale_partial_clk;
    logic [29:0]       scale_partial_low;
    logic [28:0]       scale_partial_high;
    logic signed [7:0] scale_partial_exponent;
    logic              scale_partial_sign;
    logic              scale_partial_zero;
    logic              scale_partial_special;
    logic [2:0]        scale_partial_channel;
    logic              scale_partial_last;

    mxu_clock_gate u_scale_partial_gate (
        .clk        (clk),
        .enable     (valid_weight),
        .test_enable(scan_en),
        .gated_clk  (scale_partial_clk)
    );

    always_ff @(posedge scale_partial_clk) begin
        scale_partial_low <= 30'(activation_significand) * 30'(weight_significand[5:0]);
        scale_partial_high <= 29'(activation_significand) * 29'(weight_significand[10:6]);
        scale_partial_exponent <= activation_exponent + 8'(weight_exponent);
        scale_partial_sign <= weight_sign;
        scale_partial_zero <= weight_zero || activation_zero;
        scale_partial_special <= weight_special;
        scale_partial_channel <= weight_channel;
        scale_partial_last <= weight_last;
    end

    // Scale stage 3: sum of the two parts
    logic              scale_product_clk;
    logic [25:0]       scale_product_top;
    logic              scale_product_sticky;
    logic signed [7:0] scale_product_exponent;
    logic              scale_product_sign;
    logic              scale_product_zero;
    logic              scale_product_special;
    logic [7:0]        scale_product_select;
    logic              scale_product_last;

    mxu_clock_gate u_scale_product_gate (
        .clk        (clk),
        .enable     (valid_scale_partial),
        .test_enable(scan_en),
        .gated_clk  (scale_product_clk)
    );

    always_ff @(posedge scale_product_clk) begin
        logic [34:0] product;
        product = {scale_partial_high, 6'd0} + 35'(scale_partial_low);
        scale_product_top <= product[34:9];
        scale_product_sticky <= product[8:0] != 9'd0;
        scale_product_exponent <= scale_partial_exponent;
        scale_product_sign <= scale_partial_sign;
        scale_product_zero <= scale_partial_zero;
        scale_product_special <= scale_partial_special;
        scale_product_select <= 8'd1 << scale_partial_channel;
        scale_product_last <= scale_partial_last;
    end

    // Non-finite scale flag, once per token
    logic any_nonfinite_scale;

    always_comb begin
        any_nonfinite_scale = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (scales[16 * channel + 10 +: 5] == 5'h1F) begin
                any_nonfinite_scale = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nonfinite_scale_set <= 1'b0;
        end else begin
            nonfinite_scale_set <= valid_scale_product && scale_product_select[0] && any_nonfinite_scale;
        end
    end

    // Scale stage 4 and accumulator stage 1: round the channel scale to FP32, and normalize the
    // accumulator, whose sums are final from the edge before channel 0 gets here
    // The leading zeros are counted on the ones' complement, beside the increment that gives the
    // magnitude. They differ only when the magnitude is a power of two, and then the shift
    // carries into bit 24, which the significand and the exponent take as one more.
    logic [25:0]       scale_rounded;
    logic [23:0]       accumulator_significand_next;
    logic signed [5:0] accumulator_exponent_next;
    logic              accumulator_carry_next;
    logic              accumulator_sign_next;
    logic              accumulator_zero_next;

    always_comb begin
        logic [23:0] accumulator;
        logic [23:0] ones;
        logic [23:0] magnitude;
        logic [4:0]  leading_zeros;
        logic [24:0] shifted;

        scale_rounded = round_single(scale_product_top, scale_product_sticky);

        accumulator = 24'd0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            accumulator = accumulator | ({24{scale_product_select[channel]}} & acc[24 * channel +: 24]);
        end
        accumulator_sign_next = accumulator[23];
        ones = accumulator ^ {24{accumulator_sign_next}};
        magnitude = ones + {23'd0, accumulator_sign_next};
        leading_zeros = leading_zeros24(ones);
        shifted = {1'b0, magnitude} << leading_zeros;
        accumulator_significand_next = {shifted[23] || shifted[24], shifted[22:0]};
        accumulator_exponent_next = 6'sd23 - $signed({1'b0, leading_zeros});
        accumulator_carry_next = shifted[24];
        accumulator_zero_next = accumulator == 24'd0;
    end

    logic              scale_clk;
    logic [23:0]       scale_significand;
    logic signed [7:0] scale_exponent;
    logic [23:0]       accumulator_significand;
    logic signed [5:0] accumulator_exponent;
    logic              accumulator_carry;
    logic              scale_sign;
    logic              scale_zero;
    logic              scale_special;
    logic              scale_last;

    mxu_clock_gate u_scale_gate (
        .clk        (clk),
        .enable     (valid_scale_product),
        .test_enable(scan_en),
        .gated_clk  (scale_clk)
    );

    // The sum of a zero token is zero, and its sign is cleared so that it gives +0
    always_ff @(posedge scale_clk) begin
        scale_significand <= scale_rounded[23:0];
        scale_exponent <= scale_product_exponent + 8'(scale_rounded[25:24]);
        accumulator_significand <= accumulator_significand_next;
        accumulator_exponent <= accumulator_exponent_next;
        accumulator_carry <= accumulator_carry_next;
        scale_sign <= (scale_product_sign ^ accumulator_sign_next) && !activation_zero;
        scale_zero <= scale_product_zero || accumulator_zero_next;
        scale_special <= scale_product_special;
        scale_last <= scale_product_last;
    end

    // Accumulator stage 2: the accumulator times the scale, left as a sum and a carry word
    // The 24 rows are reduced by 3:2 counters in seven levels (24, 16, 11, 8, 6, 4, 3, 2).
    logic [47:0] partial_sum_next;
    logic [47:0] partial_carry_next;

    always_comb begin
        logic [47:0] level0 [24];
        logic [47:0] level1 [16];
        logic [47:0] level2 [11];
        logic [47:0] level3 [8];
        logic [47:0] level4 [6];
        logic [47:0] level5 [4];
        logic [47:0] level6 [3];

        for (int row = 0; row < 24; row++) begin
            level0[row] = {48{scale_significand[row]}} & (48'(accumulator_significand) << row);
        end
        for (int group = 0; group < 8; group++) begin
            level1[2 * group] = level0[3 * group] ^ level0[3 * group + 1] ^ level0[3 * group + 2];
            level1[2 * group + 1] = majority(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]) << 1;
        end
        for (int group = 0; group < 5; group++) begin
            level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
            level2[2 * group + 1] = majority(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]) << 1;
        end
        level2[10] = level1[15];
        for (int group = 0; group < 3; group++) begin
            level3[2 * group] = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
            level3[2 * group + 1] = majority(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]) << 1;
        end
        level3[6] = level2[9];
        level3[7] = level2[10];
        for (int group = 0; group < 2; group++) begin
            level4[2 * group] = level3[3 * group] ^ level3[3 * group + 1] ^ level3[3 * group + 2];
            level4[2 * group + 1] = majority(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]) << 1;
        end
        level4[4] = level3[6];
        level4[5] = level3[7];
        for (int group = 0; group < 2; group++) begin
            level5[2 * group] = level4[3 * group] ^ level4[3 * group + 1] ^ level4[3 * group + 2];
            level5[2 * group + 1] = majority(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]) << 1;
        end
        level6[0] = level5[0] ^ level5[1] ^ level5[2];
        level6[1] = majority(level5[0], level5[1], level5[2]) << 1;
        level6[2] = level5[3];
        partial_sum_next = level6[0] ^ level6[1] ^ level6[2];
        partial_carry_next = majority(level6[0], level6[1], level6[2]) << 1;
    end

    logic              partial_clk;
    logic [47:0]       partial_sum;
    logic [47:0]       partial_carry;
    logic signed [7:0] partial_exponent;
    logic              partial_sign;
    logic              partial_zero;
    logic              partial_special;
    logic              partial_last;

    mxu_clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (valid_scale),
        .test_enable(scan_en),
        .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_sum <= partial_sum_next;
        partial_carry <= partial_carry_next;
        partial_exponent <= scale_exponent + 8'(accumulator_exponent) + 8'(accumulator_carry);
        partial_sign <= scale_sign;
        partial_zero <= scale_zero;
        partial_special <= scale_special;
        partial_last <= scale_last;
    end

    // Accumulator stage 3: add the two words
    // Only the top 14 bits of the 48-bit product and a sticky bit are kept.
    logic              product_clk;
    logic [13:0]       product_top;
    logic              product_sticky;
    logic signed [7:0] product_exponent;
    logic              product_sign;
    logic              product_zero;
    logic              product_special;
    logic              product_last;

    mxu_clock_gate u_product_gate (
        .clk        (clk),
        .enable     (valid_partial),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
        logic [47:0] product;
        product = partial_sum + partial_carry;
        product_top <= product[47:34];
        product_sticky <= product[33:0] != 34'd0;
        product_exponent <= partial_exponent;
        product_sign <= partial_sign;
        product_zero <= partial_zero;
        product_special <= partial_special;
        product_last <= partial_last;
    end

    // Accumulator stage 4: align and decide the FP16 rounding
    // Below the normal range the 13-bit significand is shifted right before the
    // rounding, and a carry out of the fraction moves into the exponent field,
    // which also gives the smallest normal and infinity their codes.
    logic        rounding_clk;
    logic [14:0] rounding_magnitude;
    logic        rounding_up;
    logic        rounding_sign;
    logic        rounding_nan;
    logic        rounding_last;

    mxu_clock_gate u_rounding_gate (
        .clk        (clk),
        .enable     (valid_product),
        .test_enable(scan_en),
        .gated_clk  (rounding_clk)
    );

    always_ff @(posedge rounding_clk) begin
        logic [12:0] significand;
        logic        sticky;
        logic signed [7:0] exponent;
        logic [12:0] aligned;
        logic        shifted_out;
        logic [4:0]  exponent_field;
        logic [3:0]  shift;

        if (product_top[13]) begin
            significand = product_top[13:1];
            sticky = product_top[0] || product_sticky;
        end else begin
            significand = product_top[12:0];
            sticky = product_sticky;
        end
        exponent = product_exponent + 8'(product_top[13]);

        if (exponent >= -8'sd14) begin
            shift = 4'd0;
            exponent_field = 5'(exponent + 8'sd15);
        end else if (exponent < -8'sd26) begin
            shift = 4'd13;
            exponent_field = 5'd0;
        end else begin
            shift = 4'(-8'sd14 - exponent);
            exponent_field = 5'd0;
        end
        aligned = significand >> shift;
        shifted_out = (significand & ((13'd1 << shift) - 13'd1)) != 13'd0;

        if (product_zero) begin
            rounding_magnitude <= 15'd0;
            rounding_up <= 1'b0;
        end else if (exponent > 8'sd15) begin
            rounding_magnitude <= 15'h7C00;
            rounding_up <= 1'b0;
        end else begin
            rounding_magnitude <= {exponent_field, aligned[11:2]};
            rounding_up <= aligned[1] && (aligned[0] || sticky || shifted_out || aligned[2]);
        end
        rounding_sign <= product_sign;
        rounding_nan <= product_special;
        rounding_last <= product_last;
    end

    // Accumulator stage 5: round and shift into the output word
    logic [15:0] result;

    always_comb begin
        if (rounding_nan) begin
            result = QUIET_NAN;
        end else begin
            result = {rounding_sign, rounding_magnitude + {14'd0, rounding_up}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_rounding && rounding_last;
        end
    end

    logic output_clk;

    mxu_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_rounding),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_data <= {result, out_data[127:16]};
    end

endmodule
