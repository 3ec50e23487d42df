// Control outputs of oise_mxu_long stay known after reset while every data input is X

`timescale 1ns / 1ps

module reset_x_long_tb;

  localparam real CLK_HALF = 0.469;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          chain_in_valid;
  logic [3:0]    chain_in_hop;
  logic          chain_in_bank;
  logic [9:0]    chain_in_addr;
  logic [255:0]  chain_in_data;
  logic          chain_out_valid;
  logic [3:0]    chain_out_hop;
  logic          chain_out_bank;
  logic [9:0]    chain_out_addr;
  logic [255:0]  chain_out_data;
  logic [1039:0] pt_in;
  logic [1039:0] pt_out;
  logic          act_valid;
  logic          act_ready;
  logic [255:0]  act_data;
  logic          res_valid;
  logic          res_ready;
  logic [127:0]  res_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [7:0]    axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [7:0]    axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  oise_mxu_long dut (.*);

  // Clocks
  // axi_clk rises with every other rising edge of clk, as at the block's pins. Both are set in
  // one process, so that registers of either clock sample before any of them updates.
  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Control outputs
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_samples = 0;
  int checked_samples = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $error("cycle %0d: %s is %b", cycle, name, value);
      end
    end
  endtask

  // Sampled half a cycle after each rising edge of clk, once the outputs have settled
  always @(negedge clk) begin
    if (checking) begin
      checked_samples++;
      check_known("act_ready", act_ready);
      check_known("res_valid", res_valid);
      check_known("chain_out_valid", chain_out_valid);
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_arready", axi_arready);
      check_known("axi_rvalid", axi_rvalid);
    end
  end

  // Input groups
  task automatic drive_data_unknown();
    scan_in = 'x;
    chain_in_hop = 'x;
    chain_in_bank = 1'bx;
    chain_in_addr = 'x;
    chain_in_data = 'x;
    pt_in = 'x;
    act_data = 'x;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_araddr = 'x;
  endtask

  task automatic drive_handshakes_unknown();
    chain_in_valid = 1'bx;
    act_valid = 1'bx;
    res_ready = 1'bx;
    axi_awvalid = 1'bx;
    axi_wvalid = 1'bx;
    axi_bready = 1'bx;
    axi_arvalid = 1'bx;
    axi_rready = 1'bx;
  endtask

  task automatic drive_handshakes_idle();
    chain_in_valid = 1'b0;
    act_valid = 1'b0;
    res_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  initial begin
    drive_data_unknown();
    drive_handshakes_unknown();

    // Power-up reset of both domains
    // The handshakes are X in the first cycles of reset too, since no port may take a transfer
    // while its logic is in reset. Both resets have acted by the eighth edge, when checking starts.
    wait_cycles(8);
    checking = 1'b1;
    wait_cycles(4);
    drive_handshakes_idle();
    wait_cycles(4);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(40);

    // Core reset alone
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(20);

    // AXI reset alone
    axi_aresetn = 1'b0;
    wait_cycles(6);
    axi_aresetn = 1'b1;
    wait_cycles(20);

    // One-cycle pulse on each reset
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    wait_cycles(10);
    axi_aresetn = 1'b0;
    wait_cycles(2);
    axi_aresetn = 1'b1;
    wait_cycles(10);

    if (unknown_samples == 0 && checked_samples > 0) begin
      $display("RESET X PASS: eight control outputs known in %0d samples", checked_samples);
    end else begin
      $error("RESET X FAIL: %0d unknown control outputs in %0d samples", unknown_samples, checked_samples);
    end
    $finish;
  end

endmodule
