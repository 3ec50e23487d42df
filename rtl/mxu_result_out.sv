// Result queue of four entries: the output register that drives res_data and three entries
// behind it. A result goes straight to the output register when that is free or being taken,
// and otherwise waits in the queue. The output register loads only when a new result is
// presented, so res_data holds its value while res_valid is low.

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

  logic         out_valid;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [1:0]   count;
  logic [127:0] entry [3];
  logic [127:0] head;

  assign res_valid = out_valid & port_rst_n;
  assign leave = res_valid & res_ready;

  // Queue storage with one-hot pointers. A pushed result is always written at the write
  // pointer, and the pointer moves on only when the result stays in the queue, so the write
  // enable does not depend on res_ready.
  for (genvar index = 0; index < 3; index++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid & write_ptr[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  assign head = ({128{read_ptr[0]}} & entry[0]) | ({128{read_ptr[1]}} & entry[1]) | ({128{read_ptr[2]}} & entry[2]);

  // Queue control. The next state is formed for a free and for a held output register, and
  // res_ready only picks one of the two, because it arrives late in the cycle.
  logic       out_free;
  logic       queue_filled;
  logic       free_valid;
  logic [1:0] free_count;
  logic [1:0] held_count;
  logic       free_queue_push;

  assign out_free = ~out_valid | res_ready;
  assign queue_filled = (count != 2'd0);
  assign free_valid = push_valid | queue_filled;
  assign free_queue_push = push_valid & queue_filled;
  assign free_count = count + {1'b0, free_queue_push} - {1'b0, queue_filled};
  assign held_count = count + {1'b0, push_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_ptr <= 3'b001;
      read_ptr <= 3'b001;
      count <= 2'd0;
    end else begin
      out_valid <= out_free ? free_valid : out_valid;
      count <= out_free ? free_count : held_count;
      if (out_free ? free_queue_push : push_valid) begin
        write_ptr <= {write_ptr[1:0], write_ptr[2]};
      end
      if (out_free & queue_filled) begin
        read_ptr <= {read_ptr[1:0], read_ptr[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & free_valid) begin
      res_data <= queue_filled ? head : push_data;
    end
  end

  // Queue overflow check, armed by the first edge that sees the internal reset, as in the
  // activation buffer
`ifndef SYNTHESIS
  bit check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      assert (!(push_valid && count == 2'd3 && !(out_free && queue_filled))) else $error("result pushed into a full queue");
    end
  end
`endif

endmodule
