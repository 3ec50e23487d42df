// Token scheduler of the block. A waiting token starts 16 edges after its last beat once the
// engine is idle and a result slot is free, and its rows are read on consecutive edges, back to
// back with the next token. A tag travels with every row through the quantizer to the operand
// broadcast registers and issues the weight read on the way. The module also distributes the
// core reset, tracks bank use and holds the sticky status bits.

module mxu_ctrl #(
  parameter int  COLUMNS = 8,
  parameter int  BUFFER_ROWS = 64,
  localparam int ROW_BITS = $clog2(BUFFER_ROWS),
  localparam int BEAT_BITS = ROW_BITS + 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Reset distribution
  output logic               rst_input_n,
  output logic               rst_engine_n,
  output logic               rst_column_n,
  output logic               rst_output_n,
  output logic               rst_weight_n,
  output logic               rst_port_next_n,
  output logic [2:0]         core_rst_stage,

  // Input side
  output logic [2:0]         fill_buf,
  output logic               next_open_same,
  output logic               next_open_after,
  output logic               end_frees_same,
  output logic               end_frees_after,
  output logic               next_last_allowed,
  input  logic               accept_first,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic [BEAT_BITS-1:0] fill_beats,
  input  logic               fill_bank,
  input  logic               bank_sel,
  input  logic               close_valid,
  input  logic [2:0]         close_buf,
  input  logic [14:0]        close_amax,
  input  logic               close_nonfinite,

  // Divider
  output logic               recip_start,
  output logic [15:0]        recip_amax,
  input  logic               recip_done,
  input  logic [31:0]        recip_r,
  output logic [2:0]         r_buf,

  // Activation buffers
  input  logic [1:0]         state [3],
  input  logic [BEAT_BITS-1:0] desc_beats [3],
  input  logic               desc_bank [3],
  input  logic [14:0]        desc_amax [3],
  input  logic [31:0]        desc_r [3],
  output logic [2:0]         read_buf,
  output logic               read_start,
  output logic               read_end,
  output logic               act_rd_valid,
  output logic [2:0]         act_rd_buf,
  output logic [ROW_BITS-1:0] act_rd_row,

  // Quantizer
  output logic               quant_valid,
  output logic [31:0]        quant_r,
  input  logic [127:0]       quant_q,

  // Weight buffer
  output logic               wt_rd_valid,
  output logic               wt_rd_bank,
  output logic [ROW_BITS-1:0] wt_rd_row,
  input  logic [511:0]       rd_weights,
  output logic               scale_bank,
  input  logic [127:0]       scales,
  output logic [1:0]         bank_busy,
  input  logic               chain_drop_set,

  // Columns
  output logic [COLUMNS-1:0] op_valid,
  output logic [COLUMNS-1:0] op_first,
  output logic [COLUMNS-1:0] op_last,
  output logic [127:0]       op_data [COLUMNS],
  output logic [63:0]        op_weights [COLUMNS],
  input  logic [COLUMNS-1:0] sum_valid,
  input  logic [23:0]        sum [COLUMNS],

  // Rescaler
  output logic               rescale_start,
  output logic [191:0]       rescale_acc,
  output logic [15:0]        rescale_amax,
  output logic               rescale_zero,
  output logic               rescale_nonfinite,
  output logic [127:0]       rescale_scales,
  input  logic               nonfinite_scale_set,

  // Result queue
  input  logic               result_push,
  input  logic               result_leave,

  // Status
  input  logic               result_take,
  input  logic [2:0]         w1c_req,
  output logic               status_nonfinite,
  output logic               status_chain_drop,
  output logic               status_done,
  output logic               status_busy
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  localparam int PASSES = (COLUMNS < 8) ? 2 : 1;
  localparam int PAIRS = (COLUMNS + 1) / 2;

  // A waiting token may issue its first read 16 edges after its last beat. The first read
  // reaches the SRAM one edge later, so the divider's r arrives with the first read data.
  localparam logic [3:0] WAIT_EDGES = 4'd15;

  // The first operand of a token reaches the broadcast register 23 edges after its last
  // beat when the engine is idle. The bound of 28 leaves 5 edges, so a last beat is taken
  // only while at most 16 + 5 reads of earlier tokens remain to be issued.
  localparam int ADDED_BITS = BEAT_BITS + 1;
  localparam int AHEAD_BITS = BEAT_BITS + 2;
  localparam logic [AHEAD_BITS-1:0] READS_AHEAD_LIMIT = AHEAD_BITS'(21);

  // Reset distribution
  logic rst_pin_n;
  logic rst_stage_n;

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
    rst_stage_n <= rst_pin_n;
    rst_input_n <= rst_stage_n;
    rst_engine_n <= rst_stage_n;
    rst_column_n <= rst_stage_n;
    rst_output_n <= rst_stage_n;
    rst_weight_n <= rst_stage_n;
  end

  // The port registers take the reset one edge ahead of the units, as their input term
  assign rst_port_next_n = rst_stage_n;

  assign core_rst_stage[0] = rst_pin_n;
  assign core_rst_stage[1] = rst_stage_n;
  assign core_rst_stage[2] = rst_input_n & rst_engine_n & rst_column_n & rst_output_n & rst_weight_n;

  // Divider
  assign recip_start = close_valid;
  assign recip_amax = {1'b0, close_amax};

  always_ff @(posedge clk) begin
    if (close_valid) begin
      r_buf <= close_buf;
    end
  end

  // Buffer flags, one bit per buffer
  logic [2:0] buf_free;
  logic [2:0] buf_filling;
  logic [2:0] buf_waiting;
  logic [2:0] buf_reading;

  for (genvar index = 0; index < 3; index++) begin : gen_buffer_flags
    assign buf_free[index] = (state[index] == FREE);
    assign buf_filling[index] = (state[index] == FILLING);
    assign buf_waiting[index] = (state[index] == WAITING);
    assign buf_reading[index] = (state[index] == READING);
  end

  // Buffer pointers, one-hot and turning A0, A1, A2. The fill pointer turns one edge after a
  // last beat, and in the cycle between it is shown turned already, so that a beat taken there
  // goes to the next buffer.
  logic [2:0] fill_buf_held;
  logic [2:0] fill_buf_after;

  assign fill_buf = beat_last ? {fill_buf_held[1:0], fill_buf_held[2]} : fill_buf_held;
  assign fill_buf_after = {fill_buf[1:0], fill_buf[2]};

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      fill_buf_held <= 3'b001;
    end else begin
      fill_buf_held <= fill_buf;
    end
  end

  // Descriptor at the read pointer
  logic [BEAT_BITS-1:0] read_beats;
  logic        read_bank;
  logic [14:0] read_amax;

  always_comb begin
    read_beats = '0;
    read_bank = 1'b0;
    read_amax = 15'd0;
    for (int index = 0; index < 3; index++) begin
      read_beats = read_beats | ({BEAT_BITS{read_buf[index]}} & desc_beats[index]);
      read_bank = read_bank | (read_buf[index] & desc_bank[index]);
      read_amax = read_amax | ({15{read_buf[index]}} & desc_amax[index]);
    end
  end

  // Wait timer of the last token to finish filling
  logic [3:0] wait_count;
  logic [2:0] wait_buf;

  // The timer starts one edge after the last beat, one count short
  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      wait_count <= 4'd0;
    end else if (beat_last) begin
      wait_count <= WAIT_EDGES - 4'd1;
    end else if (wait_count != 4'd0) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_last) begin
      wait_buf <= fill_buf_held;
    end
  end

  // Read pipeline tags, index 0 at the issue register and 6 at the quantizer output
  logic [6:0] tag_valid;
  logic [6:0] tag_first;
  logic [6:0] tag_last;
  logic       tag_end;
  logic [6:0] tag_pass;
  logic [4:0] tag_bank;
  logic [ROW_BITS-1:0] tag_row [5];
  logic [2:0] tag_buf [3];
  logic [BEAT_BITS-1:0] issue_beats;

  // Issue decision. A token's first row is never its last, because a token has at least 16
  // beats, so the end of a token is known from the tag registers alone.
  logic       slots_full;
  logic       token_ready;
  logic       issue_continue;
  logic       issue_start;
  logic       issue;
  logic [ROW_BITS-1:0] next_row;
  logic       next_pass;
  logic       next_last;
  logic       next_end;
  logic [ROW_BITS-1:0] issue_row;

  assign token_ready = |(read_buf & buf_waiting & ~(wait_buf & {3{wait_count != 4'd0}}));
  assign issue_continue = tag_valid[0] & ~tag_end;
  assign issue_start = ~issue_continue & token_ready & ~slots_full;
  assign issue = issue_continue | issue_start;

  assign next_row = tag_last[0] ? '0 : tag_row[0] + ROW_BITS'(1);
  assign next_pass = tag_pass[0] ^ tag_last[0];
  assign next_last = ({1'b0, next_row} + BEAT_BITS'(1) == issue_beats);
  assign next_end = next_last & (next_pass == 1'(PASSES - 1));
  assign issue_row = issue_continue ? next_row : '0;

  assign read_start = issue_start;
  assign read_end = issue_continue & next_end;

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      read_buf <= 3'b001;
    end else if (read_end) begin
      read_buf <= {read_buf[1:0], read_buf[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      tag_valid <= 7'd0;
    end else begin
      tag_valid <= {tag_valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[5:0], issue_row == '0};
    tag_last <= {tag_last[5:0], issue_continue & next_last};
    tag_end <= issue_continue & next_end;
    tag_pass <= {tag_pass[5:0], issue_continue & next_pass};
    tag_bank <= {tag_bank[3:0], issue_start ? read_bank : tag_bank[0]};
    tag_row[0] <= issue_row;
    for (int stage = 1; stage < 5; stage++) begin
      tag_row[stage] <= tag_row[stage-1];
    end
    tag_buf[0] <= issue_start ? read_buf : tag_buf[0];
    tag_buf[1] <= tag_buf[0];
    tag_buf[2] <= tag_buf[1];
    if (issue_start) begin
      issue_beats <= read_beats;
    end
  end

  // Activation read, one edge after issue
  assign act_rd_valid = tag_valid[0];
  assign act_rd_buf = tag_buf[0];
  assign act_rd_row = tag_row[0];

  // Divider bypass. The first two rows of a token started as early as possible meet r while
  // the divider presents it and before it is in the descriptor.
  logic [31:0] stored_r;
  logic [31:0] row_r;

  always_comb begin
    stored_r = 32'd0;
    for (int index = 0; index < 3; index++) begin
      stored_r = stored_r | ({32{tag_buf[1][index]}} & desc_r[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      row_r <= (recip_done && r_buf == tag_buf[1]) ? recip_r : stored_r;
    end
  end

  assign quant_valid = tag_valid[2];
  assign quant_r = (recip_done && r_buf == tag_buf[2]) ? recip_r : row_r;

  // Weight read, timed so that the weight register loads with the broadcast register
  assign wt_rd_valid = tag_valid[4];
  assign wt_rd_bank = tag_bank[4];
  assign wt_rd_row = tag_row[4];

  // Result slots
  logic [2:0] slots_used;

  assign slots_full = slots_used[2];

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      slots_used <= 3'd0;
    end else begin
      slots_used <= slots_used + {2'd0, issue_start} - {2'd0, result_leave};
    end
  end

  // Reads ahead and the last-beat rule. The reads of a token are added two edges after its last
  // beat, which keeps act_valid off the adder. That is safe because the next last beat comes at
  // least 16 edges later and the token's own first read at least 16. The issue decision comes
  // late, so it only picks between results formed for both cases. The rule is registered in
  // the act_ready port register.
  logic [ADDED_BITS-1:0] reads_added;
  logic [AHEAD_BITS-1:0] reads_added_less_one;
  logic [AHEAD_BITS-1:0] reads_ahead;
  logic [AHEAD_BITS-1:0] reads_kept;
  logic [AHEAD_BITS-1:0] reads_issued;

  // The added count is also kept less one, so that both sums are single adds side by side
  assign reads_kept = reads_ahead + {1'b0, reads_added};
  assign reads_issued = reads_ahead + reads_added_less_one;

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      reads_added <= '0;
      reads_added_less_one <= '1;
      reads_ahead <= '0;
    end else begin
      reads_added <= beat_last ? ADDED_BITS'(fill_beats) * ADDED_BITS'(PASSES) : '0;
      reads_added_less_one <= beat_last ? AHEAD_BITS'(fill_beats) * AHEAD_BITS'(PASSES) - AHEAD_BITS'(1) : '1;
      reads_ahead <= issue ? reads_issued : reads_kept;
    end
  end

  assign next_last_allowed = issue ? (reads_ahead <= READS_AHEAD_LIMIT + AHEAD_BITS'(1)) : (reads_ahead <= READS_AHEAD_LIMIT);

  // Fill buffer availability after the edge for both outcomes of the current beat. The act_ready
  // port register picks one with the beat. A read that ends at the edge frees its buffer, and
  // read_end comes late, so that case is given apart.
  assign next_open_same = |(fill_buf & (buf_free | buf_filling));
  assign next_open_after = |(fill_buf_after & buf_free);
  assign end_frees_same = |(fill_buf & read_buf);
  assign end_frees_after = |(fill_buf_after & read_buf);

  // Bank use, for the SRAM edge after the next one
  logic [1:0] bank_next;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_use
    localparam logic BANK = 1'(bank);

    logic [2:0] buffer_use;
    logic [4:0] read_use;

    for (genvar index = 0; index < 3; index++) begin : gen_buffer_use
      assign buffer_use[index] = (buf_filling[index] & (fill_bank == BANK)) | ((buf_waiting[index] | buf_reading[index]) & (desc_bank[index] == BANK));
    end

    for (genvar stage = 0; stage < 5; stage++) begin : gen_read_use
      assign read_use[stage] = tag_valid[stage] & (tag_bank[stage] == BANK);
    end

    // The first beat marks its bank at its own edge and, from the input register, at the next
    assign bank_next[bank] = (accept_first & (bank_sel == BANK)) | (beat_first & (fill_bank == BANK)) | (|buffer_use) | (|read_use);
  end

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      bank_busy <= 2'b00;
    end else begin
      bank_busy <= bank_next;
    end
  end

  assign scale_bank = read_bank;

  // Token context, taken when the last row is issued while the bank is still in use
  logic         context_clk;
  logic [14:0]  context_amax;
  logic [127:0] context_scales;

  mxu_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (read_end),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_amax <= read_amax;
    context_scales <= scales;
  end

  assign rescale_amax = {1'b0, context_amax};
  assign rescale_zero = (context_amax == 15'd0);
  assign rescale_nonfinite = (context_amax[14:10] == 5'h1F);
  assign rescale_scales = context_scales;

  // Operand broadcast registers, one copy for each pair of columns
  logic [PAIRS-1:0] pair_valid;
  logic [PAIRS-1:0] pair_first;
  logic [PAIRS-1:0] pair_last;
  logic [PAIRS-1:0] pair_pass;
  logic [127:0]     pair_data [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic         pair_clk;
    logic [127:0] data;

    always_ff @(posedge clk) begin
      if (!rst_engine_n) begin
        pair_valid[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= tag_valid[6];
      end
    end

    always_ff @(posedge clk) begin
      pair_first[pair] <= tag_first[6];
      pair_last[pair] <= tag_last[6];
      pair_pass[pair] <= tag_pass[6];
    end

    mxu_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (tag_valid[6]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data <= quant_q;
    end

    assign pair_data[pair] = data;
  end

  // Column operands. With fewer than eight columns, column c computes channel c in the first
  // pass and channel c + COLUMNS in the second, and stays idle where no such channel exists.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_operand
    localparam int PAIR = column / 2;

    assign op_data[column] = pair_data[PAIR];
    assign op_first[column] = pair_first[PAIR];
    assign op_last[column] = pair_last[PAIR];

    if (column + COLUMNS < 8) begin : gen_second_pass
      assign op_valid[column] = pair_valid[PAIR];
      assign op_weights[column] = pair_pass[PAIR] ? rd_weights[64*(column+COLUMNS) +: 64] : rd_weights[64*column +: 64];
    end else begin : gen_first_pass
      assign op_valid[column] = pair_valid[PAIR] & ~pair_pass[PAIR];
      assign op_weights[column] = rd_weights[64*column +: 64];
    end
  end

  // Column sums. In two passes the sums of the first pass are kept for the channels whose
  // columns are used again in the second.
  if (PASSES == 2) begin : gen_two_pass
    localparam int KEPT = 8 - COLUMNS;

    logic        sum_pass;
    logic [23:0] kept_sum [KEPT];

    always_ff @(posedge clk) begin
      if (!rst_engine_n) begin
        sum_pass <= 1'b0;
      end else if (sum_valid[0]) begin
        sum_pass <= ~sum_pass;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid[0] && !sum_pass) begin
        for (int channel = 0; channel < KEPT; channel++) begin
          kept_sum[channel] <= sum[channel];
        end
      end
    end

    for (genvar channel = 0; channel < 8; channel++) begin : gen_channel
      if (channel < KEPT) begin : gen_kept
        assign rescale_acc[24*channel +: 24] = kept_sum[channel];
      end else if (channel < COLUMNS) begin : gen_first
        assign rescale_acc[24*channel +: 24] = sum[channel];
      end else begin : gen_second
        assign rescale_acc[24*channel +: 24] = sum[channel-COLUMNS];
      end
    end
  end else begin : gen_one_pass
    for (genvar channel = 0; channel < 8; channel++) begin : gen_channel
      assign rescale_acc[24*channel +: 24] = sum[channel];
    end
  end

  // Rescaler start, five edges before the column sums become final, so that the channel scales
  // are formed from the context ahead of the sums. The rescaler's output then enters the result
  // queue 15 edges after the last operand.
  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      rescale_start <= 1'b0;
    end else begin
      rescale_start <= tag_valid[3] & tag_last[3] & (tag_pass[3] == 1'(PASSES - 1));
    end
  end

  // Sticky status bits. A clear request lasts one axi_clk cycle, so only its first core
  // cycle clears, and a set in the same cycle wins.
  logic [2:0] w1c_seen;
  logic [2:0] w1c_pulse;
  logic       nonfinite_set;

  always_ff @(posedge clk) begin
    w1c_seen <= w1c_req;
  end

  assign w1c_pulse = w1c_req & ~w1c_seen;

  // The rescaler flags a non-finite scale early, and the flag is held until the token's result
  // enters the queue, so that software sees it together with the result.
  logic scale_flag;

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      scale_flag <= 1'b0;
    end else begin
      scale_flag <= nonfinite_scale_set | (scale_flag & ~result_push);
    end
  end

  assign nonfinite_set = close_nonfinite | (scale_flag & result_push);

  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      status_nonfinite <= 1'b0;
      status_chain_drop <= 1'b0;
      status_done <= 1'b0;
    end else begin
      status_nonfinite <= nonfinite_set | (status_nonfinite & ~w1c_pulse[0]);
      status_chain_drop <= chain_drop_set | (status_chain_drop & ~w1c_pulse[1]);
      status_done <= result_take | (status_done & ~w1c_pulse[2]);
    end
  end

  // A token is in the block from its first beat until its result leaves. The result port
  // reports a transfer one edge late, so a slot still counted for a result that has just left
  // is not shown as busy.
  assign status_busy = ~&buf_free | beat_first | (slots_used != {2'd0, result_leave});

endmodule
