// Token close of the input unit against a close_buf register with its load condition inverted

module close_buf_shadow (
  input  logic         rst_n,
  input  logic         scan_en,

  // Activation stream
  input  logic         act_valid,
  input  logic [255:0] act_data,

  // Register file, any value
  input  logic [10:0]  token_len,
  input  logic         bank_sel,

  // Scheduler inputs from the other units, any value
  input  logic         recip_done,
  input  logic [31:0]  recip_r,
  input  logic [5:0]   state_bits,
  input  logic [20:0]  desc_beats_bits,
  input  logic [2:0]   desc_bank_bits,
  input  logic [44:0]  desc_amax_bits,
  input  logic [95:0]  desc_r_bits,
  input  logic [127:0] quant_q,
  input  logic [511:0] rd_weights,
  input  logic [127:0] scales,
  input  logic         chain_drop_set,
  input  logic [7:0]   sum_valid,
  input  logic [191:0] sum_bits,
  input  logic         nonfinite_scale_set,
  input  logic         result_push,
  input  logic         result_leave,
  input  logic [1:0]   w1c_req
);

  logic clk;

  formal_clock_source u_clock (
    .clk (clk)
  );

  // Scheduler inputs as arrays
  logic [1:0]  state [3];
  logic [6:0]  desc_beats [3];
  logic        desc_bank [3];
  logic [14:0] desc_amax [3];
  logic [31:0] desc_r [3];
  logic [23:0] sum [8];

  for (genvar index = 0; index < 3; index++) begin : gen_buffer
    assign state[index] = state_bits[2*index +: 2];
    assign desc_beats[index] = desc_beats_bits[7*index +: 7];
    assign desc_bank[index] = desc_bank_bits[index];
    assign desc_amax[index] = desc_amax_bits[15*index +: 15];
    assign desc_r[index] = desc_r_bits[32*index +: 32];
  end

  for (genvar column = 0; column < 8; column++) begin : gen_column
    assign sum[column] = sum_bits[24*column +: 24];
  end

  // Input unit and scheduler, connected as in the block
  logic         rst_input_n;
  logic         rst_engine_n;
  logic         rst_port_next_n;
  logic [2:0]   fill_buf;
  logic         next_open_same;
  logic         next_open_after;
  logic         read_end;
  logic         end_frees_same;
  logic         end_frees_after;
  logic         next_last_allowed;
  logic         accept_first;
  logic         beat_first;
  logic         beat_last;
  logic [6:0]   fill_beats;
  logic         fill_bank;
  logic         act_ready;
  logic         close_valid;
  logic [2:0]   close_buf;
  logic [14:0]  close_amax;
  logic         close_nonfinite;

  mxu_act_in u_act_in (
    .clk               (clk),
    .rst_n             (rst_input_n),
    .port_rst_next_n   (rst_port_next_n),
    .scan_en           (scan_en),
    .act_valid         (act_valid),
    .act_ready         (act_ready),
    .act_data          (act_data),
    .token_len         (token_len),
    .bank_sel          (bank_sel),
    .fill_buf          (fill_buf),
    .next_open_same    (next_open_same),
    .next_open_after   (next_open_after),
    .read_end          (read_end),
    .end_frees_same    (end_frees_same),
    .end_frees_after   (end_frees_after),
    .next_last_allowed (next_last_allowed),
    .accept_first      (accept_first),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .fill_beats        (fill_beats),
    .fill_bank         (fill_bank),
    .wr_valid          (),
    .wr_buf            (),
    .wr_row            (),
    .wr_data           (),
    .close_valid       (close_valid),
    .close_buf         (close_buf),
    .close_amax        (close_amax),
    .close_nonfinite   (close_nonfinite)
  );

  mxu_ctrl #(
    .COLUMNS (8)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rst_input_n         (rst_input_n),
    .rst_engine_n        (rst_engine_n),
    .rst_column_n        (),
    .rst_output_n        (),
    .rst_weight_n        (),
    .rst_port_next_n     (rst_port_next_n),
    .core_rst_stage      (),
    .fill_buf            (fill_buf),
    .next_open_same      (next_open_same),
    .next_open_after     (next_open_after),
    .end_frees_same      (end_frees_same),
    .end_frees_after     (end_frees_after),
    .next_last_allowed   (next_last_allowed),
    .accept_first        (accept_first),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .fill_beats          (fill_beats),
    .fill_bank           (fill_bank),
    .bank_sel            (bank_sel),
    .close_valid         (close_valid),
    .close_buf           (close_buf),
    .close_amax          (close_amax),
    .close_nonfinite     (close_nonfinite),
    .recip_start         (),
    .recip_amax          (),
    .recip_done          (recip_done),
    .recip_r             (recip_r),
    .r_buf               (),
    .state               (state),
    .desc_beats          (desc_beats),
    .desc_bank           (desc_bank),
    .desc_amax           (desc_amax),
    .desc_r              (desc_r),
    .read_buf            (),
    .read_start          (),
    .read_end            (read_end),
    .act_rd_valid        (),
    .act_rd_buf          (),
    .act_rd_row          (),
    .quant_valid         (),
    .quant_r             (),
    .quant_q             (quant_q),
    .wt_rd_valid         (),
    .wt_rd_bank          (),
    .wt_rd_row           (),
    .rd_weights          (rd_weights),
    .scale_bank          (),
    .scales              (scales),
    .bank_busy           (),
    .chain_drop_set      (chain_drop_set),
    .op_valid            (),
    .op_first            (),
    .op_last             (),
    .op_data             (),
    .op_weights          (),
    .sum_valid           (sum_valid),
    .sum                 (sum),
    .rescale_start       (),
    .rescale_acc         (),
    .rescale_amax        (),
    .rescale_zero        (),
    .rescale_nonfinite   (),
    .rescale_scales      (),
    .nonfinite_scale_set (nonfinite_scale_set),
    .result_push         (result_push),
    .result_leave        (result_leave),
    .w1c_req             (w1c_req),
    .status_nonfinite    (),
    .status_chain_drop   (),
    .status_busy         ()
  );

  // The inverted load, as the mutant has it
  logic       close_now;
  logic [2:0] shadow_buf;

  assign close_now = u_act_in.tree2_valid & u_act_in.tree2_last;

  always_ff @(posedge clk) begin
    if (!close_now) begin
      shadow_buf <= u_act_in.tree2_buf;
    end
  end

  // The register file refuses lengths below 256, but the proof leaves token_len free, so it
  // covers every token of four beats or more that the beat counter can form. The check starts
  // once the input unit and the scheduler have both seen their internal reset, as after
  // power-up, and later resets may come at any edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_input_n && !rst_engine_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && close_valid) begin
      assert (shadow_buf == close_buf);
    end
  end

  // Two closes after the reset, so the proof is not empty
  logic [1:0] closes;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      closes <= 2'd0;
    end else if (close_valid && closes != 2'd3) begin
      closes <= closes + 2'd1;
    end
  end

  always_comb begin
    cover (closes == 2'd2 && close_valid);
  end

endmodule
