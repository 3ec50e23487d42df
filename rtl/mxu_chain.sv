// Weight chain register of one instance. A valid beat whose hop is zero is consumed here and
// offered to the weight buffer for one cycle, and every other valid beat is passed south with
// its hop decremented. The hop is decoded ahead of the register, so the chain's fields come
// straight from flops and chain_out_valid is its flop ANDed with the reset copy. Only the valid
// bits are reset, and the fields are copied on every edge.

module mxu_chain #(
  parameter int  BUFFER_ROWS = 64,
  localparam int ADDRESS_BITS = $clog2(BUFFER_ROWS) + 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chain_in_valid,
  input  logic [3:0]   chain_in_hop,
  input  logic         chain_in_bank,
  input  logic [ADDRESS_BITS-1:0] chain_in_addr,
  input  logic [255:0] chain_in_data,

  output logic         chain_out_valid,
  output logic [3:0]   chain_out_hop,
  output logic         chain_out_bank,
  output logic [ADDRESS_BITS-1:0] chain_out_addr,
  output logic [255:0] chain_out_data,

  output logic         wr_valid,
  output logic         wr_bank,
  output logic [ADDRESS_BITS-1:0] wr_addr,
  output logic [255:0] wr_data
);

  logic hop_zero;
  logic forward_valid;

  assign hop_zero = (chain_in_hop == 4'd0);

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      forward_valid <= chain_in_valid & ~hop_zero;
      wr_valid <= chain_in_valid & hop_zero;
    end
  end

  // A beat registered at the edge where the reset copy falls would otherwise leave in the first reset cycle
  assign chain_out_valid = forward_valid & rst_n;

  // Beat fields
  always_ff @(posedge clk) begin
    chain_out_hop <= chain_in_hop - 4'd1;
    chain_out_bank <= chain_in_bank;
    chain_out_addr <= chain_in_addr;
    chain_out_data <= chain_in_data;
  end

  // The consumed beat shares the field flops with the forwarded one
  assign wr_bank = chain_out_bank;
  assign wr_addr = chain_out_addr;
  assign wr_data = chain_out_data;

endmodule
