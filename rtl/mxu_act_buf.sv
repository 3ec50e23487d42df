// Three activation buffers A0 to A2 with their ownership states and token descriptors. A buffer
// goes from free to filling one edge after a token's first beat, to waiting one edge after its
// last beat, to reading when the engine starts the token, and back to free when its last row is
// read. Each descriptor keeps
// the token's beat count, bank, amax and r, and reads pass one mux into the read data register.

module mxu_act_buf #(
  parameter int  BUFFER_ROWS = 64,
  localparam int ROW_BITS = $clog2(BUFFER_ROWS),
  localparam int BEAT_BITS = ROW_BITS + 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill side, from the input register
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [BEAT_BITS-1:0] fill_beats,
  input  logic         fill_bank,

  input  logic         wr_valid,
  input  logic [2:0]   wr_buf,
  input  logic [ROW_BITS-1:0] wr_row,
  input  logic [255:0] wr_data,

  input  logic         close_valid,
  input  logic [2:0]   close_buf,
  input  logic [14:0]  close_amax,

  input  logic         r_valid,
  input  logic [2:0]   r_buf,
  input  logic [31:0]  r_value,

  // Read side
  input  logic [2:0]   read_buf,
  input  logic         read_start,
  input  logic         read_end,

  input  logic         rd_valid,
  input  logic [2:0]   rd_buf,
  input  logic [ROW_BITS-1:0] rd_row,
  output logic [255:0] rd_data,

  // Buffer states and descriptors
  output logic [1:0]   state [3],
  output logic [BEAT_BITS-1:0] desc_beats [3],
  output logic         desc_bank [3],
  output logic [14:0]  desc_amax [3],
  output logic [31:0]  desc_r [3]
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  logic [255:0] sram_rdata [3];

  for (genvar index = 0; index < 3; index++) begin : gen_buffer
    logic       beat_here;
    logic [1:0] read_state;

    // Ownership state
    assign beat_here = (beat_first | beat_last) & wr_buf[index];

    always_comb begin
      if (read_start && read_buf[index]) begin
        read_state = READING;
      end else if (read_end && read_buf[index]) begin
        read_state = FREE;
      end else begin
        read_state = state[index];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[index] <= FREE;
      end else if (beat_here) begin
        state[index] <= beat_last ? WAITING : FILLING;
      end else begin
        state[index] <= read_state;
      end
    end

    // Descriptor
    always_ff @(posedge clk) begin
      if (beat_last && wr_buf[index]) begin
        desc_beats[index] <= fill_beats;
        desc_bank[index] <= fill_bank;
      end
      if (close_valid && close_buf[index]) begin
        desc_amax[index] <= close_amax;
      end
      if (r_valid && r_buf[index]) begin
        desc_r[index] <= r_value;
      end
    end
  end

  // Each buffer is written while filling and read while reading, never both in one cycle
  logic [2:0] sram_write;
  logic [2:0] sram_read;

  assign sram_write = {3{wr_valid}} & wr_buf;
  assign sram_read = {3{rd_valid}} & rd_buf;

  // Collision check
  // A run may start every register at any value, so the check waits for the first edge that
  // sees the internal reset low. The flag is a simulation variable with its own initializer,
  // which no start-state fill overrides, and it is never cleared, so later resets of either
  // domain keep the check on.
`ifndef SYNTHESIS
  bit check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      assert ((sram_write & sram_read) == 3'b000) else $error("activation buffer written and read in one cycle");
    end
  end
`endif

  // Activation SRAMs
  mxu_sram u_sram_a0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_write[0] | sram_read[0]),
    .we          (sram_write[0]),
    .addr        (sram_write[0] ? wr_row : rd_row),
    .wdata       (wr_data),
    .rdata       (sram_rdata[0])
  );

  mxu_sram u_sram_a1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_write[1] | sram_read[1]),
    .we          (sram_write[1]),
    .addr        (sram_write[1] ? wr_row : rd_row),
    .wdata       (wr_data),
    .rdata       (sram_rdata[1])
  );

  mxu_sram u_sram_a2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_write[2] | sram_read[2]),
    .we          (sram_write[2]),
    .addr        (sram_write[2] ? wr_row : rd_row),
    .wdata       (wr_data),
    .rdata       (sram_rdata[2])
  );

  // Read mux and read data register
  logic       read_done;
  logic [2:0] read_done_buf;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_done_buf <= rd_buf;
  end

  mxu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= ({256{read_done_buf[0]}} & sram_rdata[0]) | ({256{read_done_buf[1]}} & sram_rdata[1]) | ({256{read_done_buf[2]}} & sram_rdata[2]);
  end

endmodule
