`timescale 1ns/1ps
`include "mxu_port_agent_long.svh"

// Two abutted long-token instances: the weight chain and the write-back bus across both, and a
// token stream through each
module mxu_pair_long_tb;

`include "mxu_bench_common_long.svh"

  // Pair ports outside the agents
  logic [15:0]   scan_north_in = '0;
  logic [15:0]   scan_north_out;
  logic [15:0]   scan_south_in = '0;
  logic [15:0]   scan_south_out;
  logic          chain_out_valid;
  logic [3:0]    chain_out_hop;
  logic          chain_out_bank;
  logic [9:0]    chain_out_addr;
  logic [255:0]  chain_out_data;
  logic [1039:0] pt_out;

  mxu_port_agent_long north (clk, axi_clk, drive_tick, probe);
  mxu_port_agent_long south (clk, axi_clk, drive_tick, probe);

  localparam int LONG = 4096;

  mxu_pair_long dut (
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

  // Core reset window of both instances: rst_n sampled low first at edge core_low_edge and high
  // again at core_high_edge. Both resets are low from time zero, rst_n sampled low at edges 1 to 6.
  int core_low_edge = 1;
  int core_high_edge = 7;

  function automatic bit core_reset_active(int edge_number);
    return edge_number >= core_low_edge + 3 && edge_number <= core_high_edge + 2;
  endfunction

  // Chain and bus across both instances: two cycles later, hop less two. Beats with hop 0 and 1
  // stay in the pair, and a beat is lost where either instance holds chain_out_valid low.
  logic [1039:0] pt_seen [2];
  logic [270:0]  chain_seen [2];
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
      hop = chain_seen[1][270:267] - 4'd2;
      if ({chain_out_hop, chain_out_bank, chain_out_addr, chain_out_data} !== {hop, chain_seen[1][266:0]})
        fail($sformatf("chain_out fields hop %h addr %h, expected hop %h addr %h",
                       chain_out_hop, chain_out_addr, hop, chain_seen[1][265:256]));
      chain_valid = chain_seen_valid[1] && chain_seen[1][270:268] != 3'd0 && !core_reset_active(next)
                    && !core_reset_active(next - 1) && !core_reset_active(next - 2);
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

    if (valid_checks && core_reset_active(next)) begin
      if (north.act_ready !== 1'b0 || south.act_ready !== 1'b0) fail("act_ready high during core reset");
      if (north.res_valid !== 1'b0 || south.res_valid !== 1'b0) fail("res_valid high during core reset");
    end
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_edges));
      report();
    end
    if (errors + north.errors + south.errors > 40) report();
  end

  // Token lists of the two streams. The south instance holds the reload in bank 1, so it takes
  // the bank 1 tokens marked reloaded and the north instance the others.
  int north_list [$];
  int south_list [$];
  event start_streams;
  bit north_streaming;
  bit south_streaming;

  initial begin
    forever begin
      int previous;
      @(start_streams);
      previous = -1;
      foreach (north_list[i]) north.stream_token(north_list[i], previous);
      north_streaming = 1'b0;
    end
  end

  initial begin
    forever begin
      int previous;
      @(start_streams);
      previous = -1;
      foreach (south_list[i]) south.stream_token(south_list[i], previous);
      south_streaming = 1'b0;
    end
  end

  function automatic bit usable(int side, int token);
    logic [31:0] meta;
    meta = side == 0 ? north.meta[token] : south.meta[token];
    if (!meta[16]) return 1'b1;
    return meta[20] == 1'(side);
  endfunction

  // Lists every token from first on, in order or shuffled by the bench's own seed. On the
  // derivative's banks a side lists only the bank 1 tokens that its image serves.
  function automatic void list_tokens(int side, int first, bit shuffle, bit long_banks);
    int count;
    int swap;
    int other;
    count = side == 0 ? north.token_count : south.token_count;
    for (int token = first; token < count; token++) begin
      if (long_banks && !usable(side, token)) continue;
      if (side == 0) north_list.push_back(token);
      else south_list.push_back(token);
    end
    if (!shuffle) return;
    for (int i = (side == 0 ? north_list.size() : south_list.size()) - 1; i > 0; i--) begin
      other = draw_range(0, i);
      if (side == 0) begin
        swap = north_list[i];
        north_list[i] = north_list[other];
        north_list[other] = swap;
      end else begin
        swap = south_list[i];
        south_list[i] = south_list[other];
        south_list[other] = swap;
      end
    end
  endfunction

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
    while (!(north.idle() && south.idle()) && waited < 8000) begin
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

  function automatic logic [271:0] with_hop(logic [271:0] beat, int hop);
    beat[270:267] = 4'(hop);
    return beat;
  endfunction

  // Release 1.3's images of the agents' latest cases, the south beats moved to hop 1
  task automatic load_chain();
    for (int i = 0; i < north.weight_count; i++) chain_at(north.weights[i]);
    for (int i = 0; i < south.weight_count; i++) chain_at(with_hop(south.weights[i], 1));
    wait_chain();
  endtask

  // The derivative's banks in one pass: the north instance takes the image as it stands, the
  // south one bank 0 of it and bank 1's reload
  task automatic load_long_chain();
    for (int i = 0; i < north.weight_count; i++) chain_at(north.weights[i]);
    for (int i = 0; i < south.weight_count; i++)
      if (south.weights[i][266] == 1'b0) chain_at(with_hop(south.weights[i], 1));
    for (int i = 0; i < south.reload_count; i++) chain_at(with_hop(south.reload[i], 1));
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
      write_on(side, address, 32'h0000_1000, 4'hF, SLVERR);
    end
    read_on(side, TOKEN_LEN, 32'd1024);
    read_on(side, BANK, 32'd0);
    read_on(side, STATUS, 32'd0);

    // TOKEN_LEN
    for (int i = 0; i < 7; i++) begin
      length = i == 0 ? 256 : i == 1 ? 1040 : i == 2 ? 4080 : i == 3 ? 1024 : i == 4 ? 4096 : i == 5 ? 2048 : 512;
      write_on(side, TOKEN_LEN, 32'(length));
      read_on(side, TOKEN_LEN, 32'(length));
    end
    for (int i = 0; i < 10; i++) begin
      value = i == 0 ? 32'd0 : i == 1 ? 32'd240 : i == 2 ? 32'd255 : i == 3 ? 32'd257 : i == 4 ? 32'd4095 :
              i == 5 ? 32'd4097 : i == 6 ? 32'd4112 : i == 7 ? 32'd8192 : i == 8 ? 32'h0001_1000 : 32'hFFFF_FFFF;
      write_on(side, TOKEN_LEN, value, 4'hF, SLVERR);
      read_on(side, TOKEN_LEN, 32'd512);
    end

    // Partial strobes, merged with the old value before the check, across bit 11
    write_on(side, TOKEN_LEN, 32'h0000_0310, 4'b0001);
    read_on(side, TOKEN_LEN, 32'd528);
    write_on(side, TOKEN_LEN, 32'h0000_1000, 4'b0010, SLVERR);
    read_on(side, TOKEN_LEN, 32'd528);
    write_on(side, TOKEN_LEN, 32'h0000_0800, 4'b0010);
    read_on(side, TOKEN_LEN, 32'd2064);
    write_on(side, TOKEN_LEN, 32'h0000_0000, 4'b0001);
    read_on(side, TOKEN_LEN, 32'd2048);
    write_on(side, TOKEN_LEN, 32'h0000_1000, 4'b0010);
    read_on(side, TOKEN_LEN, 32'd4096);
    write_on(side, TOKEN_LEN, 32'h0000_1800, 4'b0010, SLVERR);
    read_on(side, TOKEN_LEN, 32'd4096);
    write_on(side, TOKEN_LEN, 32'hFFFF_FFFF, 4'b0000);
    read_on(side, TOKEN_LEN, 32'd4096);
    write_on(side, TOKEN_LEN, 32'hFFFF_0000, 4'b1100, SLVERR);
    read_on(side, TOKEN_LEN, 32'd4096);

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
    read_beside_write(side);

    // Address and data apart, and responses held back
    set_axi_delays(side, 0, 5, 0, 0);
    write_on(side, TOKEN_LEN, 32'd3072);
    read_on(side, TOKEN_LEN, 32'd3072);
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

  // A bank 1 token of 4,096 elements alone: the bank shows in use once it has started, and a
  // chain beat for that bank is dropped. The beat rewrites row 255 of half 1 with its own value, so
  // a write that gets through leaves the results alone.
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
    for (int i = 0; i < (side == 0 ? north.weight_count : south.reload_count); i++) begin
      beat = side == 0 ? north.weights[i] : south.reload[i];
      if (beat[266] == 1'b1 && beat[265:256] == 10'd895) beat_index = i;
    end
    beat = with_hop(side == 0 ? north.weights[beat_index] : south.reload[beat_index], side);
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

  function automatic bit lists_nonfinite(int side);
    bit found;
    found = 1'b0;
    if (side == 0) foreach (north_list[i]) found |= north.meta[north_list[i]][17] | north.meta[north_list[i]][18];
    else foreach (south_list[i]) found |= south.meta[south_list[i]][17] | south.meta[south_list[i]][18];
    return found;
  endfunction

  // Both instances on the derivative's cases, after release 1.3's images and tokens
  int north_first;
  int south_first;

  task automatic load_long_cases(string first_name, string second_name = "", string third_name = "");
    int first;
    north.append_long_case(first_name, north_first);
    south.append_long_case(first_name, south_first);
    if (second_name != "") begin
      north.append_long_case(second_name, first);
      south.append_long_case(second_name, first);
    end
    if (third_name != "") begin
      north.append_long_case(third_name, first);
      south.append_long_case(third_name, first);
    end
    load_long_chain();
  endtask

  task automatic list_both(bit shuffle, bit long_banks);
    north_list = {};
    south_list = {};
    list_tokens(0, north_first, shuffle, long_banks);
    list_tokens(1, south_first, shuffle, long_banks);
  endtask

  function automatic void set_core_windows(int low_edge, int high_edge);
    core_low_edge = low_edge;
    core_high_edge = high_edge;
    north.flag_set = axi_edge_from(low_edge + 1);
    north.flag_clear = axi_edge_from(high_edge + 3);
    north.flush_edge = low_edge + 3;
    north.reset_quiet_from = low_edge + 1;
    north.reset_quiet_to = high_edge + 3;
    north.core_quiet_from = low_edge + 3;
    north.core_quiet_to = high_edge + 2;
    south.flag_set = north.flag_set;
    south.flag_clear = north.flag_clear;
    south.flush_edge = north.flush_edge;
    south.reset_quiet_from = north.reset_quiet_from;
    south.reset_quiet_to = north.reset_quiet_to;
    south.core_quiet_from = north.core_quiet_from;
    south.core_quiet_to = north.core_quiet_to;
  endfunction

  // Reads in processes of their own, one for each side, so that they can meet a write or the end
  // of a reset in the main process
  event start_reads;
  bit read_wanted [2];
  logic [7:0] side_read_address;
  logic [31:0] side_read_data [2];
  int side_read_response [2];
  bit side_read_done [2];

  initial begin
    forever begin
      @(start_reads);
      if (read_wanted[0]) north.axi_read(side_read_address, side_read_data[0], side_read_response[0]);
      side_read_done[0] = 1'b1;
    end
  end

  initial begin
    forever begin
      @(start_reads);
      if (read_wanted[1]) south.axi_read(side_read_address, side_read_data[1], side_read_response[1]);
      side_read_done[1] = 1'b1;
    end
  end

  task automatic begin_reads(bit north_read, bit south_read, logic [7:0] address);
    read_wanted[0] = north_read;
    read_wanted[1] = south_read;
    side_read_address = address;
    side_read_done[0] = 1'b0;
    side_read_done[1] = 1'b0;
    -> start_reads;
  endtask

  task automatic end_reads();
    while (!(side_read_done[0] && side_read_done[1])) @(negedge clk);
  endtask

  // A read and a write of TOKEN_LEN accepted at the same edge read the old value, and so does a
  // read whose response waits while a later write lands
  task automatic read_beside_write(int side);
    write_on(side, TOKEN_LEN, 32'd1024);
    cycles(1);
    while (edge_count % 2 != 1) cycles(1);
    begin_reads(side == 0, side == 1, TOKEN_LEN);
    write_on(side, TOKEN_LEN, 32'(LONG));
    end_reads();
    if ((side == 0 ? north.write_accept_edge : south.write_accept_edge)
        != (side == 0 ? north.read_accept_edge : south.read_accept_edge))
      fail($sformatf("side %0d: read and write presented together were accepted apart", side));
    else if (side_read_data[side] !== 32'd1024)
      fail($sformatf("side %0d: read accepted with a write of TOKEN_LEN returned %0d, expected the old 1024",
                     side, side_read_data[side]));
    read_on(side, TOKEN_LEN, 32'(LONG));

    // A read held back by rready keeps the value of its acceptance edge while a write changes
    // the register
    set_axi_delays(side, 0, 0, 0, 8);
    begin_reads(side == 0, side == 1, TOKEN_LEN);
    cycles(4);
    write_on(side, TOKEN_LEN, 32'd1024);
    end_reads();
    set_axi_delays(side, 0, 0, 0, 0);
    if ((side == 0 ? north.write_accept_edge : south.write_accept_edge)
        <= (side == 0 ? north.read_accept_edge : south.read_accept_edge))
      fail($sformatf("side %0d: the write meant to change TOKEN_LEN under a held read was accepted first", side));
    else if (side_read_data[side] !== 32'(LONG))
      fail($sformatf("side %0d: held read of TOKEN_LEN returned %0d, expected %0d from its acceptance edge",
                     side, side_read_data[side], LONG));
    read_on(side, TOKEN_LEN, 32'd1024);
  endtask

  // act_ready against the buffer rule and the last-beat hold, and the latency bound, on both sides
  // for the edges and tokens streamed with res_ready high
  task automatic judge_streams(int from_edge, int north_serial, int south_serial);
    int value;
    void'(north.judge_act_ready(from_edge, edge_count));
    void'(south.judge_act_ready(from_edge, edge_count));
    for (int serial = north_serial; serial < north.serial_count; serial++) begin
      value = north.latency(serial);
      if (value > 28) fail($sformatf("north token %0d: quantization latency %0d, limit 28", north.serial_token[serial], value));
    end
    for (int serial = south_serial; serial < south.serial_count; serial++) begin
      value = south.latency(serial);
      if (value > 28) fail($sformatf("south token %0d: quantization latency %0d, limit 28", south.serial_token[serial], value));
    end
  endtask

  // rst_n alone while a token of 4,096 elements is half in on each side. The tokens in the
  // instances are dropped, a STATUS read on each side waits out the reset flag, the first token
  // after the reset is taken at f + 3 and gives zeros, because the scales are reset to +0, and
  // the scales are then written again.
  task automatic core_reset_pair(int low_cycles);
    int north_token;
    int south_token;
    int north_serial;
    int south_serial;
    int low_edge;
    int high_edge;
    bit reads_begun;
    north_token = north.find_token(LONG, 0, north_first);
    south_token = south.find_token(LONG, 0, south_first);
    north.set_registers(LONG, 0);
    south.set_registers(LONG, 0);
    for (int i = 0; i < 2; i++) begin
      north_serial = north.send(north_token);
      south_serial = south.send(south_token);
    end
    while (!(north.current == north_serial && north.current_beat >= 128
             && south.current == south_serial && south.current_beat >= 128)) @(negedge clk);

    low_edge = edge_count + 1;
    high_edge = low_edge + low_cycles;
    set_core_windows(low_edge, high_edge);
    rst_n = 1'b0;
    north.abort_edge = low_edge + 2;
    south.abort_edge = low_edge + 2;
    north_serial = north.send(north_token, ZERO, low_edge + 3);
    south_serial = south.send(south_token, ZERO, low_edge + 3);
    reads_begun = 1'b0;
    if (north.flag_set < high_edge - 1) begin
      wait_edge(north.flag_set);
      begin_reads(1'b1, 1'b1, STATUS);
      reads_begun = 1'b1;
    end
    wait_edge(high_edge - 1);
    rst_n = 1'b1;
    if (!reads_begun) begin
      wait_edge(north.flag_set);
      begin_reads(1'b1, 1'b1, STATUS);
    end
    end_reads();
    for (int side = 0; side < 2; side++)
      if ((side == 0 ? north.read_accept_edge : south.read_accept_edge) != north.flag_clear + 2
          || side_read_response[side] != int'(OKAY) || (side_read_data[side] & W1C_BITS) !== '0)
        fail($sformatf("side %0d: first STATUS read after the core reset accepted at edge %0d with %h, expected edge %0d and no sticky bit",
                       side, side == 0 ? north.read_accept_edge : south.read_accept_edge, side_read_data[side],
                       north.flag_clear + 2));
    north.wait_first_beat(north_serial);
    south.wait_first_beat(south_serial);
    if (north.serial_first[north_serial] != high_edge + 3 || south.serial_first[south_serial] != high_edge + 3)
      fail($sformatf("first beats after the core reset accepted at edges %0d and %0d, expected %0d",
                     north.serial_first[north_serial], south.serial_first[south_serial], high_edge + 3));
    north.wait_idle();
    south.wait_idle();

    // Scales of both banks on each side
    for (int i = 0; i < north.weight_count; i++)
      if (north.weights[i][265:256] == 10'd128) chain_at(north.weights[i]);
    for (int i = 0; i < south.weight_count; i++)
      if (south.weights[i][265:256] == 10'd128 && south.weights[i][266] == 1'b0) chain_at(with_hop(south.weights[i], 1));
    for (int i = 0; i < south.reload_count; i++)
      if (south.reload[i][265:256] == 10'd128) chain_at(with_hop(south.reload[i], 1));
    wait_chain();
  endtask

  // Runs

  task automatic run_pair();
    int from_edge;
    watchdog_edges = 30000;
    from_edge = edge_count + 1;
    north_first = 0;
    south_first = 0;
    list_both(1'b0, 1'b0);
    stream_both(0, 0);
    load_long_cases("lengths", "chain", "workload");
    list_both(1'b0, 1'b1);
    stream_both(0, 0);
    judge_streams(from_edge, 0, 0);

    // rst_n pulled low for a single cycle and for four, before tokens and stalls again
    core_reset_pair(1);
    core_reset_pair(4);
    stream_both(0, 0);
    stream_both(250, 200);
  endtask

  task automatic run_registers();
    watchdog_edges = 20000;
    check_register_map(0);
    check_register_map(1);
    load_long_cases("chain", "lengths", "workload");
    for (int round = 0; round < 2; round++) begin
      check_bank_use(0, north.find_token(LONG, 1, north_first));
      check_bank_use(1, south_first + 5);
    end
    list_both(1'b1, 1'b1);
    stream_both(250, 200);
  endtask

  // Every special case of the number rules on both, the derivative's long ones with non-finite
  // and zero tokens of 4,096 elements, and the magnitude tree tokens
  task automatic run_numbers();
    int token;
    watchdog_edges = 50000;
    north.append_case("numbers", north_first);
    south.append_case("numbers", south_first);
    load_chain();
    list_both(1'b0, 1'b0);
    stream_both(0, 0);
    for (int side = 0; side < 2; side++) begin
      read_on(side, STATUS, 32'h0000_0001, STATUS_BITS);
      write_on(side, STATUS, 32'h0000_0001, 4'b1110);
      read_on(side, STATUS, 32'h0000_0001, STATUS_BITS);
      write_on(side, STATUS, 32'h0000_0001);
      read_on(side, STATUS, 32'h0000_0000, STATUS_BITS);
    end

    load_long_cases("numbers");
    list_both(1'b0, 1'b1);
    token = north.add_uniform_token(LONG, 1, 16'hB800, 16'h7E01, ALL_NAN, 32'h0002_0000, LONG - 1);
    north_list.push_back(token);
    token = north.add_uniform_token(LONG, 0, 16'h8000, 16'h0000, 128'h0, 32'h0008_0000, 2048);
    north_list.push_back(token);
    token = south.add_uniform_token(LONG, 0, 16'h0000, 16'hFC00, ALL_NAN, 32'h0002_0000, 2048 + 15);
    south_list.push_back(token);
    token = south.add_uniform_token(LONG, 1, 16'h0000, 16'h8000, 128'h0, 32'h0008_0000, 64);
    south_list.push_back(token);
    stream_both(0, 0);
    for (int side = 0; side < 2; side++) begin
      read_on(side, STATUS, 32'h0000_0001, STATUS_BITS);
      write_on(side, STATUS, 32'h0000_0001);
      read_on(side, STATUS, 32'h0000_0000, STATUS_BITS);
    end

    north.append_case("amax_lanes", north_first);
    south.append_case("amax_lanes", south_first);
    load_chain();
    list_both(1'b0, 1'b0);
    stream_both(100, 100);
    clear_sticky(0, 1'b0);
    clear_sticky(1, 1'b0);
  endtask

  // The derivative's tokens in an order drawn from the seed, first with short gaps and stalls,
  // then with stalls long enough to fill the result queue and every buffer
  task automatic run_mixed();
    watchdog_edges = 60000;
    if (seed == 1) load_long_cases("lengths", "chain", "numbers");
    else load_long_cases("chain", "lengths", "workload");
    list_both(1'b1, 1'b1);
    stream_both(250, 200);
    stream_both(0, 80, 200);
    stream_both(150, 300, 60);
    clear_sticky(0, lists_nonfinite(0));
    clear_sticky(1, lists_nonfinite(1));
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
      run_pair();
    end
    finish_streams();
  end

endmodule
