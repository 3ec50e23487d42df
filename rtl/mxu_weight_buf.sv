// Weight store: two banks, each of two SRAM halves and eight FP16 scale registers.
// A chain beat consumed at edge e is held in a write register at e+1 and written at e+2,
// unless the control marks its bank in use for that edge, when it is dropped and reported.
// A read request sampled at edge e reads both halves of one bank at e+1, and the bank's
// 512 bits are registered at e+2 through the bank mux beside the macro pins.

module mxu_weight_buf #(
  parameter int  BUFFER_ROWS = 64,
  localparam int ROW_BITS = $clog2(BUFFER_ROWS),
  localparam int ADDRESS_BITS = ROW_BITS + 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic         wr_bank,
  input  logic [ADDRESS_BITS-1:0] wr_addr,
  input  logic [255:0] wr_data,
  input  logic [1:0]   bank_busy,

  input  logic         rd_valid,
  input  logic         rd_bank,
  input  logic [ROW_BITS-1:0] rd_row,
  output logic [511:0] rd_weights,

  input  logic         scale_bank,
  output logic [127:0] scales,
  output logic         chain_drop_set
);

  localparam logic [ADDRESS_BITS-1:0] SCALE_ADDR = ADDRESS_BITS'(128);

  // Write register
  logic         write_clk;
  logic         write_weight;
  logic         write_scale;
  logic         write_bank;
  logic         write_half;
  logic [ROW_BITS-1:0] write_row;
  logic [255:0] write_data;

  mxu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= wr_bank;
    write_half <= wr_addr[6];
    write_row <= ROW_BITS'({wr_addr >> 8, wr_addr[5:0]});
    write_data <= wr_data;
  end

  // Addresses with bit 7 set, 128 aside, are neither written nor dropped. Bits 9 and 8 of a
  // longer address are the row's top bits, so that 8-bit weight images keep their meaning.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_weight <= 1'b0;
      write_scale <= 1'b0;
    end else begin
      write_weight <= wr_valid & ~wr_addr[7];
      write_scale <= wr_valid & (wr_addr == SCALE_ADDR);
    end
  end

  // Bank conflict. A write that reaches the macros during a core reset is dropped without a
  // report, as the chain drops beats while in reset.
  logic write_pending;
  logic write_allowed;

  assign write_pending = write_weight | write_scale;
  assign write_allowed = rst_n & ~bank_busy[write_bank];
  assign chain_drop_set = rst_n & write_pending & bank_busy[write_bank];

  // Read register
  logic       read_issue;
  logic       read_bank;
  logic [ROW_BITS-1:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_bank;
    read_row <= rd_row;
  end

  // Macro controls, index 2 * bank + half
  logic [3:0]   macro_write;
  logic [3:0]   macro_read;
  logic [3:0]   macro_enable;
  logic [ROW_BITS-1:0] macro_addr [4];
  logic [255:0] macro_data [4];

  for (genvar index = 0; index < 4; index++) begin : gen_macro_control
    localparam logic BANK = 1'(index / 2);
    localparam logic HALF = 1'(index % 2);

    assign macro_write[index] = write_weight & write_allowed & (write_bank == BANK) & (write_half == HALF);
    assign macro_read[index] = read_issue & (read_bank == BANK);
    assign macro_enable[index] = macro_write[index] | macro_read[index];
    assign macro_addr[index] = macro_write[index] ? write_row : read_row;
  end

  // Collision check
  // The control's bank_busy must cover every read, so a macro never sees a read and a write
  // together. The check is armed as in the activation buffer, by the first edge that sees the
  // internal reset, with a simulation flag that starts at 0 whatever the registers start at.
`ifndef SYNTHESIS
  bit check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      assert ((macro_write & macro_read) == 4'b0000) else $error("weight macro written and read in one cycle");
    end
  end
`endif

  // Weight SRAMs
  mxu_sram u_sram_b0h0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_enable[0]),
    .we          (macro_write[0]),
    .addr        (macro_addr[0]),
    .wdata       (write_data),
    .rdata       (macro_data[0])
  );

  mxu_sram u_sram_b0h1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_enable[1]),
    .we          (macro_write[1]),
    .addr        (macro_addr[1]),
    .wdata       (write_data),
    .rdata       (macro_data[1])
  );

  mxu_sram u_sram_b1h0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_enable[2]),
    .we          (macro_write[2]),
    .addr        (macro_addr[2]),
    .wdata       (write_data),
    .rdata       (macro_data[2])
  );

  mxu_sram u_sram_b1h1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_enable[3]),
    .we          (macro_write[3]),
    .addr        (macro_addr[3]),
    .wdata       (write_data),
    .rdata       (macro_data[3])
  );

  // Read data register, with the bank select kept once per half because the two halves face
  // opposite sides of the weight block
  logic       read_done;
  logic [1:0] read_done_bank;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_done_bank <= {2{read_bank}};
  end

  mxu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar half = 0; half < 2; half++) begin : gen_read_mux
    always_ff @(posedge read_clk) begin
      if (read_done_bank[half]) begin
        rd_weights[256 * half +: 256] <= macro_data[2 + half];
      end else begin
        rd_weights[256 * half +: 256] <= macro_data[half];
      end
    end
  end

  // Scale registers
  for (genvar bank = 0; bank < 2; bank++) begin : gen_scale
    logic         scale_load;
    logic         scale_clk;
    logic [127:0] scale_value;

    assign scale_load = write_scale & write_allowed & (write_bank == 1'(bank));

    // The gate opens during reset so that the synchronous clear reaches the registers
    mxu_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      if (!rst_n) begin
        scale_value <= '0;
      end else begin
        scale_value <= write_data[127:0];
      end
    end
  end

  assign scales = scale_bank ? gen_scale[1].scale_value : gen_scale[0].scale_value;

endmodule
