// Oise-MXU long-token derivative: the block with 256-row SRAMs, for tokens of up to 4,096 elements

module oise_mxu_long (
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
  input  logic [9:0]    chain_in_addr,
  input  logic [255:0]  chain_in_data,
  output logic          chain_out_valid,
  output logic [3:0]    chain_out_hop,
  output logic          chain_out_bank,
  output logic [9:0]    chain_out_addr,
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

  oise_mxu #(
    .BUFFER_ROWS (256)
  ) u_core (
    .*
  );

endmodule
