// Activation input. Every accepted beat is captured in the input register and written to its
// row of the filling buffer on the next edge. A beat counter marks the last beat, and the token
// length and bank are latched from the registered first beat, so act_valid reaches only the
// counter's clock gate and a few flops. A 16-lane magnitude tree, two levels per cycle, feeds a
// running maximum that gives the token's amax three edges after its last beat.

module mxu_act_in #(
  parameter int  BUFFER_ROWS = 64,
  localparam int ROW_BITS = $clog2(BUFFER_ROWS),
  localparam int BEAT_BITS = ROW_BITS + 1,
  localparam int LENGTH_BITS = BEAT_BITS + 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_next_n,
  input  logic         scan_en,

  // Activation stream
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,

  // Register file
  input  logic [LENGTH_BITS-1:0] token_len,
  input  logic         bank_sel,

  // Scheduler, with the fill availability and last-beat hold for the next cycle
  input  logic [2:0]   fill_buf,
  input  logic         next_open_same,
  input  logic         next_open_after,
  input  logic         read_end,
  input  logic         end_frees_same,
  input  logic         end_frees_after,
  input  logic         next_last_allowed,

  // Accepted beats, and the same beats one edge later
  output logic         accept_first,
  output logic         beat_first,
  output logic         beat_last,
  output logic [BEAT_BITS-1:0] fill_beats,
  output logic         fill_bank,

  // Buffer write
  output logic         wr_valid,
  output logic [2:0]   wr_buf,
  output logic [ROW_BITS-1:0] wr_row,
  output logic [255:0] wr_data,

  // Token close
  output logic         close_valid,
  output logic [2:0]   close_buf,
  output logic [14:0]  close_amax,
  output logic         close_nonfinite
);

  localparam int LANES = 16;

  // Beat counter
  logic [ROW_BITS-1:0] count;
  logic       last_next;
  logic       accept;
  logic       last_candidate;
  logic       count_clk;
  logic       ready;

  // The length is latched one edge after the first beat, so the compare waits for the third
  // beat. A token has at least 16 beats, so no last beat is missed.
  assign last_candidate = (count[ROW_BITS-1:1] != '0) & ({1'b0, count} + BEAT_BITS'(2) == fill_beats);

  assign accept = act_valid & ready;
  assign accept_first = accept & (count == '0);

  // The gate opens during reset so that the synchronous clear reaches the counter
  mxu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
      last_next <= 1'b0;
    end else begin
      if (last_next) begin
        count <= '0;
        last_next <= 1'b0;
      end else begin
        count <= count + ROW_BITS'(1);
        last_next <= last_candidate;
      end
    end
  end

  // Port register of act_ready. Its input is the ready term as it stands after the edge: the
  // port reset, the availability of the buffer that the next beat fills, and the last-beat
  // hold when the next beat ends a token. A core reset ending at the edge leaves the fill and
  // hold terms at their reset values, which open the port. ready is the copy that the counter
  // and the input register read. The term is formed for both outcomes of act_valid, which comes
  // late, and picked by the accepted beat.
  logic act_ready_port;
  logic hold_idle;
  logic hold_accept;
  logic ready_idle;
  logic ready_accept;
  logic ready_following;

  assign hold_idle = ~last_next | next_last_allowed;
  assign hold_accept = ~last_candidate | next_last_allowed;
  assign ready_idle = (next_open_same | (read_end & end_frees_same)) & hold_idle;
  assign ready_accept = last_next ? next_open_after | (read_end & end_frees_after) : (next_open_same | (read_end & end_frees_same)) & hold_accept;
  assign ready_following = accept ? ready_accept : ready_idle;

  always_ff @(posedge clk) begin
    act_ready_port <= port_rst_next_n & (~rst_n | ready_following);
    ready <= port_rst_next_n & (~rst_n | ready_following);
  end

  assign act_ready = act_ready_port;

  // Input register
  logic       in_valid;
  logic       in_first;
  logic       in_last;
  logic [2:0] in_buf;
  logic [ROW_BITS-1:0] in_row;
  logic [BEAT_BITS-1:0] setting_beats;
  logic       setting_bank;
  logic       held_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The data capture every cycle, so the port sees one flop per bit and no enable
  always_ff @(posedge clk) begin
    wr_data <= act_data;
    in_first <= (count == '0);
    in_last <= last_next;
    in_buf <= fill_buf;
    in_row <= count;
    setting_beats <= token_len[LENGTH_BITS-1:4];
    setting_bank <= bank_sel;
  end

  assign beat_first = in_valid & in_first;
  assign beat_last = in_valid & in_last;

  // Token settings, as sampled with the first beat. Until they are latched the bank is passed
  // on from the input register, so that the bank counts as in use from the first edge on.
  always_ff @(posedge clk) begin
    if (beat_first) begin
      fill_beats <= setting_beats;
      held_bank <= setting_bank;
    end
  end

  assign fill_bank = beat_first ? setting_bank : held_bank;

  assign wr_valid = in_valid;
  assign wr_buf = in_buf;
  assign wr_row = in_row;

  // Each stage takes the largest of four magnitudes, two tree levels, from six comparisons made
  // side by side and a one-hot select, which is shorter than two compare-and-select steps.
  function automatic logic [14:0] largest_of_four(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c, input logic [14:0] d);
    logic a_over_b;
    logic a_over_c;
    logic a_over_d;
    logic b_over_c;
    logic b_over_d;
    logic c_over_d;
    logic pick_a;
    logic pick_b;
    logic pick_c;
    logic pick_d;

    a_over_b = (a >= b);
    a_over_c = (a >= c);
    a_over_d = (a >= d);
    b_over_c = (b >= c);
    b_over_d = (b >= d);
    c_over_d = (c >= d);
    pick_a = a_over_b & a_over_c & a_over_d;
    pick_b = ~a_over_b & b_over_c & b_over_d;
    pick_c = ~a_over_c & ~b_over_c & c_over_d;
    pick_d = ~pick_a & ~pick_b & ~pick_c;
    return ({15{pick_a}} & a) | ({15{pick_b}} & b) | ({15{pick_c}} & c) | ({15{pick_d}} & d);
  endfunction

  // Magnitude tree, levels 1 and 2
  logic [14:0] lane_magnitude [LANES];
  logic [14:0] level2 [4];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_magnitude[lane] = wr_data[16*lane +: 15];
  end

  for (genvar index = 0; index < 4; index++) begin : gen_level2
    assign level2[index] = largest_of_four(lane_magnitude[4*index], lane_magnitude[4*index+1], lane_magnitude[4*index+2], lane_magnitude[4*index+3]);
  end

  logic        tree1_valid;
  logic        tree1_first;
  logic        tree1_last;
  logic [2:0]  tree1_buf;
  logic [14:0] tree1_max [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree1_valid <= 1'b0;
    end else begin
      tree1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree1_first <= in_first;
    tree1_last <= in_last;
    tree1_buf <= in_buf;
    tree1_max <= level2;
  end

  // Magnitude tree, levels 3 and 4
  logic        tree2_valid;
  logic        tree2_first;
  logic        tree2_last;
  logic [2:0]  tree2_buf;
  logic [14:0] tree2_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree2_valid <= 1'b0;
    end else begin
      tree2_valid <= tree1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree2_first <= tree1_first;
    tree2_last <= tree1_last;
    tree2_buf <= tree1_buf;
    tree2_max <= largest_of_four(tree1_max[0], tree1_max[1], tree1_max[2], tree1_max[3]);
  end

  // Running maximum and token close
  logic [14:0] running_max;
  logic [14:0] running_max_next;

  assign running_max_next = (tree2_first || tree2_max > running_max) ? tree2_max : running_max;

  always_ff @(posedge clk) begin
    if (tree2_valid) begin
      running_max <= running_max_next;
    end
  end

  // Raised in the cycle before the close, so that STATUS is set at the close edge. The maximum
  // is non-finite when either input is, so the flag skips the running max compare.
  assign close_nonfinite = tree2_valid & tree2_last & ((tree2_max[14:10] == 5'h1F) | (~tree2_first & (running_max[14:10] == 5'h1F)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= tree2_valid & tree2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tree2_valid & tree2_last) begin
      close_buf <= tree2_buf;
    end
  end

  assign close_amax = running_max;

endmodule
