// Wrapper of the 256 x 256 SRAM, with the macro's clock gated by its chip enable. The units name
// the wrapper mxu_sram, and each configuration lists the wrapper of its own macro.

module mxu_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The macro draws power on every edge of its clock pin, with or without ce
  mxu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Gate check
  // The macro's clock must rise at exactly the edges before which ce or test_enable is high. A
  // gate that stays open changes no port and only wastes power, so no functional check sees it.
  // Edges with an unknown enable, before any reset, are not checked.
`ifndef SYNTHESIS
  bit edge_expected = 1'b0;
  bit edge_known = 1'b0;
  bit edge_seen = 1'b0;

  always @(posedge clk) begin
    edge_expected <= (ce | test_enable) === 1'b1;
    edge_known <= !$isunknown(ce | test_enable);
  end

  always @(posedge macro_clk) begin
    edge_seen <= 1'b1;
  end

  always @(negedge clk) begin
    if (edge_known) begin
      assert (edge_seen == edge_expected) else $error("SRAM clock edge differs from its access");
    end
    edge_seen <= 1'b0;
  end
`endif

endmodule
