// One output channel of the array, 16 INT8 x INT4 products per cycle into a 24-bit accumulator.
// The first stage forms the products and adds them in four groups of four lanes, the
// second adds the four group sums, and the third only accumulates. A token's first beat
// loads the accumulator, later beats add to it, and its last beat also copies the total
// into the sum register, which holds it until the next token ends.
module mxu_mac_column (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         op_valid,
    input  logic         op_first,
    input  logic         op_last,
    input  logic [127:0] a,
    input  logic [63:0]  w,
    output logic         sum_valid,
    output logic [23:0]  sum
);

    localparam int LANES = 16;
    localparam int GROUPS = 4;
    localparam int GROUP_LANES = LANES / GROUPS;

    // Control pipeline
    logic group_valid;
    logic group_first;
    logic group_last;
    logic dot_valid;
    logic dot_first;
    logic dot_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_first <= 1'b0;
            group_last <= 1'b0;
            dot_valid <= 1'b0;
            dot_first <= 1'b0;
            dot_last <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            group_valid <= op_valid;
            group_first <= op_first;
            group_last <= op_last;
            dot_valid <= group_valid;
            dot_first <= group_first;
            dot_last <= group_last;
            sum_valid <= dot_valid && dot_last;
        end
    end

    // Products and group sums
    // Every product lies in [-1016, 1024] and a group of four in [-4064, 4096]. Four groups
    // rather than two take two adder levels out of this stage, which is the long one.
    logic signed [13:0] group_sum_next [GROUPS];

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_sum_next[group] = 14'sd0;
            for (int lane = GROUP_LANES * group; lane < GROUP_LANES * (group + 1); lane++) begin
                logic signed [7:0]  operand;
                logic signed [3:0]  weight;
                logic signed [11:0] product;
                operand = a[8 * lane +: 8];
                weight = w[4 * lane +: 4];
                product = operand * weight;
                group_sum_next[group] = group_sum_next[group] + 14'(product);
            end
        end
    end

    logic group_clk;
    logic signed [13:0] group_sum [GROUPS];

    mxu_clock_gate u_group_gate (
        .clk        (clk),
        .enable     (op_valid),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            group_sum[group] <= group_sum_next[group];
        end
    end

    // Dot product of the beat, in [-16256, 16384]
    logic dot_clk;
    logic signed [15:0] dot;
    logic signed [15:0] dot_next;

    always_comb begin
        dot_next = 16'sd0;
        for (int group = 0; group < GROUPS; group++) begin
            dot_next = dot_next + 16'(group_sum[group]);
        end
    end

    mxu_clock_gate u_dot_gate (
        .clk        (clk),
        .enable     (group_valid),
        .test_enable(scan_en),
        .gated_clk  (dot_clk)
    );

    always_ff @(posedge dot_clk) begin
        dot <= dot_next;
    end

    // Accumulator and sum register
    // Both clocks stay open during reset, so that the synchronous clear takes effect.
    logic accumulator_clk;
    logic sum_clk;
    logic signed [23:0] accumulator;
    logic signed [23:0] accumulator_next;

    assign accumulator_next = dot_first ? 24'(dot) : accumulator + 24'(dot);

    mxu_clock_gate u_accumulator_gate (
        .clk        (clk),
        .enable     (dot_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clk)
    );

    mxu_clock_gate u_sum_gate (
        .clk        (clk),
        .enable     ((dot_valid && dot_last) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        if (!rst_n) begin
            accumulator <= 24'sd0;
        end else begin
            accumulator <= accumulator_next;
        end
    end

    always_ff @(posedge sum_clk) begin
        if (!rst_n) begin
            sum <= 24'd0;
        end else begin
            sum <= accumulator_next;
        end
    end

endmodule
