`timescale 1ns/1ps
`include "mxu_port_agent.svh"

// Two abutted instances: the weight chain and the write-back bus across both, and a token stream
// through each
module mxu_pair_tb;

`include "mxu_bench_common.svh"

  // Pair ports outside the agents
  logic [15:0]   scan_north_in = '0;
  logic [15:0]   scan_north_out;
  logic [15:0]   scan_south_in = '0;
  logic [15:0]   scan_south_out;
  logic          chain_out_valid;
  logic [3:0]    chain_out_hop;
  logic          chain_out_bank;
  logic [7:0]    chain_out_addr;
  logic [255:0]  chain_out_data;
  logic [1039:0] pt_out;

  mxu_port_agent north (clk, axi_clk, drive_tick, probe);
  mxu_port_agent south (clk, axi_clk, drive_tick, probe);

  mxu_pair dut (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_aresetn       (axi_aresetn),
    .scan_en           (scan_en),
    .chain_in_valid    (chain_in_valid),
    .chain_in_hop      (chain_in_hop),
    .chain_in_bank     (chain_in_bank),
    .chain_in_addr     (chain_in_addr),
    .chain_in_data     (chain_in_data),
    .pt_in             (pt_in),
    .chain_out_valid   (chain_out_valid),
    .chain_out_hop     (chain_out_hop),
    .chain_out_bank    (chain_out_bank),
    .chain_out_addr    (chain_out_addr),
    .chain_out_data    (chain_out_data),
    .pt_out            (pt_out),
    .act_north_valid   (north.act_valid),
    .act_north_ready   (north.act_ready),
    .act_north_data    (north.act_data),
    .res_north_valid   (north.res_valid),
    .res_north_ready   (north.res_ready),
    .res_north_data    (north.res_data),
    .axi_north_awvalid (north.axi_awvalid),
    .axi_north_awready (north.axi_awready),
    .axi_north_awaddr  (north.axi_awaddr),
    .axi_north_wvalid  (north.axi_wvalid),
    .axi_north_wready  (north.axi_wready),
    .axi_north_wdata   (north.axi_wdata),
    .axi_north_wstrb   (north.axi_wstrb),
    .axi_north_bvalid  (north.axi_bvalid),
    .axi_north_bready  (north.axi_bready),
    .axi_north_bresp   (north.axi_bresp),
    .axi_north_arvalid (north.axi_arvalid),
    .axi_north_arready (north.axi_arready),
    .axi_north_araddr  (north.axi_araddr),
    .axi_north_rvalid  (north.axi_rvalid),
    .axi_north_rready  (north.axi_rready),
    .axi_north_rdata   (north.axi_rdata),
    .axi_north_rresp   (north.axi_rresp),
    .scan_north_in     (scan_north_in),
    .scan_north_out    (scan_north_out),
    .act_south_valid   (south.act_valid),
    .act_south_ready   (south.act_ready),
    .act_south_data    (south.act_data),
    .res_south_valid   (south.res_valid),
    .res_south_ready   (south.res_ready),
    .res_south_data    (south.res_data),
    .axi_south_awvalid (south.axi_awvalid),
    .axi_south_awready (south.axi_awready),
    .axi_south_awaddr  (south.axi_awaddr),
    .axi_south_wvalid  (south.axi_wvalid),
    .axi_south_wready  (south.axi_wready),
    .axi_south_wdata   (south.axi_wdata),
    .axi_south_wstrb   (south.axi_wstrb),
    .axi_south_bvalid  (south.axi_bvalid),
    .axi_south_bready  (south.axi_bready),
    .axi_south_bresp   (south.axi_bresp),
    .axi_south_arvalid (south.axi_arvalid),
    .axi_south_arready (south.axi_arready),
    .axi_south_araddr  (south.axi_araddr),
    .axi_south_rvalid  (south.axi_rvalid),
    .axi_south_rready  (south.axi_rready),
    .axi_south_rdata   (south.axi_rdata),
    .axi_south_rresp   (south.axi_rresp),
    .scan_south_in     (scan_south_in),
    .scan_south_out    (scan_south_out)
  );

  function automatic void report();
    int total;
    total = errors + north.errors + south.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", total, test_name);
      $error("%0d errors in test=%s", total, test_name);
    end
    $finish;
  endfunction

  // Chain and bus across both instances: two cycles later, hop less two. Beats with hop 0 and 1
  // stay in the pair. Both resets are low from time zero, rst_n sampled low at edges 1 to 6.
  logic [1039:0] pt_seen [2];
  logic [268:0]  chain_seen [2];
  logic          chain_seen_valid [2];
  int            primed = 0;
  bit            valid_checks = 1'b0;

  always @(posedge probe) begin
    int next;
    logic [3:0] hop;
    logic chain_valid;
    next = edge_count + 1;
    if (scan_north_out !== '0 || scan_south_out !== '0) fail("scan_out not 0 in functional mode");

    if (primed >= 2) begin
      if (pt_out !== pt_seen[1]) fail("pt_out differs from pt_in of two cycles before");
      hop = chain_seen[1][268:265] - 4'd2;
      if ({chain_out_hop, chain_out_bank, chain_out_addr, chain_out_data} !== {hop, chain_seen[1][264:0]})
        fail($sformatf("chain_out fields hop %h addr %h, expected hop %h addr %h",
                       chain_out_hop, chain_out_addr, hop, chain_seen[1][263:256]));
      chain_valid = chain_seen_valid[1] && chain_seen[1][268:266] != 3'd0 && next > 12;
      if (valid_checks && chain_out_valid !== chain_valid)
        fail($sformatf("chain_out_valid %b, expected %b", chain_out_valid, chain_valid));
    end
    pt_seen[1] = pt_seen[0];
    chain_seen[1] = chain_seen[0];
    chain_seen_valid[1] = chain_seen_valid[0];
    pt_seen[0] = pt_in;
    chain_seen[0] = {chain_in_hop, chain_in_bank, chain_in_addr, chain_in_data};
    chain_seen_valid[0] = chain_in_valid;
    if (primed < 2) primed++;

    if (valid_checks && next <= 9) begin
      if (north.act_ready !== 1'b0 || south.act_ready !== 1'b0) fail("act_ready high during core reset");
      if (north.res_valid !== 1'b0 || south.res_valid !== 1'b0) fail("res_valid high during core reset");
    end
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_edges));
      report();
    end
    if (errors + north.errors + south.errors > 40) report();
  end

  event start_streams;
  bit north_streaming;
  bit south_streaming;
  int north_first = 0;
  int south_first = 0;

  initial begin
    forever begin
      @(start_streams);
      north.stream_case(north_first, north.token_count - 1);
      north_streaming = 1'b0;
    end
  end

  initial begin
    forever begin
      @(start_streams);
      south.stream_case(south_first, south.token_count - 1);
      south_streaming = 1'b0;
    end
  end

  task automatic stream_both(int gap_permille, int stall_permille, int stall_longest = 16);
    north.gap_permille = gap_permille;
    south.gap_permille = gap_permille;
    north.gap_longest = 6;
    south.gap_longest = 6;
    north.res_stall_permille = stall_permille;
    south.res_stall_permille = stall_permille;
    north.res_stall_longest = stall_longest;
    south.res_stall_longest = stall_longest;
    // The two streams run in processes of their own. A fork in this long initial block breaks
    // the simulator's build once it splits the block into several functions.
    north_streaming = 1'b1;
    south_streaming = 1'b1;
    -> start_streams;
    while (north_streaming || south_streaming) begin
      @(posedge clk);
    end
    north.wait_idle();
    south.wait_idle();
  endtask

  task automatic finish_streams();
    int waited;
    waited = 0;
    while (!(north.idle() && south.idle()) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!(north.idle() && south.idle())) fail("tokens still without a result");
    cycles(8);
    report();
  endtask

  // Register access on one instance, side 0 for north and 1 for south
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic write_on(int side, logic [7:0] address, logic [31:0] data, logic [3:0] enables = 4'hF,
                          logic [1:0] want = OKAY);
    if (side == 0) north.write_check(address, data, enables, want);
    else south.write_check(address, data, enables, want);
  endtask

  task automatic read_on(int side, logic [7:0] address, logic [31:0] want, logic [31:0] mask = '1,
                         logic [1:0] want_response = OKAY);
    if (side == 0) north.read_check(address, want, mask, want_response);
    else south.read_check(address, want, mask, want_response);
  endtask

  task automatic set_axi_delays(int side, int address_delay, int data_delay, int bready_wait, int rready_wait);
    if (side == 0) begin
      north.address_delay = address_delay;
      north.data_delay = data_delay;
      north.bready_wait = bready_wait;
      north.rready_wait = rready_wait;
    end else begin
      south.address_delay = address_delay;
      south.data_delay = data_delay;
      south.bready_wait = bready_wait;
      south.rready_wait = rready_wait;
    end
  endtask

  // Weights of the agents' latest cases, the south beats moved to hop 1
  task automatic load_chain();
    logic [271:0] beat;
    for (int i = 0; i < north.weight_count; i++) chain_at(north.weights[i]);
    for (int i = 0; i < south.weight_count; i++) begin
      beat = south.weights[i];
      beat[268:265] = 4'd1;
      chain_at(beat);
    end
    wait_chain();
  endtask

  // Register map of one instance, left at its reset values
  task automatic check_register_map(int side);
    logic [7:0] address;
    logic [31:0] value;
    int length;

    read_on(side, TOKEN_LEN, 32'd1024);
    read_on(side, BANK, 32'd0);
    read_on(side, STATUS, 32'd0);

    // Unknown offsets
    for (int i = 0; i < 8; i++) begin
      address = i == 0 ? 8'h0C : i == 1 ? 8'h10 : i == 2 ? 8'h40 : i == 3 ? 8'h80 :
                i == 4 ? 8'hFC : i == 5 ? 8'h01 : i == 6 ? 8'h06 : 8'h0B;
      read_on(side, address, 32'h0, '1, SLVERR);
      write_on(side, address, 32'h0000_0101, 4'hF, SLVERR);
    end
    read_on(side, TOKEN_LEN, 32'd1024);
    read_on(side, BANK, 32'd0);
    read_on(side, STATUS, 32'd0);

    // TOKEN_LEN
    for (int i = 0; i < 5; i++) begin
      length = i == 0 ? 256 : i == 1 ? 272 : i == 2 ? 1008 : i == 3 ? 1024 : 512;
      write_on(side, TOKEN_LEN, 32'(length));
      read_on(side, TOKEN_LEN, 32'(length));
    end
    for (int i = 0; i < 10; i++) begin
      value = i == 0 ? 32'd0 : i == 1 ? 32'd240 : i == 2 ? 32'd255 : i == 3 ? 32'd257 : i == 4 ? 32'd520 :
              i == 5 ? 32'd1025 : i == 6 ? 32'd1040 : i == 7 ? 32'd2048 : i == 8 ? 32'h0001_0100 : 32'hFFFF_FFFF;
      write_on(side, TOKEN_LEN, value, 4'hF, SLVERR);
      read_on(side, TOKEN_LEN, 32'd512);
    end

    // Partial strobes, merged with the old value before the check
    write_on(side, TOKEN_LEN, 32'h0000_0310, 4'b0001);
    read_on(side, TOKEN_LEN, 32'd528);
    write_on(side, TOKEN_LEN, 32'h0000_0400, 4'b0010, SLVERR);
    read_on(side, TOKEN_LEN, 32'd528);
    write_on(side, TOKEN_LEN, 32'h0000_0100, 4'b0010);
    read_on(side, TOKEN_LEN, 32'd272);
    write_on(side, TOKEN_LEN, 32'hFFFF_FFFF, 4'b0000);
    read_on(side, TOKEN_LEN, 32'd272);
    write_on(side, TOKEN_LEN, 32'hFFFF_0000, 4'b1100, SLVERR);
    read_on(side, TOKEN_LEN, 32'd272);

    // BANK
    write_on(side, BANK, 32'h1);
    read_on(side, BANK, 32'h1);
    write_on(side, BANK, 32'hFFFF_FFFE);
    read_on(side, BANK, 32'h0);
    write_on(side, BANK, 32'h3);
    read_on(side, BANK, 32'h1);
    write_on(side, BANK, 32'h0, 4'b1110);
    read_on(side, BANK, 32'h1);
    write_on(side, BANK, 32'h0, 4'b0001);
    read_on(side, BANK, 32'h0);

    // STATUS
    write_on(side, STATUS, 32'hFFFF_FFFC);
    read_on(side, STATUS, 32'h0);

    // Address and data apart, and responses held back
    set_axi_delays(side, 0, 5, 0, 0);
    write_on(side, TOKEN_LEN, 32'd320);
    read_on(side, TOKEN_LEN, 32'd320);
    set_axi_delays(side, 4, 0, 0, 0);
    write_on(side, TOKEN_LEN, 32'd336);
    read_on(side, TOKEN_LEN, 32'd336);
    set_axi_delays(side, 0, 0, 4, 5);
    write_on(side, BANK, 32'h1);
    read_on(side, BANK, 32'h1);
    set_axi_delays(side, 0, 0, 0, 0);

    write_on(side, TOKEN_LEN, 32'd1024);
    write_on(side, BANK, 32'h0);
    read_on(side, TOKEN_LEN, 32'd1024);
    read_on(side, BANK, 32'h0);
  endtask

  // A bank 1 token alone: the bank shows in use once it has started, and a chain beat for that
  // bank is dropped. The beat rewrites a word with its own value, so a write that gets through
  // leaves the results alone.
  task automatic check_bank_use(int side, int token);
    int serial;
    int beat_index;
    logic [271:0] beat;
    if (side == 0) begin
      north.set_registers(north.token_length(token), north.token_bank(token));
      serial = north.send(token);
    end else begin
      south.set_registers(south.token_length(token), south.token_bank(token));
      serial = south.send(token);
    end

    beat_index = 0;
    for (int i = 0; i < (side == 0 ? north.weight_count : south.weight_count); i++) begin
      beat = side == 0 ? north.weights[i] : south.weights[i];
      if (beat[264] == 1'b1 && beat[263:256] == 8'd0) beat_index = i;
    end
    beat = side == 0 ? north.weights[beat_index] : south.weights[beat_index];
    if (side == 0) north.wait_first_beat(serial);
    else south.wait_first_beat(serial);
    chain_at(beat);
    read_on(side, STATUS, 32'h0000_0020, 32'h0000_0020);
    if (side == 0) north.wait_idle();
    else south.wait_idle();

    read_on(side, STATUS, 32'h0000_0002, STATUS_BITS);
    write_on(side, STATUS, 32'h0000_0002, 4'b1110);
    read_on(side, STATUS, 32'h0000_0002, STATUS_BITS);
    write_on(side, STATUS, 32'h0000_0001);
    read_on(side, STATUS, 32'h0000_0002, STATUS_BITS);
    write_on(side, STATUS, 32'h0000_0002);
    read_on(side, STATUS, 32'h0000_0000, STATUS_BITS);
  endtask

  // Clears the three sticky bits, after checking NONFINITE against what the tokens held and DONE
  // after their results
  task automatic clear_sticky(int side, bit nonfinite);
    read_on(side, STATUS, 32'(nonfinite) | 32'h0000_0004, 32'h0000_0005);
    write_on(side, STATUS, W1C_BITS);
    read_on(side, STATUS, 32'h0000_0000, STATUS_MAP);
  endtask

  // Runs

  task automatic run_registers();
    check_register_map(0);
    check_register_map(1);
    for (int round = 0; round < 3; round++) begin
      check_bank_use(0, 1);
      check_bank_use(1, 3);
    end
    stream_both(250, 200);
  endtask

  // Every special case of the number rules on both, then the magnitude tree tokens
  task automatic run_numbers();
    watchdog_edges = 40000;
    north.append_case("numbers", north_first);
    south.append_case("numbers", south_first);
    load_chain();
    stream_both(0, 0);
    for (int side = 0; side < 2; side++) begin
      read_on(side, STATUS, 32'h0000_0001, STATUS_BITS);
      write_on(side, STATUS, 32'h0000_0001, 4'b1110);
      read_on(side, STATUS, 32'h0000_0001, STATUS_BITS);
      write_on(side, STATUS, 32'h0000_0001);
      read_on(side, STATUS, 32'h0000_0000, STATUS_BITS);
    end

    north.append_case("amax_lanes", north_first);
    south.append_case("amax_lanes", south_first);
    load_chain();
    stream_both(100, 100);
    clear_sticky(0, 1'b0);
    clear_sticky(1, 1'b0);
  endtask

  // Mixed lengths and random tokens, first with short gaps and stalls, then with stalls long
  // enough to fill the result queue and every buffer
  task automatic run_mixed();
    bit north_nonfinite;
    bit south_nonfinite;
    north.append_case(seed == 1 ? "lengths" : "random_2", north_first);
    south.append_case(seed == 1 ? "random_1" : "lengths", south_first);
    load_chain();
    stream_both(250, 200);
    stream_both(0, 80, 200);
    stream_both(150, 300, 60);

    north_nonfinite = 1'b0;
    south_nonfinite = 1'b0;
    for (int token = north_first; token < north.token_count; token++)
      north_nonfinite |= north.meta[token][17] | north.meta[token][18];
    for (int token = south_first; token < south.token_count; token++)
      south_nonfinite |= south.meta[token][17] | south.meta[token][18];
    clear_sticky(0, north_nonfinite);
    clear_sticky(1, south_nonfinite);
  endtask

  initial begin
    test_name = "pair";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h85EB_CA6B;
    north.name = "north";
    south.name = "south";
    south.random_state = 32'h1B87_3593 ^ 32'(seed);
    north.load_case("pair_north");
    south.load_case("pair_south");

    // Resets, as seen by both agents
    north.flag_set = 3;
    north.flag_clear = 11;
    north.axi_reset_low = 1;
    north.axi_reset_high = 7;
    north.flush_edge = 4;
    north.reset_quiet_from = 1;
    north.reset_quiet_to = 10;
    south.flag_set = 3;
    south.flag_clear = 11;
    south.axi_reset_low = 1;
    south.axi_reset_high = 7;
    south.flush_edge = 4;
    south.reset_quiet_from = 1;
    south.reset_quiet_to = 10;
    wait_edge(6);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    valid_checks = 1'b1;
    wait_edge(12);
    north.result_checks = 1'b1;
    south.result_checks = 1'b1;
    north.axi_checks = 1'b1;
    south.axi_checks = 1'b1;
    north.act_checks = 1'b1;
    south.act_checks = 1'b1;
    north.res_enable = 1'b1;
    south.res_enable = 1'b1;

    // Weights of both instances in one pass down the chain, with beats for instances further south
    chain_noise_permille = 150;
    chain_noise_hop = 2;
    for (int i = 0; i < north.weight_count; i++) chain_at(north.weights[i]);
    for (int i = 0; i < south.weight_count; i++) chain_at(south.weights[i]);
    wait_chain();

    if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "numbers") begin
      run_numbers();
    end else if (test_name == "mixed") begin
      run_mixed();
    end else begin
      stream_both(0, 0);
      stream_both(250, 200);
    end
    finish_streams();
  end

endmodule
