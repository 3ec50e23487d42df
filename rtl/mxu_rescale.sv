// Rescaler shared by all columns, result_c = RN16(acc_c * RN32(s_a * s_w[c])) with s_a = RN32(amax * RN32(1/127)).
// At start the token's amax, flags and eight weight scales are captured, and s_a
// follows one cycle later. Channels then enter a five-stage pipeline one per cycle:
// normalize s_w, multiply by s_a, round the scale and normalize the accumulator,
// multiply the two, and round to FP16. Results shift into the output word, which
// is complete with out_valid after channel 7.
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

    // Control
    logic       start_seen;
    logic       issuing;
    logic [2:0] issue_channel;
    logic       valid_weight;
    logic       valid_scale_product;
    logic       valid_scale;
    logic       valid_product;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
            issuing <= 1'b0;
            issue_channel <= 3'd0;
            valid_weight <= 1'b0;
            valid_scale_product <= 1'b0;
            valid_scale <= 1'b0;
            valid_product <= 1'b0;
        end else begin
            start_seen <= start;
            if (start) begin
                issuing <= 1'b1;
                issue_channel <= 3'd0;
            end else if (issuing) begin
                issuing <= issue_channel != 3'd7;
                issue_channel <= issue_channel + 3'd1;
            end
            valid_weight <= issuing;
            valid_scale_product <= valid_weight;
            valid_scale <= valid_scale_product;
            valid_product <= valid_scale;
        end
    end

    // Token capture
    // The weight scales shift down by one channel per issue, so the channel
    // being issued always sits in the low 16 bits.
    logic         capture_clk;
    logic [15:0]  token_amax;
    logic         token_zero;
    logic         token_nonfinite;
    logic [127:0] weight_scales;

    mxu_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (start || issuing),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (start) begin
            token_amax <= amax;
            token_zero <= zero_token;
            token_nonfinite <= nonfinite_token;
            weight_scales <= scales;
        end else begin
            weight_scales <= {16'd0, weight_scales[127:16]};
        end
    end

    // Non-finite scale flag, raised once per token in every special case
    logic any_nonfinite_scale;

    always_comb begin
        any_nonfinite_scale = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (weight_scales[16 * channel + 10 +: 5] == 5'h1F) begin
                any_nonfinite_scale = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nonfinite_scale_set <= 1'b0;
        end else begin
            nonfinite_scale_set <= start_seen && any_nonfinite_scale;
        end
    end

    // Activation scale s_a
    logic [4:0]  amax_exponent_field;
    logic [3:0]  amax_leading_zeros;
    logic [10:0] amax_significand;
    logic signed [7:0] amax_exponent;
    logic [34:0] amax_product;
    logic [23:0] amax_rounded_significand;
    logic [24:0] amax_rounded;
    logic signed [7:0] activation_exponent_next;

    always_comb begin
        logic guard;
        logic sticky;
        logic [23:0] significand;

        amax_exponent_field = token_amax[14:10];
        amax_leading_zeros = leading_zeros10(token_amax[9:0]);
        if (amax_exponent_field != 5'd0) begin
            amax_significand = {1'b1, token_amax[9:0]};
            amax_exponent = $signed({3'd0, amax_exponent_field}) - 8'sd15;
        end else begin
            amax_significand = {1'b0, token_amax[9:0]} << (amax_leading_zeros + 4'd1);
            amax_exponent = -8'sd15 - $signed({4'd0, amax_leading_zeros});
        end

        amax_product = 35'(amax_significand) * 35'(ONE_OVER_127_SIGNIFICAND);

        if (amax_product[34]) begin
            significand = amax_product[34:11];
            guard = amax_product[10];
            sticky = amax_product[9:0] != 10'd0;
        end else begin
            significand = amax_product[33:10];
            guard = amax_product[9];
            sticky = amax_product[8:0] != 9'd0;
        end
        amax_rounded = {1'b0, significand} + {24'd0, guard && (sticky || significand[0])};
        amax_rounded_significand = {amax_rounded[24] || amax_rounded[23], amax_rounded[22:0]};
        activation_exponent_next = amax_exponent - 8'sd7 + 8'(amax_product[34]) + 8'(amax_rounded[24]);
    end

    logic              activation_clk;
    logic [23:0]       activation_significand;
    logic signed [7:0] activation_exponent;
    logic              activation_zero;

    mxu_clock_gate u_activation_gate (
        .clk        (clk),
        .enable     (start_seen),
        .test_enable(scan_en),
        .gated_clk  (activation_clk)
    );

    always_ff @(posedge activation_clk) begin
        activation_significand <= amax_rounded_significand;
        activation_exponent <= activation_exponent_next;
        activation_zero <= token_amax[14:0] == 15'd0;
    end

    // Stage 1: normalize the channel's weight scale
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
        logic [4:0] exponent_field;
        logic [9:0] fraction;
        logic [3:0] leading_zeros;

        exponent_field = weight_scales[14:10];
        fraction = weight_scales[9:0];
        leading_zeros = leading_zeros10(fraction);

        if (exponent_field != 5'd0) begin
            weight_significand <= {1'b1, fraction};
            weight_exponent <= $signed({1'b0, exponent_field}) - 6'sd15;
        end else begin
            weight_significand <= {1'b0, fraction} << (leading_zeros + 4'd1);
            weight_exponent <= -6'sd15 - $signed({2'd0, leading_zeros});
        end
        weight_sign <= weight_scales[15];
        weight_zero <= (exponent_field == 5'd0) && (fraction == 10'd0);
        weight_special <= exponent_field == 5'h1F;
        weight_channel <= issue_channel;
        weight_last <= issue_channel == 3'd7;
    end

    // Stage 2: s_a times s_w
    logic              scale_product_clk;
    logic [25:0]       scale_product_top;
    logic              scale_product_sticky;
    logic signed [7:0] scale_product_exponent;
    logic              scale_product_sign;
    logic              scale_product_zero;
    logic              scale_product_special;
    logic [2:0]        scale_product_channel;
    logic              scale_product_last;

    mxu_clock_gate u_scale_product_gate (
        .clk        (clk),
        .enable     (valid_weight),
        .test_enable(scan_en),
        .gated_clk  (scale_product_clk)
    );

    always_ff @(posedge scale_product_clk) begin
        logic [34:0] product;
        product = 35'(activation_significand) * 35'(weight_significand);
        scale_product_top <= product[34:9];
        scale_product_sticky <= product[8:0] != 9'd0;
        scale_product_exponent <= activation_exponent + 8'(weight_exponent);
        scale_product_sign <= weight_sign;
        scale_product_zero <= weight_zero || activation_zero;
        scale_product_special <= weight_special;
        scale_product_channel <= weight_channel;
        scale_product_last <= weight_last;
    end

    // Stage 3: round the channel scale to FP32, and normalize the accumulator
    logic [23:0]       scale_significand_next;
    logic signed [7:0] scale_exponent_next;
    logic [23:0]       accumulator_significand_next;
    logic [4:0]        accumulator_exponent_next;
    logic              accumulator_sign_next;
    logic              accumulator_zero_next;

    always_comb begin
        logic [23:0] significand;
        logic        guard;
        logic        sticky;
        logic [24:0] rounded;
        logic [23:0] accumulator;
        logic [23:0] magnitude;
        logic [4:0]  leading_zeros;

        if (scale_product_top[25]) begin
            significand = scale_product_top[25:2];
            guard = scale_product_top[1];
            sticky = scale_product_top[0] || scale_product_sticky;
        end else begin
            significand = scale_product_top[24:1];
            guard = scale_product_top[0];
            sticky = scale_product_sticky;
        end
        rounded = {1'b0, significand} + {24'd0, guard && (sticky || significand[0])};
        scale_significand_next = {rounded[24] || rounded[23], rounded[22:0]};
        scale_exponent_next = scale_product_exponent + 8'(scale_product_top[25]) + 8'(rounded[24]);

        accumulator = acc[24 * scale_product_channel +: 24];
        magnitude = accumulator[23] ? 24'(-accumulator) : accumulator;
        leading_zeros = 5'd24;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            if (magnitude[bit_index]) begin
                leading_zeros = 5'(23 - bit_index);
            end
        end
        accumulator_significand_next = magnitude << leading_zeros;
        accumulator_exponent_next = 5'd23 - leading_zeros;
        accumulator_sign_next = accumulator[23];
        accumulator_zero_next = magnitude == 24'd0;
    end

    logic              scale_clk;
    logic [23:0]       scale_significand;
    logic signed [7:0] scale_exponent;
    logic [23:0]       accumulator_significand;
    logic [4:0]        accumulator_exponent;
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

    always_ff @(posedge scale_clk) begin
        scale_significand <= scale_significand_next;
        scale_exponent <= scale_exponent_next;
        accumulator_significand <= accumulator_significand_next;
        accumulator_exponent <= accumulator_exponent_next;
        scale_sign <= scale_product_sign ^ accumulator_sign_next;
        scale_zero <= scale_product_zero || accumulator_zero_next;
        scale_special <= scale_product_special;
        scale_last <= scale_product_last;
    end

    // Stage 4: accumulator times scale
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
        .enable     (valid_scale),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
        logic [47:0] product;
        product = 48'(accumulator_significand) * 48'(scale_significand);
        product_top <= product[47:34];
        product_sticky <= product[33:0] != 34'd0;
        product_exponent <= scale_exponent + 8'(accumulator_exponent);
        product_sign <= scale_sign;
        product_zero <= scale_zero;
        product_special <= scale_special;
        product_last <= scale_last;
    end

    // Stage 5: round to FP16
    // Below the normal range the 13-bit significand is shifted right before the
    // rounding, and a carry out of the fraction moves into the exponent field,
    // which also gives the smallest normal and infinity their codes.
    logic [15:0] result;

    always_comb begin
        logic [12:0] significand;
        logic        sticky;
        logic signed [7:0] exponent;
        logic [12:0] aligned;
        logic        shifted_out;
        logic [4:0]  exponent_field;
        logic [3:0]  shift;
        logic        round_up;
        logic [14:0] magnitude;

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

        round_up = aligned[1] && (aligned[0] || sticky || shifted_out || aligned[2]);
        magnitude = {exponent_field, aligned[11:2]} + {14'd0, round_up};

        if (token_nonfinite) begin
            result = QUIET_NAN;
        end else if (token_zero) begin
            result = 16'h0000;
        end else if (product_special) begin
            result = QUIET_NAN;
        end else if (product_zero) begin
            result = {product_sign, 15'd0};
        end else if (exponent > 8'sd15) begin
            result = {product_sign, 15'h7C00};
        end else begin
            result = {product_sign, magnitude};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_product && product_last;
        end
    end

    logic output_clk;

    mxu_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_product),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_data <= {result, out_data[127:16]};
    end

endmodule
