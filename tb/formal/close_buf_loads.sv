// Buffer unit and scheduler, with close_buf as given or any value while close_valid is low

module close_buf_loads #(
  parameter bit MASKED = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Input unit
  input  logic          accept_first,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic [6:0]    fill_beats,
  input  logic          fill_bank,
  input  logic          bank_sel,
  input  logic          wr_valid,
  input  logic [2:0]    wr_buf,
  input  logic [5:0]    wr_row,
  input  logic [255:0]  wr_data,
  input  logic          close_valid,
  input  logic [2:0]    close_buf,
  input  logic [2:0]    close_buf_other,
  input  logic [14:0]   close_amax,
  input  logic          close_nonfinite,

  // Other units
  input  logic          recip_done,
  input  logic [31:0]   recip_r,
  input  logic [127:0]  quant_q,
  input  logic [511:0]  rd_weights,
  input  logic [127:0]  scales,
  input  logic          chain_drop_set,
  input  logic [7:0]    sum_valid,
  input  logic [191:0]  sum_bits,
  input  logic          nonfinite_scale_set,
  input  logic          result_push,
  input  logic          result_leave,
  input  logic [1:0]    w1c_req,

  // Everything that the two units drive
  output logic [3071:0] outputs
);

  logic [2:0] close_buf_seen;

  if (MASKED) begin : gen_masked
    assign close_buf_seen = close_valid ? close_buf : close_buf_other;
  end else begin : gen_direct
    assign close_buf_seen = close_buf;
  end

  logic [23:0] sum [8];

  for (genvar column = 0; column < 8; column++) begin : gen_column
    assign sum[column] = sum_bits[24*column +: 24];
  end

  // Buffer unit
  logic [2:0]   r_buf;
  logic [2:0]   read_buf;
  logic         read_start;
  logic         read_end;
  logic         act_rd_valid;
  logic [2:0]   act_rd_buf;
  logic [5:0]   act_rd_row;
  logic [255:0] act_rd_data;
  logic [1:0]   state [3];
  logic [6:0]   desc_beats [3];
  logic         desc_bank [3];
  logic [14:0]  desc_amax [3];
  logic [31:0]  desc_r [3];

  mxu_act_buf u_act_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .fill_beats  (fill_beats),
    .fill_bank   (fill_bank),
    .wr_valid    (wr_valid),
    .wr_buf      (wr_buf),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .close_valid (close_valid),
    .close_buf   (close_buf_seen),
    .close_amax  (close_amax),
    .r_valid     (recip_done),
    .r_buf       (r_buf),
    .r_value     (recip_r),
    .read_buf    (read_buf),
    .read_start  (read_start),
    .read_end    (read_end),
    .rd_valid    (act_rd_valid),
    .rd_buf      (act_rd_buf),
    .rd_row      (act_rd_row),
    .rd_data     (act_rd_data),
    .state       (state),
    .desc_beats  (desc_beats),
    .desc_bank   (desc_bank),
    .desc_amax   (desc_amax),
    .desc_r      (desc_r)
  );

  // Scheduler
  logic [5:0]   resets;
  logic [2:0]   core_rst_stage;
  logic [2:0]   fill_buf;
  logic         next_open_same;
  logic         next_open_after;
  logic         end_frees_same;
  logic         end_frees_after;
  logic         next_last_allowed;
  logic         recip_start;
  logic [15:0]  recip_amax;
  logic         quant_valid;
  logic [31:0]  quant_r;
  logic         wt_rd_valid;
  logic         wt_rd_bank;
  logic [5:0]   wt_rd_row;
  logic         scale_bank;
  logic [1:0]   bank_busy;
  logic [7:0]   op_valid;
  logic [7:0]   op_first;
  logic [7:0]   op_last;
  logic [127:0] op_data [8];
  logic [63:0]  op_weights [8];
  logic         rescale_start;
  logic [191:0] rescale_acc;
  logic [15:0]  rescale_amax;
  logic         rescale_zero;
  logic         rescale_nonfinite;
  logic [127:0] rescale_scales;
  logic [2:0]   status;

  mxu_ctrl #(
    .COLUMNS (8)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rst_input_n         (resets[0]),
    .rst_engine_n        (resets[1]),
    .rst_column_n        (resets[2]),
    .rst_output_n        (resets[3]),
    .rst_weight_n        (resets[4]),
    .rst_port_next_n     (resets[5]),
    .core_rst_stage      (core_rst_stage),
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
    .close_buf           (close_buf_seen),
    .close_amax          (close_amax),
    .close_nonfinite     (close_nonfinite),
    .recip_start         (recip_start),
    .recip_amax          (recip_amax),
    .recip_done          (recip_done),
    .recip_r             (recip_r),
    .r_buf               (r_buf),
    .state               (state),
    .desc_beats          (desc_beats),
    .desc_bank           (desc_bank),
    .desc_amax           (desc_amax),
    .desc_r              (desc_r),
    .read_buf            (read_buf),
    .read_start          (read_start),
    .read_end            (read_end),
    .act_rd_valid        (act_rd_valid),
    .act_rd_buf          (act_rd_buf),
    .act_rd_row          (act_rd_row),
    .quant_valid         (quant_valid),
    .quant_r             (quant_r),
    .quant_q             (quant_q),
    .wt_rd_valid         (wt_rd_valid),
    .wt_rd_bank          (wt_rd_bank),
    .wt_rd_row           (wt_rd_row),
    .rd_weights          (rd_weights),
    .scale_bank          (scale_bank),
    .scales              (scales),
    .bank_busy           (bank_busy),
    .chain_drop_set      (chain_drop_set),
    .op_valid            (op_valid),
    .op_first            (op_first),
    .op_last             (op_last),
    .op_data             (op_data),
    .op_weights          (op_weights),
    .sum_valid           (sum_valid),
    .sum                 (sum),
    .rescale_start       (rescale_start),
    .rescale_acc         (rescale_acc),
    .rescale_amax        (rescale_amax),
    .rescale_zero        (rescale_zero),
    .rescale_nonfinite   (rescale_nonfinite),
    .rescale_scales      (rescale_scales),
    .nonfinite_scale_set (nonfinite_scale_set),
    .result_push         (result_push),
    .result_leave        (result_leave),
    .w1c_req             (w1c_req),
    .status_nonfinite    (status[0]),
    .status_chain_drop   (status[1]),
    .status_busy         (status[2])
  );

  // Outputs, packed
  logic [1023:0] op_data_bits;
  logic [511:0]  op_weights_bits;
  logic [5:0]    state_bits;
  logic [20:0]   desc_beats_bits;
  logic [2:0]    desc_bank_bits;
  logic [44:0]   desc_amax_bits;
  logic [95:0]   desc_r_bits;

  for (genvar column = 0; column < 8; column++) begin : gen_column_out
    assign op_data_bits[128*column +: 128] = op_data[column];
    assign op_weights_bits[64*column +: 64] = op_weights[column];
  end

  for (genvar index = 0; index < 3; index++) begin : gen_buffer_out
    assign state_bits[2*index +: 2] = state[index];
    assign desc_beats_bits[7*index +: 7] = desc_beats[index];
    assign desc_bank_bits[index] = desc_bank[index];
    assign desc_amax_bits[15*index +: 15] = desc_amax[index];
    assign desc_r_bits[32*index +: 32] = desc_r[index];
  end

  assign outputs = 3072'({
    act_rd_data, state_bits, desc_beats_bits, desc_bank_bits, desc_amax_bits, desc_r_bits,
    r_buf, read_buf, read_start, read_end, act_rd_valid, act_rd_buf, act_rd_row,
    resets, core_rst_stage, fill_buf, next_open_same, next_open_after, end_frees_same, end_frees_after, next_last_allowed,
    recip_start, recip_amax, quant_valid, quant_r, wt_rd_valid, wt_rd_bank, wt_rd_row, scale_bank, bank_busy,
    op_valid, op_first, op_last, op_data_bits, op_weights_bits,
    rescale_start, rescale_acc, rescale_amax, rescale_zero, rescale_nonfinite, rescale_scales,
    status
  });

endmodule
