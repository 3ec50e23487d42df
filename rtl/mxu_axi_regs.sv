// AXI4-Lite slave of the block and its TOKEN_LEN, BANK and STATUS registers, all on axi_clk.
// The address and data channels are each captured at their own handshake, and a transfer is
// carried out on the axi_clk edge after it is complete, when its response is also raised.
// STATUS is read from a copy of the core's bits taken on every edge, and a write-1-to-clear
// leaves as a request one axi_clk cycle wide for the core to turn into a pulse. No transfer is
// accepted, and no response raised, while the AXI reset or any stage of the core reset is active.

module mxu_axi_regs #(
  parameter int  BUFFER_ROWS = 64,
  localparam int BEAT_BITS = $clog2(BUFFER_ROWS) + 1,
  localparam int LENGTH_BITS = BEAT_BITS + 4,
  localparam int READ_BITS = BEAT_BITS + 2
) (
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic [2:0]  core_rst_stage,
  input  logic        nonfinite,
  input  logic        chain_drop,
  input  logic [1:0]  bank_in_use,
  input  logic        busy,
  input  logic        done,

  output logic [LENGTH_BITS-1:0] token_len,
  output logic        bank_sel,
  output logic [2:0]  w1c_req
);

  localparam logic [7:0]  TOKEN_LEN_ADDR = 8'h00;
  localparam logic [7:0]  BANK_ADDR = 8'h04;
  localparam logic [7:0]  STATUS_ADDR = 8'h08;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [BEAT_BITS-1:0] TOKEN_BEATS_RESET = BEAT_BITS'(64);
  localparam logic [31:0] TOKEN_LEN_MAX = 32'(16 * BUFFER_ROWS);

  // AXI reset stages. The response valids fall with the pin stage, at the first edge that
  // samples axi_aresetn low (AXI reset rule); the rest of the slave follows the regional stage.
  logic reset_pin_n;
  logic reset_n;

  always_ff @(posedge axi_clk) begin
    reset_pin_n <= axi_aresetn;
    reset_n <= reset_pin_n;
  end

  // Core reset window. The flag is set from any low core reset stage, so that STATUS is never
  // read or cleared while the core is clearing it, even for a reset pulse of one clk cycle.
  logic core_reset_next;
  logic core_reset_seen;
  logic accept_open;

  assign core_reset_next = ~&core_rst_stage;

  always_ff @(posedge axi_clk) begin
    core_reset_seen <= core_reset_next;
  end

  assign accept_open = reset_n & ~core_reset_seen;

  // Write channels
  logic        aw_handshake;
  logic        w_handshake;
  logic        aw_full;
  logic        w_full;
  logic        write_complete;
  logic        write_busy;
  logic        write_start;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign axi_awready = accept_open & ~aw_full & ~write_busy;
  assign axi_wready = accept_open & ~w_full & ~write_busy;
  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign write_complete = (aw_full | aw_handshake) & (w_full | w_handshake);

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_busy <= 1'b0;
      write_start <= 1'b0;
    end else begin
      aw_full <= (aw_full | aw_handshake) & ~write_complete;
      w_full <= (w_full | w_handshake) & ~write_complete;
      write_busy <= (write_busy | write_complete) & ~(axi_bvalid & axi_bready);
      write_start <= write_complete;
    end
  end

  // Address and data are captured on clocks gated by their handshake, so that a valid port
  // meets one gate enable instead of the load enables of every captured bit.
  logic aw_clk;
  logic w_clk;

  mxu_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_handshake),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  mxu_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_handshake),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_addr <= axi_awaddr;
  end

  always_ff @(posedge w_clk) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // Write decode, strobes merged before the length check
  logic [31:0] token_len_word;
  logic [31:0] token_len_merged;
  logic        token_len_legal;
  logic        write_refused;

  assign token_len_word = 32'(token_len);

  for (genvar lane = 0; lane < 4; lane++) begin : gen_strobe_merge
    assign token_len_merged[8 * lane +: 8] = write_strobe[lane] ? write_data[8 * lane +: 8] : token_len_word[8 * lane +: 8];
  end

  assign token_len_legal = (token_len_merged >= 32'd256) & (token_len_merged <= TOKEN_LEN_MAX) & (token_len_merged[3:0] == 4'd0);

  always_comb begin
    case (write_addr)
      TOKEN_LEN_ADDR: write_refused = ~token_len_legal;
      BANK_ADDR: write_refused = 1'b0;
      STATUS_ADDR: write_refused = 1'b0;
      default: write_refused = 1'b1;
    endcase
  end

  // Registers, with TOKEN_LEN kept in beats of 16 elements
  logic [BEAT_BITS-1:0] token_beats;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      token_beats <= TOKEN_BEATS_RESET;
      bank_sel <= 1'b0;
      w1c_req <= 3'b000;
    end else begin
      if (write_start && write_addr == TOKEN_LEN_ADDR && token_len_legal) begin
        token_beats <= token_len_merged[LENGTH_BITS-1:4];
      end
      if (write_start && write_addr == BANK_ADDR && write_strobe[0]) begin
        bank_sel <= write_data[0];
      end
      if (write_start && write_addr == STATUS_ADDR && write_strobe[0]) begin
        w1c_req <= write_data[2:0];
      end else begin
        w1c_req <= 3'b000;
      end
    end
  end

  assign token_len = {token_beats, 4'd0};

  // Write response. A response due while a core reset stage is low waits until none is, so that it
  // never rises while the flag refuses transfers.
  logic write_waiting;
  logic write_due;
  logic write_response;
  logic write_error;

  assign write_due = write_start | write_waiting;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_waiting <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_waiting <= write_due & core_reset_next;
      write_response <= (write_response & ~axi_bready) | (write_due & ~core_reset_next);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_start) begin
      write_error <= write_refused;
    end
  end

  assign axi_bvalid = write_response & reset_n & reset_pin_n;
  assign axi_bresp = (axi_bvalid & write_error) ? RESP_SLVERR : RESP_OKAY;

  // Status copy
  logic       nonfinite_copy;
  logic       chain_drop_copy;
  logic [1:0] bank_in_use_copy;
  logic       busy_copy;
  logic       done_copy;

  always_ff @(posedge axi_clk) begin
    nonfinite_copy <= nonfinite;
    chain_drop_copy <= chain_drop;
    bank_in_use_copy <= bank_in_use;
    busy_copy <= busy;
    done_copy <= done;
  end

  // Read channel
  logic       ar_handshake;
  logic       read_busy;
  logic       read_start;
  logic [7:0] read_addr;

  assign axi_arready = accept_open & ~read_busy;
  assign ar_handshake = axi_arvalid & axi_arready;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
      read_start <= 1'b0;
    end else begin
      read_busy <= (read_busy | ar_handshake) & ~(axi_rvalid & axi_rready);
      read_start <= ar_handshake;
    end
  end

  logic ar_clk;

  mxu_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_handshake),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    read_addr <= axi_araddr;
  end

  // Read decode, register bits 4 up to the length's top bit and 2 to 0 only, since the others
  // always read as zero.
  // DONE has a value and a data register of its own, so that the other bits keep their places.
  logic [READ_BITS-1:0] read_value;
  logic       read_done_value;
  logic       read_refused;

  always_comb begin
    read_refused = 1'b0;
    read_done_value = 1'b0;
    case (read_addr)
      TOKEN_LEN_ADDR: read_value = {token_beats, 2'd0};
      BANK_ADDR: read_value = READ_BITS'(bank_sel);
      STATUS_ADDR: begin
        read_value = READ_BITS'({busy_copy, 3'd0, bank_in_use_copy, chain_drop_copy, nonfinite_copy});
        read_done_value = done_copy;
      end
      default: begin
        read_value = '0;
        read_refused = 1'b1;
      end
    endcase
  end

  // Read response
  logic       read_waiting;
  logic       read_due;
  logic       read_response;
  logic [READ_BITS-1:0] read_data;
  logic       read_done;
  logic       read_error;

  assign read_due = read_start | read_waiting;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      read_waiting <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_waiting <= read_due & core_reset_next;
      read_response <= (read_response & ~axi_rready) | (read_due & ~core_reset_next);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_start) begin
      read_data <= read_value;
      read_done <= read_done_value;
      read_error <= read_refused;
    end
  end

  assign axi_rvalid = read_response & reset_n & reset_pin_n;
  assign axi_rdata = axi_rvalid ? 32'({read_data[READ_BITS-1:2], 1'b0, read_done, read_data[1:0]}) : 32'd0;
  assign axi_rresp = (axi_rvalid & read_error) ? RESP_SLVERR : RESP_OKAY;

endmodule
