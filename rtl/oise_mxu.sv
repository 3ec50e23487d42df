// Oise-MXU block top

module oise_mxu #(
  parameter int  COLUMNS = 8,
  parameter int  BUFFER_ROWS = 64,
  localparam int ROW_BITS = $clog2(BUFFER_ROWS),
  localparam int BEAT_BITS = ROW_BITS + 1,
  localparam int LENGTH_BITS = BEAT_BITS + 4,
  localparam int ADDRESS_BITS = ROW_BITS + 2
) (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_aresetn,

  // Scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Weight chain
  input  logic          chain_in_valid,
  input  logic [3:0]    chain_in_hop,
  input  logic          chain_in_bank,
  input  logic [ADDRESS_BITS-1:0] chain_in_addr,
  input  logic [255:0]  chain_in_data,
  output logic          chain_out_valid,
  output logic [3:0]    chain_out_hop,
  output logic          chain_out_bank,
  output logic [ADDRESS_BITS-1:0] chain_out_addr,
  output logic [255:0]  chain_out_data,

  // Write-back bus
  input  logic [1039:0] pt_in,
  output logic [1039:0] pt_out,

  // Activations
  input  logic          act_valid,
  output logic          act_ready,
  input  logic [255:0]  act_data,

  // Results
  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,

  // AXI4-Lite
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  // Scan chains are stitched into the netlist after placement
  assign scan_out = 16'd0;

  // Reset copies
  logic       rst_input_n;
  logic       rst_engine_n;
  logic       rst_column_n;
  logic       rst_output_n;
  logic       rst_weight_n;
  logic       rst_port_next_n;
  logic [2:0] core_rst_stage;

  // Register file
  logic [LENGTH_BITS-1:0] token_len;
  logic        bank_sel;
  logic [2:0]  w1c_req;
  logic        status_nonfinite;
  logic        status_chain_drop;
  logic        status_busy;
  logic        status_done;
  logic        result_take;
  logic [1:0]  bank_busy;

  mxu_axi_regs #(
    .BUFFER_ROWS (BUFFER_ROWS)
  ) u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_aresetn    (axi_aresetn),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .core_rst_stage (core_rst_stage),
    .nonfinite      (status_nonfinite),
    .chain_drop     (status_chain_drop),
    .bank_in_use    (bank_busy),
    .busy           (status_busy),
    .done           (status_done),
    .token_len      (token_len),
    .bank_sel       (bank_sel),
    .w1c_req        (w1c_req)
  );

  // Activation input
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
  logic [BEAT_BITS-1:0] fill_beats;
  logic         fill_bank;
  logic         act_wr_valid;
  logic [2:0]   act_wr_buf;
  logic [ROW_BITS-1:0] act_wr_row;
  logic [255:0] act_wr_data;
  logic         close_valid;
  logic [2:0]   close_buf;
  logic [14:0]  close_amax;
  logic         close_nonfinite;

  mxu_act_in #(
    .BUFFER_ROWS (BUFFER_ROWS)
  ) u_act_in (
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
    .wr_valid          (act_wr_valid),
    .wr_buf            (act_wr_buf),
    .wr_row            (act_wr_row),
    .wr_data           (act_wr_data),
    .close_valid       (close_valid),
    .close_buf         (close_buf),
    .close_amax        (close_amax),
    .close_nonfinite   (close_nonfinite)
  );

  // Activation buffers
  logic [2:0]   recip_buf;
  logic         recip_done;
  logic [31:0]  recip_r;
  logic [2:0]   read_buf;
  logic         read_start;
  logic         act_rd_valid;
  logic [2:0]   act_rd_buf;
  logic [ROW_BITS-1:0] act_rd_row;
  logic [255:0] act_rd_data;
  logic [1:0]   buffer_state [3];
  logic [BEAT_BITS-1:0] desc_beats [3];
  logic         desc_bank [3];
  logic [14:0]  desc_amax [3];
  logic [31:0]  desc_r [3];

  mxu_act_buf #(
    .BUFFER_ROWS (BUFFER_ROWS)
  ) u_act_buf (
    .clk          (clk),
    .rst_n        (rst_input_n),
    .scan_en      (scan_en),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .fill_beats   (fill_beats),
    .fill_bank    (fill_bank),
    .wr_valid     (act_wr_valid),
    .wr_buf       (act_wr_buf),
    .wr_row       (act_wr_row),
    .wr_data      (act_wr_data),
    .close_valid  (close_valid),
    .close_buf    (close_buf),
    .close_amax   (close_amax),
    .r_valid      (recip_done),
    .r_buf        (recip_buf),
    .r_value      (recip_r),
    .read_buf     (read_buf),
    .read_start   (read_start),
    .read_end     (read_end),
    .rd_valid     (act_rd_valid),
    .rd_buf       (act_rd_buf),
    .rd_row       (act_rd_row),
    .rd_data      (act_rd_data),
    .state        (buffer_state),
    .desc_beats   (desc_beats),
    .desc_bank    (desc_bank),
    .desc_amax    (desc_amax),
    .desc_r       (desc_r)
  );

  // Divider
  logic        recip_start;
  logic [15:0] recip_amax;

  mxu_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_engine_n),
    .scan_en (scan_en),
    .start   (recip_start),
    .amax    (recip_amax),
    .busy    (),
    .done    (recip_done),
    .r       (recip_r)
  );

  // Quantizer
  logic         quant_valid;
  logic [31:0]  quant_r;
  logic [127:0] quant_q;

  mxu_quant u_quant (
    .clk       (clk),
    .rst_n     (rst_engine_n),
    .scan_en   (scan_en),
    .in_valid  (quant_valid),
    .x         (act_rd_data),
    .r         (quant_r),
    .out_valid (),
    .q         (quant_q)
  );

  // Weight chain and weight buffer
  logic         chain_wr_valid;
  logic         chain_wr_bank;
  logic [ADDRESS_BITS-1:0] chain_wr_addr;
  logic [255:0] chain_wr_data;

  mxu_chain #(
    .BUFFER_ROWS (BUFFER_ROWS)
  ) u_chain (
    .clk             (clk),
    .rst_n           (rst_weight_n),
    .chain_in_valid  (chain_in_valid),
    .chain_in_hop    (chain_in_hop),
    .chain_in_bank   (chain_in_bank),
    .chain_in_addr   (chain_in_addr),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_hop   (chain_out_hop),
    .chain_out_bank  (chain_out_bank),
    .chain_out_addr  (chain_out_addr),
    .chain_out_data  (chain_out_data),
    .wr_valid        (chain_wr_valid),
    .wr_bank         (chain_wr_bank),
    .wr_addr         (chain_wr_addr),
    .wr_data         (chain_wr_data)
  );

  logic         wt_rd_valid;
  logic         wt_rd_bank;
  logic [ROW_BITS-1:0] wt_rd_row;
  logic [511:0] rd_weights;
  logic         scale_bank;
  logic [127:0] scales;
  logic         chain_drop_set;

  mxu_weight_buf #(
    .BUFFER_ROWS (BUFFER_ROWS)
  ) u_weight_buf (
    .clk            (clk),
    .rst_n          (rst_weight_n),
    .scan_en        (scan_en),
    .wr_valid       (chain_wr_valid),
    .wr_bank        (chain_wr_bank),
    .wr_addr        (chain_wr_addr),
    .wr_data        (chain_wr_data),
    .bank_busy      (bank_busy),
    .rd_valid       (wt_rd_valid),
    .rd_bank        (wt_rd_bank),
    .rd_row         (wt_rd_row),
    .rd_weights     (rd_weights),
    .scale_bank     (scale_bank),
    .scales         (scales),
    .chain_drop_set (chain_drop_set)
  );

  // Write-back bus
  mxu_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Scheduler
  logic [COLUMNS-1:0] op_valid;
  logic [COLUMNS-1:0] op_first;
  logic [COLUMNS-1:0] op_last;
  logic [127:0]       op_data [COLUMNS];
  logic [63:0]        op_weights [COLUMNS];
  logic [COLUMNS-1:0] sum_valid;
  logic [23:0]        sum [COLUMNS];
  logic               rescale_start;
  logic [191:0]       rescale_acc;
  logic [15:0]        rescale_amax;
  logic               rescale_zero;
  logic               rescale_nonfinite;
  logic [127:0]       rescale_scales;
  logic               nonfinite_scale_set;
  logic               result_valid;
  logic [127:0]       result_data;
  logic               result_leave;

  mxu_ctrl #(
    .COLUMNS     (COLUMNS),
    .BUFFER_ROWS (BUFFER_ROWS)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rst_input_n         (rst_input_n),
    .rst_engine_n        (rst_engine_n),
    .rst_column_n        (rst_column_n),
    .rst_output_n        (rst_output_n),
    .rst_weight_n        (rst_weight_n),
    .rst_port_next_n     (rst_port_next_n),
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
    .close_buf           (close_buf),
    .close_amax          (close_amax),
    .close_nonfinite     (close_nonfinite),
    .recip_start         (recip_start),
    .recip_amax          (recip_amax),
    .recip_done          (recip_done),
    .recip_r             (recip_r),
    .r_buf               (recip_buf),
    .state               (buffer_state),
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
    .result_push         (result_valid),
    .result_leave        (result_leave),
    .result_take         (result_take),
    .w1c_req             (w1c_req),
    .status_nonfinite    (status_nonfinite),
    .status_chain_drop   (status_chain_drop),
    .status_done         (status_done),
    .status_busy         (status_busy)
  );

  // MAC columns
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    mxu_mac_column u_column (
      .clk       (clk),
      .rst_n     (rst_column_n),
      .scan_en   (scan_en),
      .op_valid  (op_valid[column]),
      .op_first  (op_first[column]),
      .op_last   (op_last[column]),
      .a         (op_data[column]),
      .w         (op_weights[column]),
      .sum_valid (sum_valid[column]),
      .sum       (sum[column])
    );
  end

  // Rescaler and result queue
  mxu_rescale u_rescale (
    .clk                 (clk),
    .rst_n               (rst_output_n),
    .scan_en             (scan_en),
    .start               (rescale_start),
    .acc                 (rescale_acc),
    .amax                (rescale_amax),
    .zero_token          (rescale_zero),
    .nonfinite_token     (rescale_nonfinite),
    .scales              (rescale_scales),
    .out_valid           (result_valid),
    .out_data            (result_data),
    .nonfinite_scale_set (nonfinite_scale_set)
  );

  mxu_result_out u_result_out (
    .clk             (clk),
    .rst_n           (rst_output_n),
    .port_rst_next_n (rst_port_next_n),
    .scan_en         (scan_en),
    .push_valid      (result_valid),
    .push_data       (result_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .leave           (result_leave)
  );

  // STATUS.DONE is set at the edge of a transfer on the result port
  assign result_take = res_valid & res_ready;

endmodule
