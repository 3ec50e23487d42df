`timescale 1ns/1ps
`include "mxu_port_agent_long.svh"

// Self-checking testbench of the long-token Oise-MXU block
module oise_mxu_long_tb;

`include "oise_mxu_long_bench.svh"

  oise_mxu_long dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .pt_in           (pt_in),
    .pt_out          (pt_out),
    .act_valid       (port.act_valid),
    .act_ready       (port.act_ready),
    .act_data        (port.act_data),
    .res_valid       (port.res_valid),
    .res_ready       (port.res_ready),
    .res_data        (port.res_data),
    .axi_awvalid     (port.axi_awvalid),
    .axi_awready     (port.axi_awready),
    .axi_awaddr      (port.axi_awaddr),
    .axi_wvalid      (port.axi_wvalid),
    .axi_wready      (port.axi_wready),
    .axi_wdata       (port.axi_wdata),
    .axi_wstrb       (port.axi_wstrb),
    .axi_bvalid      (port.axi_bvalid),
    .axi_bready      (port.axi_bready),
    .axi_bresp       (port.axi_bresp),
    .axi_arvalid     (port.axi_arvalid),
    .axi_arready     (port.axi_arready),
    .axi_araddr      (port.axi_araddr),
    .axi_rvalid      (port.axi_rvalid),
    .axi_rready      (port.axi_rready),
    .axi_rdata       (port.axi_rdata),
    .axi_rresp       (port.axi_rresp)
  );

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload": run_workload();
      "long_workload": run_long_workload();
      "lengths": run_lengths();
      "backpressure": run_backpressure();
      "numbers": run_numbers();
      "chain_bank": run_chain_bank();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "done": run_done();
      "random": run_random();
      "held_latency": run_held_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_finish();
  end

endmodule
