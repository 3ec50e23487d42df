// Result queue of four entries: the presented result in the port registers, which drive
// res_valid and res_data straight from their flops, a standby register, and a queue of two
// behind them. The port registers are loaded with what the port shows after the next edge,
// from the standby register, the queue or the rescaler, so res_ready reaches the data only
// through one clock gate enable. The transfer is reported to the scheduler one edge later.

module mxu_result_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_next_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  output logic         leave
);

  logic         res_valid_port;
  logic [127:0] res_data_port;
  logic         presented_valid;
  logic         standby_valid;
  logic [127:0] standby_data;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   count;
  logic [127:0] entry [2];
  logic [127:0] head;

  // Port
  logic take;

  assign res_valid = res_valid_port;
  assign res_data = res_data_port;
  assign take = presented_valid & res_ready;

  // Refill. The presented result is refilled only when the standby register is empty too, so
  // that the standby register never holds a result while none is presented.
  logic         queue_filled;
  logic         available;
  logic         fill_presented;
  logic         fill_standby;
  logic         pop;
  logic         queue_push;
  logic [127:0] load_data;

  assign queue_filled = (count != 2'd0);
  assign available = push_valid | queue_filled;
  assign fill_presented = available & ~presented_valid;
  assign fill_standby = available & presented_valid & ~standby_valid;
  assign pop = queue_filled & (fill_presented | fill_standby);
  assign queue_push = push_valid & (queue_filled | ~(fill_presented | fill_standby));
  assign load_data = queue_filled ? head : push_data;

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

  // Presented result. A transfer moves the next result in when the standby register holds it
  // or it is filled on the same edge.
  logic move;
  logic presented_next;

  assign move = take & (standby_valid | fill_standby);
  assign presented_next = rst_n & (fill_presented | move | (presented_valid & ~take));

  // The port reset is taken one edge early, so that res_valid is low from the edge at which
  // the port enters reset. presented_valid is the copy that the queue logic reads.
  always_ff @(posedge clk) begin
    res_valid_port <= port_rst_next_n & presented_next;
    presented_valid <= port_rst_next_n & presented_next;
  end

  // No load from the edge at which the port enters reset, so res_data keeps its value through
  // a core reset as it does between results. A result entering or moving in at that edge
  // belongs to a token that the reset drops.
  logic         presented_clk;
  logic         presented_load;
  logic [127:0] presented_load_data;

  assign presented_load = port_rst_next_n & rst_n & (fill_presented | move);
  assign presented_load_data = standby_valid ? standby_data : load_data;

  mxu_clock_gate u_presented_gate (
    .clk         (clk),
    .enable      (presented_load),
    .test_enable (scan_en),
    .gated_clk   (presented_clk)
  );

  always_ff @(posedge presented_clk) begin
    res_data_port <= presented_load_data;
  end

  // Standby result
  logic standby_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      standby_valid <= 1'b0;
    end else begin
      standby_valid <= ~take & (standby_valid | fill_standby);
    end
  end

  mxu_clock_gate u_standby_gate (
    .clk         (clk),
    .enable      (rst_n & fill_standby),
    .test_enable (scan_en),
    .gated_clk   (standby_clk)
  );

  always_ff @(posedge standby_clk) begin
    standby_data <= load_data;
  end

  // Transfer report
  logic transferred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transferred <= 1'b0;
    end else begin
      transferred <= take;
    end
  end

  assign leave = transferred;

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
