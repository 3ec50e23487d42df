// Result queue of four entries: two output registers, of which a registered select presents
// one on res_data, and a queue of two behind them. A transfer only clears the presented
// register's valid bit and moves the select, so res_ready reaches a few flops and no data
// enable. Free output registers are refilled from the queue, or straight from the rescaler,
// on the next edge, by registered state alone. The transfer is reported to the scheduler one
// edge later, from the same registered state.

module mxu_result_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  output logic         leave
);

  logic [1:0]   out_valid;
  logic         out_select;
  logic [3:0]   data_select;
  logic [127:0] out_data [2];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   count;
  logic [127:0] entry [2];
  logic [127:0] head;

  // Port
  logic presented_valid;
  logic other_valid;
  logic take;

  assign presented_valid = out_select ? out_valid[1] : out_valid[0];
  assign other_valid = out_select ? out_valid[0] : out_valid[1];
  assign res_valid = presented_valid & port_rst_n;
  assign take = res_valid & res_ready;

  // The select is kept once more for each 32 bits of res_data, so that no output waits for a
  // buffer tree on one select flop
  for (genvar part = 0; part < 4; part++) begin : gen_data_mux
    assign res_data[32 * part +: 32] = data_select[part] ? out_data[1][32 * part +: 32] : out_data[0][32 * part +: 32];
  end

  // Refill, from registered state only. The presented register is refilled only when both are
  // empty, so that the other one never holds a result while the presented one is empty.
  logic       queue_filled;
  logic       available;
  logic       fill_presented;
  logic       fill_other;
  logic [1:0] fill;
  logic       pop;
  logic       queue_push;

  assign queue_filled = (count != 2'd0);
  assign available = push_valid | queue_filled;
  assign fill_presented = available & ~presented_valid;
  assign fill_other = available & presented_valid & ~other_valid;
  assign fill[0] = out_select ? fill_other : fill_presented;
  assign fill[1] = out_select ? fill_presented : fill_other;
  assign pop = queue_filled & (fill_presented | fill_other);
  assign queue_push = push_valid & (queue_filled | ~(fill_presented | fill_other));

  // Queue storage with one-hot pointers
  for (genvar index = 0; index < 2; index++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & write_ptr[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  assign head = read_ptr[0] ? entry[0] : entry[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'b01;
      read_ptr <= 2'b01;
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, queue_push} - {1'b0, pop};
      if (queue_push) begin
        write_ptr <= {write_ptr[0], write_ptr[1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[0], read_ptr[1]};
      end
    end
  end

  // Output registers
  // A reset moves the select to register 0 and copies register 1 into it on the same edge, so
  // res_data keeps its value through a core reset as it does between results.
  for (genvar index = 0; index < 2; index++) begin : gen_out
    logic         out_clk;
    logic         load;
    logic [127:0] load_data;
    logic [127:0] data;

    if (index == 0) begin : gen_reset_copy
      assign load = rst_n ? fill[0] : out_select;
      assign load_data = rst_n ? (queue_filled ? head : push_data) : out_data[1];
    end else begin : gen_refill
      assign load = rst_n & fill[1];
      assign load_data = queue_filled ? head : push_data;
    end

    mxu_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      data <= load_data;
    end

    assign out_data[index] = data;
  end

  // Output control. A transfer moves the select on when the other register holds the next
  // result or is refilled on the same edge.
  logic move;

  assign move = take & (other_valid | fill_other);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_select <= 1'b0;
      data_select <= 4'b0000;
    end else begin
      out_valid <= (out_valid | fill) & ~({out_select, ~out_select} & {2{take}});
      out_select <= out_select ^ move;
      data_select <= data_select ^ {4{move}};
    end
  end

  // Transfer report. A presented result is only cleared by its transfer, and the register it
  // leaves is never refilled on the same edge, so a valid bit that was presented and is now
  // low marks a transfer at the last edge.
  logic last_presented;
  logic last_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_presented <= 1'b0;
    end else begin
      last_presented <= presented_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_select <= out_select;
  end

  assign leave = last_presented & ~(last_select ? out_valid[1] : out_valid[0]);

  // Queue overflow check, armed by the first edge that sees the internal reset, as in the
  // activation buffer
`ifndef SYNTHESIS
  bit check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      assert (!(queue_push && count == 2'd2 && !pop)) else $error("result pushed into a full queue");
    end
  end
`endif

endmodule
