// Body of the long-token block testbench: port checks, resets and the runs

`include "mxu_bench_common_long.svh"

  // Block ports outside the agent
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          chain_out_valid;
  logic [3:0]    chain_out_hop;
  logic          chain_out_bank;
  logic [9:0]    chain_out_addr;
  logic [255:0]  chain_out_data;
  logic [1039:0] pt_out;

  mxu_port_agent_long port (clk, axi_clk, drive_tick, probe);

  localparam int LONG = 4096;
  localparam int LONG_BEATS = 256;

  function automatic void report();
    int total;
    total = errors + port.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", total, test_name);
      $error("%0d errors in test=%s", total, test_name);
    end
    $finish;
  endfunction

  // Core reset window: rst_n sampled low first at edge core_low_edge and high again at core_high_edge
  int core_low_edge = 1;
  int core_high_edge = 7;
  bit valid_checks = 1'b0;

  function automatic bit core_reset_active(int edge_number);
    return edge_number >= core_low_edge + 3 && edge_number <= core_high_edge + 2;
  endfunction

  // Port checks in every cycle
  logic [1039:0] pt_seen = '0;
  logic [270:0]  chain_seen = '0;
  logic          chain_seen_valid = 1'b0;
  bit            primed = 1'b0;

  always @(posedge probe) begin
    int next;
    logic [3:0] hop;
    logic chain_valid;
    next = edge_count + 1;
    if (scan_out !== '0) fail($sformatf("scan_out %h in functional mode", scan_out));

    if (primed) begin
      if (pt_out !== pt_seen) fail("pt_out differs from pt_in of the previous cycle");
      hop = chain_seen[270:267] - 4'd1;
      if ({chain_out_hop, chain_out_bank, chain_out_addr, chain_out_data} !== {hop, chain_seen[266:0]})
        fail($sformatf("chain_out fields hop %h bank %b addr %h, expected hop %h bank %b addr %h",
                       chain_out_hop, chain_out_bank, chain_out_addr, hop, chain_seen[266], chain_seen[265:256]));
      chain_valid = chain_seen_valid && chain_seen[270:267] != 4'd0 && !core_reset_active(next)
                    && !core_reset_active(next - 1);
      if (valid_checks && chain_out_valid !== chain_valid)
        fail($sformatf("chain_out_valid %b, expected %b", chain_out_valid, chain_valid));
    end
    pt_seen = pt_in;
    chain_seen = {chain_in_hop, chain_in_bank, chain_in_addr, chain_in_data};
    chain_seen_valid = chain_in_valid;
    primed = 1'b1;

    if (valid_checks && core_reset_active(next)) begin
      if (port.act_ready !== 1'b0) fail("act_ready high during core reset");
      if (port.res_valid !== 1'b0) fail("res_valid high during core reset");
    end
    if (valid_checks && $isunknown({chain_out_valid, port.act_ready, port.res_valid}))
      fail("control output unknown after reset");
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, watchdog_edges));
      report();
    end
    if (errors + port.errors > 40) report();
  end

  // Resets. Both are low from time zero: rst_n is sampled low at edges 1 to 6 and axi_aresetn at
  // axi_clk edges 1, 3 and 5.
  task automatic bench_start();
    port.random_state ^= 32'(seed) * 32'h9E37_79B9;
    random_state ^= 32'(seed) * 32'h85EB_CA6B;
    port.clear_cases();
    set_core_windows(1, 7);
    port.axi_reset_low = 1;
    port.axi_reset_high = 7;
    wait_edge(6);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    valid_checks = 1'b1;
    wait_edge(port.flag_clear + 1);
    port.result_checks = 1'b1;
    port.axi_checks = 1'b1;
    port.act_checks = 1'b1;
    port.res_enable = 1'b1;
  endtask

  function automatic void set_core_windows(int low_edge, int high_edge);
    core_low_edge = low_edge;
    core_high_edge = high_edge;
    port.flag_set = axi_edge_from(low_edge + 1);
    port.flag_clear = axi_edge_from(high_edge + 3);
    port.flush_edge = low_edge + 3;
    port.reset_quiet_from = low_edge + 1;
    port.reset_quiet_to = high_edge + 3;
    port.core_quiet_from = low_edge + 3;
    port.core_quiet_to = high_edge + 2;
  endfunction

  // Takes rst_n low so that it is first sampled low at the coming edge of the given parity (1: an
  // axi_clk edge), for the given number of cycles
  task automatic core_reset_begin(int parity, int low_cycles, output int low_edge, output int high_edge);
    if ((edge_count + 1) % 2 != parity) cycles(1);
    low_edge = edge_count + 1;
    high_edge = low_edge + low_cycles;
    set_core_windows(low_edge, high_edge);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    wait_edge(core_high_edge - 1);
    rst_n = 1'b1;
  endtask

  // axi_aresetn sampled low at axi_clk edges from low_edge for the given number of axi_clk cycles
  task automatic axi_reset_begin(int low_cycles, output int low_edge, output int high_edge);
    if ((edge_count + 1) % 2 != 1) cycles(1);
    low_edge = edge_count + 1;
    high_edge = low_edge + 2 * low_cycles;
    port.axi_reset_low = low_edge;
    port.axi_reset_high = high_edge;
    axi_aresetn = 1'b0;
  endtask

  task automatic axi_reset_end();
    wait_edge(port.axi_reset_high - 1);
    axi_aresetn = 1'b1;
  endtask

  // Run state
  bit background_done = 1'b0;
  bit judge_reads = 1'b0;
  bit judge_ready = 1'b0;

  task automatic load_weights();
    for (int i = 0; i < port.weight_count; i++) chain_at(port.weights[i]);
    wait_chain();
  endtask

  // Index of a beat of the loaded image
  function automatic int image_beat(int bank, int address);
    for (int i = 0; i < port.weight_count; i++)
      if (port.weights[i][266] == 1'(bank) && port.weights[i][265:256] == 10'(address)) return i;
    fail($sformatf("no beat for bank %0d address %0d in the image", bank, address));
    return 0;
  endfunction

  // Every STATUS read is kept and judged at the end of the run
  int status_reads = 0;
  int status_edge [2048];
  logic [31:0] status_value [2048];

  task automatic read_status(output logic [31:0] status);
    port.read_register(STATUS, status);
    if (status_reads < 2048) begin
      status_edge[status_reads] = port.read_accept_edge;
      status_value[status_reads] = status;
      status_reads++;
    end
  endtask

  task automatic expect_status(logic [31:0] want, logic [31:0] mask, string when);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (want & mask))
      fail($sformatf("STATUS %h %s, expected %h under mask %h", status, when, want, mask));
  endtask

  task automatic clear_status(logic [31:0] bits);
    port.write_check(STATUS, bits);
  endtask

  task automatic check_latencies(int first_serial, int last_serial, output int largest);
    int value;
    largest = -1000;
    for (int serial = first_serial; serial <= last_serial; serial++) begin
      if (port.serial_dropped[serial] || port.serial_taken[serial] == 0) continue;
      value = port.latency(serial);
      if (value > largest) largest = value;
      if (value > 28)
        fail($sformatf("token %0d of %0d elements: quantization latency %0d cycles, limit 28",
                       port.serial_token[serial], port.token_length(port.serial_token[serial]), value));
    end
  endtask

  // Runs

  // Release 1.3's workload: 20 tokens of 1,024 elements back to back
  task automatic run_workload();
    int first;
    int last;
    int steady;
    int largest;
    real token_cycles;
    bench_start();
    port.load_case("workload");
    load_weights();
    judge_ready = 1'b1;
    port.set_registers(port.token_length(0), port.token_bank(0));
    for (int token = 0; token < port.token_count; token++) begin
      if (port.token_length(token) != 1024 || port.token_bank(token) != port.token_bank(0))
        fail($sformatf("workload token %0d is not a 1024-element token of one bank", token));
    end
    first = port.serial_count;
    for (int token = 0; token < port.token_count; token++) last = port.send(token);
    port.wait_result(last);

    // The first four tokens fill the pipeline and are left out of the mean
    steady = first + 4;
    token_cycles = real'(port.serial_present[last] - port.serial_present[steady]) / real'(last - steady);
    check_latencies(first, last, largest);
    $display("FIGURE token_cycles %0.1f", token_cycles);
    $display("FIGURE quant_latency_cycles %0d", largest);
    if (port.serial_last[last] - port.serial_first[first] != (last - first + 1) * 64 - 1)
      fail($sformatf("%0d beats took %0d cycles", (last - first + 1) * 64,
                     port.serial_last[last] - port.serial_first[first] + 1));
    if (token_cycles > 64.0) fail($sformatf("%0.1f cycles per token, limit 64", token_cycles));
  endtask

  // Tokens of 4,096 elements back to back, the case's four in turn. Equal lengths never meet the
  // last-beat hold, so every token has the engine free and a latency of exactly 23.
  localparam int LONG_PASSES = 3;

  task automatic run_long_workload();
    int first_token;
    int first;
    int last;
    int steady;
    real token_cycles;
    watchdog_edges = 8000;
    bench_start();
    port.append_long_case("workload", first_token);
    load_weights();
    judge_ready = 1'b1;
    port.set_registers(LONG, 0);
    for (int token = 0; token < port.token_count; token++) begin
      if (port.token_length(token) != LONG || port.token_bank(token) != 0)
        fail($sformatf("long workload token %0d is not a 4096-element token of bank 0", token));
    end
    first = port.serial_count;
    for (int pass = 0; pass < LONG_PASSES; pass++)
      for (int token = 0; token < port.token_count; token++) last = port.send(token);
    port.wait_result(last);

    // The first two tokens fill the pipeline and are left out of the mean
    steady = first + 2;
    token_cycles = real'(port.serial_present[last] - port.serial_present[steady]) / real'(last - steady);
    for (int serial = first; serial <= last; serial++)
      if (port.latency(serial) != 23)
        fail($sformatf("long token %0d: quantization latency %0d, expected 23 in a stream of equal lengths",
                       serial - first, port.latency(serial)));
    $display("FIGURE long_token_cycles %0.1f", token_cycles);
    if (port.serial_last[last] - port.serial_first[first] != (last - first + 1) * LONG_BEATS - 1)
      fail($sformatf("%0d beats took %0d cycles", (last - first + 1) * LONG_BEATS,
                     port.serial_last[last] - port.serial_first[first] + 1));
    if (token_cycles > 256.0) fail($sformatf("%0.1f cycles per long token, limit 256", token_cycles));
  endtask

  // TOKEN_LEN and BANK change per token. A write accepted at edge A applies to a first beat at A + 3
  // or later, so two tokens start at A + 2 (old values) and A + 3 (new values) exactly.
  task automatic stream_lengths(int first_token, int last_token);
    int previous;
    int serial;
    int accept;
    int next_length;
    int next_bank;
    int phase;
    bit written;
    previous = -1;
    written = 1'b0;
    for (int token = first_token; token <= last_token; token++) begin
      phase = (token - first_token) % 6;
      if (phase == 2 && token + 1 <= last_token) begin
        if (!written) begin
          if (previous >= 0) port.wait_first_beat(previous);
          port.set_registers(port.token_length(token), port.token_bank(token));
        end
        port.wait_idle();
        next_length = port.token_length(token + 1);
        next_bank = port.token_bank(token + 1);
        accept = port.writes_accepted;
        background_done = 1'b0;
        fork
          begin
            port.write_check(TOKEN_LEN, 32'(next_length));
            port.write_check(BANK, 32'(next_bank));
            background_done = 1'b1;
          end
        join_none
        while (port.writes_accepted == accept) @(negedge clk);
        serial = port.send(token, EXACT, port.write_accept_edge + 2);
        while (!background_done) @(negedge clk);
        port.shadow_length = next_length;
        port.shadow_bank = next_bank;
        port.wait_first_beat(serial);
        if (port.serial_first[serial] != port.serial_start[serial])
          fail($sformatf("token %0d started at edge %0d, not %0d", token, port.serial_first[serial], port.serial_start[serial]));
        written = 1'b1;
      end else if (phase == 5) begin
        port.wait_idle();
        if (port.token_length(token) != port.shadow_length) begin
          port.write_check(TOKEN_LEN, 32'(port.token_length(token)));
          port.shadow_length = port.token_length(token);
        end
        accept = port.writes_accepted;
        next_bank = port.token_bank(token);
        background_done = 1'b0;
        fork
          begin
            port.write_check(BANK, 32'(next_bank));
            background_done = 1'b1;
          end
        join_none
        while (port.writes_accepted == accept) @(negedge clk);
        serial = port.send(token, EXACT, port.write_accept_edge + 3);
        while (!background_done) @(negedge clk);
        port.shadow_bank = next_bank;
        port.wait_first_beat(serial);
        if (port.serial_first[serial] != port.serial_start[serial])
          fail($sformatf("token %0d started at edge %0d, not %0d", token, port.serial_first[serial], port.serial_start[serial]));
        written = 1'b0;
      end else begin
        if (!written) begin
          if (previous >= 0) port.wait_first_beat(previous);
          port.set_registers(port.token_length(token), port.token_bank(token));
        end
        serial = port.send(token);
        written = 1'b0;
      end
      previous = serial;
    end
    port.wait_idle();
  endtask

  // Short tokens behind long ones meet the last-beat hold. Then release 1.3's lengths on its own
  // weights, back to back as well.
  task automatic run_lengths();
    int first;
    int largest;
    int first_serial;
    watchdog_edges = 30000;
    bench_start();
    port.append_long_case("lengths", first);
    load_weights();
    judge_ready = 1'b1;
    first_serial = port.serial_count;
    stream_lengths(first, port.token_count - 1);
    port.append_case("lengths", first);
    load_weights();
    stream_lengths(first, port.token_count - 1);
    check_latencies(first_serial, port.serial_count - 1, largest);
    $display("FIGURE quant_latency_cycles %0d", largest);
  endtask

  // With res_ready held low the engine starts no token while four results wait in the queue,
  // and act_ready then stays low. Results whose edge R has passed leave at consecutive edges once
  // res_ready rises.
  localparam int QUEUED_RESULTS = 4;
  localparam int STALL_CYCLES = 400;

  task automatic hold_results(int round, int release_count);
    int stalled;
    int waited;
    int taken;
    int oldest;
    stalled = 0;
    waited = 0;
    while (stalled < STALL_CYCLES && waited < 10 * STALL_CYCLES) begin
      @(negedge clk);
      stalled = port.act_valid && port.act_ready !== 1'b1 ? stalled + 1 : 0;
      waited++;
    end
    if (stalled < STALL_CYCLES) fail($sformatf("round %0d: act_ready kept rising with res_ready low", round));
    if (port.res_valid !== 1'b1) fail($sformatf("round %0d: no result presented with res_ready low", round));

    taken = port.results_taken;
    oldest = port.pending[0];
    port.res_enable = 1'b1;
    while (port.results_taken < taken + release_count) @(negedge clk);
    port.res_enable = 1'b0;
    for (int i = 1; i < release_count && i < QUEUED_RESULTS; i++)
      if (port.serial_taken[oldest + i] != port.serial_taken[oldest] + i)
        fail($sformatf("round %0d: queued result %0d taken at edge %0d, expected %0d", round, i,
                       port.serial_taken[oldest + i], port.serial_taken[oldest] + i));
  endtask

  task automatic run_backpressure();
    int first;
    watchdog_edges = 40000;
    bench_start();
    port.append_long_case("lengths", first);
    load_weights();
    port.gap_permille = 350;
    port.gap_longest = 8;
    port.res_stall_permille = 250;
    port.res_stall_longest = 24;
    chain_noise_permille = 300;
    port.stream_case(0, port.token_count - 1);
    port.wait_idle();

    // Full result queue. Each round takes a different number of results before the next hold,
    // so the queue fills at every position of its pointers.
    port.gap_permille = 0;
    port.res_stall_permille = 0;
    port.res_enable = 1'b0;
    background_done = 1'b0;
    fork
      begin
        int previous;
        previous = -1;
        for (int pass = 0; pass < 2; pass++)
          for (int token = 0; token < port.token_count; token++) port.stream_token(token, previous);
        background_done = 1'b1;
      end
    join_none
    for (int round = 0; round < QUEUED_RESULTS; round++) hold_results(round, round + 1);
    hold_results(QUEUED_RESULTS, QUEUED_RESULTS);
    port.res_enable = 1'b1;
    while (!background_done) @(negedge clk);
    port.wait_idle();
    check_slot_release();
  endtask

  // Seven tokens of 256 elements with res_ready low: four hold the result slots, two wait in their
  // buffers, and the seventh's last beat is held by the last-beat rule. A transfer at edge T returns
  // its slot at T + 1, the start of the older waiting token is decided at T + 2, and its reads at
  // T + 3 to T + 18 bring the reads ahead down to 21 at edge T + 13, where the held beat is taken.
  localparam int HELD_TOKENS = 7;
  localparam int HELD_BEAT_EDGES = 13;

  task automatic check_slot_release();
    int first;
    int held;
    int oldest;
    int taken;
    int stalled;
    int waited;
    int transfer;
    port.append_case("short", first);
    load_weights();
    port.res_enable = 1'b0;
    background_done = 1'b0;
    fork
      begin
        int previous;
        previous = -1;
        for (int token = first; token < first + HELD_TOKENS; token++) port.stream_token(token, previous);
        background_done = 1'b1;
      end
    join_none
    while (!background_done) @(negedge clk);

    held = port.serial_count - 1;
    stalled = 0;
    waited = 0;
    while (stalled < 40 && waited < 2000) begin
      @(negedge clk);
      if (port.current == held && port.current_beat == port.token_beats(port.serial_token[held]) - 1
          && port.act_valid && port.act_ready !== 1'b1)
        stalled++;
      else
        stalled = 0;
      waited++;
    end
    if (stalled < 40) fail("slot release: the seventh token's last beat was not held");

    taken = port.results_taken;
    oldest = port.pending[0];
    port.res_enable = 1'b1;
    while (port.results_taken == taken) @(negedge clk);
    port.res_enable = 1'b0;
    transfer = port.serial_taken[oldest];
    port.wait_last_beat(held);
    if (port.serial_last[held] != transfer + HELD_BEAT_EDGES)
      fail($sformatf("slot release: held last beat taken at edge %0d, %0d edges after the transfer, expected %0d",
                     port.serial_last[held], port.serial_last[held] - transfer, HELD_BEAT_EDGES));
    port.res_enable = 1'b1;
    port.wait_idle();
  endtask

  // One token alone, with NONFINITE read and cleared after it
  bit strobe_tried = 1'b0;

  task automatic single_token(int token, string when);
    int serial;
    bit nonfinite;
    port.set_registers(port.token_length(token), port.token_bank(token));
    serial = port.send(token);
    port.wait_result(serial);
    if (port.latency(serial) != 23)
      fail($sformatf("%s token %0d alone: quantization latency %0d, the specification gives 23",
                     when, token, port.latency(serial)));
    cycles(4);
    nonfinite = port.meta[token][17] | port.meta[token][18];
    expect_status(32'(nonfinite), STATUS_BITS, $sformatf("after %s token %0d", when, token));
    if (nonfinite) begin
      if (!strobe_tried) begin
        port.write_check(STATUS, 32'h0000_00FF, 4'b1110);
        expect_status(32'h1, STATUS_BITS, "after a clear with byte 0 disabled");
        strobe_tried = 1'b1;
      end
      clear_status(32'h1);
      expect_status(32'h0, STATUS_BITS, $sformatf("after clearing %s token %0d", when, token));
    end
  endtask

  // Non-finite and zero tokens of 4,096 elements made up by the bench. The odd element stands in
  // row 255, 64 or 128, which release 1.3 never fills.
  localparam logic [31:0] NONFINITE_TOKEN = 32'h0002_0000;
  localparam logic [31:0] NONFINITE_SCALE = 32'h0004_0000;
  localparam logic [31:0] ZERO_TOKEN = 32'h0008_0000;
  localparam logic [127:0] BANK1_SPECIAL_SCALES = {16'h3C00, 16'hBC00, 16'h7E00, 16'h7C00,
                                                   16'h3800, 16'hFC00, 16'h0000, 16'h7D55};

  task automatic special_long_tokens();
    int made [8];
    made[0] = port.add_uniform_token(LONG, 0, FP16_ONE, FP16_INF, ALL_NAN, NONFINITE_TOKEN, LONG - 1);
    made[1] = port.add_uniform_token(LONG, 1, 16'hB800, 16'h7E01, ALL_NAN, NONFINITE_TOKEN, 1024);
    made[2] = port.add_uniform_token(LONG, 0, 16'h0000, 16'hFC00, ALL_NAN, NONFINITE_TOKEN, 2048 + 7);
    made[3] = port.add_uniform_token(LONG, 1, 16'h0000, 16'h0000, 128'h0, ZERO_TOKEN);
    made[4] = port.add_uniform_token(LONG, 0, 16'h8000, 16'h0000, 128'h0, ZERO_TOKEN, LONG - 1);
    made[5] = port.add_uniform_token(LONG, 1, 16'h0000, 16'hFE00, ALL_NAN, NONFINITE_TOKEN, LONG - 1);
    for (int i = 0; i < 6; i++) single_token(made[i], "made-up");

    // Bank 1 with Inf and NaN scales: a zero token still gives +0 and sets NONFINITE at R
    chain_at(chain_beat(0, 1, 128, {128'h0, BANK1_SPECIAL_SCALES}));
    wait_chain();
    made[6] = port.add_uniform_token(LONG, 1, 16'h8000, 16'h0000, 128'h0, ZERO_TOKEN | NONFINITE_SCALE, 4000);
    made[7] = port.add_uniform_token(LONG, 1, FP16_ONE, FP16_INF, ALL_NAN, NONFINITE_TOKEN | NONFINITE_SCALE, 3000);
    single_token(made[6], "made-up");
    single_token(made[7], "made-up");
    chain_at(port.weights[image_beat(1, 128)]);
    wait_chain();
  endtask

  // Every special case, one token at a time: release 1.3's, the long ones of the derivative's case
  // and the bench's own, then the 240 tokens of case amax_lanes back to back
  task automatic run_numbers();
    int first;
    watchdog_edges = 30000;
    bench_start();
    port.load_case("numbers");
    load_weights();
    judge_ready = 1'b1;
    judge_reads = 1'b1;
    for (int token = 0; token < port.token_count; token++) single_token(token, "release 1.3");

    port.wait_idle();
    port.append_long_case("numbers", first);
    load_weights();
    for (int token = first; token < port.token_count; token++) single_token(token, "long");
    special_long_tokens();

    port.wait_idle();
    port.append_case("amax_lanes", first);
    load_weights();
    port.stream_case(first, port.token_count - 1);
    port.wait_idle();
    expect_status(32'h0, STATUS_BITS, "after the magnitude tree tokens");
  endtask

  // Chain writes at the edges where bank 1 enters and leaves use under tokens of 4,096 elements,
  // then its reload. A beat for a bank consumed at edge e is dropped when S - 1 <= e <= R - 19 for
  // a token on that bank, and the bank shows in use to reads accepted from S + 1 to R - 17. With
  // res_ready high and the engine free, R = E + n + 38.
  task automatic status_at(int accept_edge, logic [31:0] want, logic [31:0] mask, string when);
    if (edge_count + 2 > accept_edge) begin
      fail($sformatf("bench too late for a STATUS read at edge %0d %s", accept_edge, when));
      return;
    end
    wait_edge(accept_edge - 2);
    expect_status(want, mask, when);
    if (port.read_accept_edge != accept_edge)
      fail($sformatf("STATUS read %s accepted at edge %0d, not %0d", when, port.read_accept_edge, accept_edge));
  endtask

  // Addresses with addr[7] set, which write nothing and are never dropped
  function automatic int ignored_address(int index);
    case (index)
      0: return 129;
      1: return 169;
      2: return 255;
      3: return 384;
      4: return 511;
      5: return 640;
      6: return 767;
      7: return 896;
      8: return 1023;
      default: return 128 + 256 * (index % 4) + 1 + int'(draw() % 127);
    endcase
  endfunction

  // Rows 5, 63, 64, 169 and 255 of alternate halves: addresses 5, 127, 256, 617 and 895
  function automatic int row_address(int index);
    case (index)
      0: return 5;
      1: return 127;
      2: return 256;
      3: return 617;
      default: return 895;
    endcase
  endfunction

  task automatic run_chain_bank();
    int first;
    int previous;
    int old_token;
    int new_token;
    int serial;
    int start;
    int last_read;
    int accept;
    logic [255:0] garbage;
    watchdog_edges = 20000;
    bench_start();
    port.append_long_case("chain", first);
    load_weights();
    judge_reads = 1'b1;
    judge_ready = 1'b1;
    old_token = -1;
    new_token = -1;
    for (int token = 0; token < port.token_count; token++) begin
      if (port.meta[token][20] && new_token < 0) new_token = token;
      if (!port.meta[token][20] && port.token_bank(token) == 1 && new_token < 0) old_token = token;
    end
    if (old_token < 0 || new_token < 0 || port.token_bank(0) != 0 || port.token_length(0) < 512
        || port.token_length(old_token) != LONG || port.token_length(new_token) != LONG) begin
      fail("case chain needs a long bank 0 token first and 4096-element bank 1 tokens before and after the reload");
      return;
    end
    for (int token = old_token + 1; token < new_token; token++)
      if (port.token_bank(token) != 0) fail("case chain: tokens between the bank 1 tokens must use bank 0");

    // Ignored addresses to both banks, their data NaN scales over random words. 384, 640 and 896
    // hold address 128 in their low bits and must not write the scales.
    for (int i = 0; i < 24; i++)
      chain_at(chain_beat(0, i % 2, ignored_address(i % 12), {draw_word()} << 128 | {8{16'h7E00}}));

    // Beats for other instances, and two beats for one row in a row, the later one the image's
    for (int i = 0; i < 8; i++)
      chain_at(chain_beat(draw_range(1, 15), i % 2, row_address(i % 5), draw_word()));
    for (int i = 0; i < 10; i++) begin
      chain_at(chain_beat(0, i % 2, row_address(i / 2), draw_word()));
      chain_at(port.weights[image_beat(i % 2, row_address(i / 2))]);
    end
    wait_chain();
    expect_status(32'h0, STATUS_BITS, "after ignored chain beats");

    // Tokens before the old bank 1 token. Ignored addresses sent to bank 0 while it is in use are
    // not drops.
    previous = -1;
    for (int token = 0; token < old_token; token++) begin
      port.stream_token(token, previous);
      if (token == 0) begin
        port.wait_first_beat(previous);
        for (int i = 0; i < 9; i++)
          chain_at(chain_beat(0, 0, ignored_address(i), draw_word()), edge_count + 2 + i);
        cycles(12);
        expect_status(32'h0210, STATUS_BITS, "during the first token");
      end
    end
    port.wait_idle();
    expect_status(32'h0, STATUS_BITS, "with the block idle");

    // Old bank 1 token alone. A beat at S - 1 is dropped, and the first read that shows the bank in
    // use is accepted at S + 1, before the drop can be seen.
    port.set_registers(port.token_length(old_token), 1);
    garbage = draw_word();
    start = edge_count + 8;
    if (start % 2 == 1) start++;
    chain_at(chain_beat(0, 1, 256, garbage), start - 1);
    serial = port.send(old_token, EXACT, start);
    status_at(start + 1, 32'h0220, STATUS_BITS, "one edge after the old token's first beat");
    if (port.serial_first[serial] != start)
      fail($sformatf("old bank 1 token started at edge %0d, not %0d", port.serial_first[serial], start));
    expect_status(32'h0222, STATUS_BITS, "after a write as bank 1 entered use");
    clear_status(32'h2);
    expect_status(32'h0220, STATUS_BITS, "after clearing CHAIN_DROP");

    // In use in the middle of the long token, with ignored addresses taken as they come
    for (int i = 0; i < 9; i++) chain_at(chain_beat(0, 1, ignored_address(i), draw_word()), start + 300 + i);
    status_at(start + 321, 32'h0220, STATUS_BITS, "in the middle of the old token");

    // Leaving use: dropped at R - 19, written at R - 18
    port.wait_last_beat(serial);
    last_read = port.serial_last[serial] + port.token_beats(old_token) + 21;
    chain_at(chain_beat(0, 1, 895, garbage), last_read - 2);
    chain_at(port.reload[port.reload_count - 1], last_read - 1);
    for (int i = 0; i < port.reload_count - 1; i++) chain_at(port.reload[i], last_read + i);
    accept = axi_edge_from(last_read);
    status_at(accept, accept == last_read ? 32'h0220 : 32'h0202, STATUS_BITS,
              "at the old token's last weight read");
    previous = serial;
    for (int token = old_token + 1; token < new_token; token++) port.stream_token(token, previous);
    port.wait_result(serial);
    if (port.serial_present[serial] != last_read + 17)
      fail($sformatf("old bank 1 token res_valid after edge %0d, the chain test assumed %0d",
                     port.serial_present[serial], last_read + 17));
    expect_status(32'h2, 32'h22, "after the drop at the last weight read");
    clear_status(32'h2);
    expect_status(32'h0, 32'h2, "after clearing CHAIN_DROP");

    // Entering use after the reload: its last beat at S - 2 is written, a beat at S - 1 dropped
    port.set_registers(port.token_length(new_token), 1);
    start = last_read + port.reload_count;
    chain_at(chain_beat(0, 1, 895, draw_word()), start - 1);
    port.wait_idle();
    serial = port.send(new_token, EXACT, start);
    accept = axi_edge_from(start);
    status_at(accept, accept == start ? 32'h0000 : 32'h0220, 32'h0230, "as the reloaded bank enters use");
    if (port.serial_first[serial] != start)
      fail($sformatf("reloaded bank 1 token started at edge %0d, not %0d", port.serial_first[serial], start));
    expect_status(32'h0222, STATUS_BITS, "after a write as the reloaded bank entered use");
    clear_status(32'h2);

    previous = serial;
    for (int token = new_token + 1; token < port.token_count; token++) port.stream_token(token, previous);
    port.wait_idle();
    expect_status(32'h0, STATUS_BITS, "at the end");
  endtask

  // Sets CHAIN_DROP (kind 0), or NONFINITE at a token's close (kind 1) or at the result edge R of a
  // zero token of 4,096 elements rescaled with an Inf scale (kind 2), at edge A + offset around a
  // clear accepted at A. The clear is presented so that it is accepted at the chosen axi_clk edge
  // when ready is high there, and the outcome is judged from the edges actually seen.
  task automatic clear_race(int kind, int offset, inout bit [7:0] covered);
    int target;
    int set_edge;
    int serial;
    int token;
    int response;
    logic [31:0] status;
    bit want;
    int status_bit;
    status_bit = kind == 0 ? CHAIN_DROP : NONFINITE;
    target = axi_edge_from(edge_count + (kind == 2 ? 2 * LONG_BEATS + 80 : 24));
    set_edge = target + offset;
    if (kind == 0) begin
      chain_at(chain_beat(0, 0, 7, draw_word()), set_edge - 2);
    end else if (kind == 1) begin
      token = port.add_uniform_token(256, 0, FP16_ONE, FP16_INF, ALL_NAN, NONFINITE_TOKEN);
      serial = port.send(token, EXACT, 0, set_edge - 3);
    end else begin
      token = port.add_uniform_token(LONG, 1, 16'h0000, 16'h0000, 128'h0, NONFINITE_SCALE | ZERO_TOKEN);
      serial = port.send(token, EXACT, 0, set_edge - LONG_BEATS - 38);
    end
    wait_edge(target - 2);
    port.axi_write(STATUS, 32'(1) << status_bit, 4'hF, response);
    if (kind != 0) begin
      port.wait_last_beat(serial);
      set_edge = port.serial_last[serial] + (kind == 1 ? 3 : LONG_BEATS + 38);
    end
    wait_edge(set_edge > port.write_accept_edge + 3 ? set_edge + 1 : port.write_accept_edge + 4);
    cycles(2);
    read_status(status);
    want = set_edge - port.write_accept_edge >= 3;
    if (set_edge - port.write_accept_edge >= 0 && set_edge - port.write_accept_edge < 8)
      covered[set_edge - port.write_accept_edge] = 1'b1;
    if (status[status_bit] !== want)
      fail($sformatf("STATUS bit %0d is %b with its set at edge %0d and a clear accepted at %0d",
                     status_bit, status[status_bit], set_edge, port.write_accept_edge));
    if (status[status_bit]) clear_status(32'(1) << status_bit);
    if (kind != 0) port.wait_result(serial);
    if (kind == 2 && port.serial_present[serial] != set_edge)
      fail($sformatf("zero token on an Inf scale: res_valid after edge %0d, expected %0d",
                     port.serial_present[serial], set_edge));
  endtask

  // TOKEN_LEN merges from 1,024, as the interface's table of the derivative gives them
  task automatic merge_from_1024(logic [31:0] data, logic [3:0] enables, logic [1:0] want, int length);
    port.write_check(TOKEN_LEN, 32'd1024);
    port.write_check(TOKEN_LEN, data, enables, want);
    port.read_check(TOKEN_LEN, 32'(length));
  endtask

  task automatic run_axi();
    logic [31:0] data;
    int read_response;
    bit [7:0] covered;
    int filler;
    int serial;
    watchdog_edges = 20000;
    bench_start();
    judge_reads = 1'b1;
    judge_ready = 1'b1;

    // Reset values
    port.read_check(TOKEN_LEN, 32'd1024);
    port.read_check(BANK, 32'd0);
    port.read_check(STATUS, 32'd0);

    // Unknown offsets read zero and answer SLVERR, and change nothing when written
    for (int i = 0; i < 14; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h0C : i == 1 ? 8'h10 : i == 2 ? 8'h20 : i == 3 ? 8'h40 :
                i == 4 ? 8'h80 : i == 5 ? 8'h84 : i == 6 ? 8'h88 : i == 7 ? 8'hFC :
                i == 8 ? 8'h01 : i == 9 ? 8'h02 : i == 10 ? 8'h03 : i == 11 ? 8'h05 :
                i == 12 ? 8'h09 : 8'h0B;
      port.read_check(address, 32'h0, '1, port.SLVERR);
      port.write_check(address, 32'h0000_1000, 4'hF, port.SLVERR);
    end
    port.read_check(TOKEN_LEN, 32'd1024);
    port.read_check(BANK, 32'd0);
    port.read_check(STATUS, 32'd0);

    // TOKEN_LEN: legal values up to 4,096, refused values leave it unchanged
    for (int i = 0; i < 10; i++) begin
      int length;
      length = i == 0 ? 256 : i == 1 ? 272 : i == 2 ? 1008 : i == 3 ? 1024 : i == 4 ? 1040 :
               i == 5 ? 2048 : i == 6 ? 4080 : i == 7 ? 4096 : i == 8 ? 3056 : 512;
      port.write_check(TOKEN_LEN, 32'(length));
      port.read_check(TOKEN_LEN, 32'(length));
    end
    for (int i = 0; i < 16; i++) begin
      logic [31:0] value;
      value = i == 0 ? 32'd0 : i == 1 ? 32'd16 : i == 2 ? 32'd240 : i == 3 ? 32'd255 : i == 4 ? 32'd257 :
              i == 5 ? 32'd520 : i == 6 ? 32'd1025 : i == 7 ? 32'd4095 : i == 8 ? 32'd4097 :
              i == 9 ? 32'd4112 : i == 10 ? 32'd8192 : i == 11 ? 32'd6144 : i == 12 ? 32'h0001_0100 :
              i == 13 ? 32'h0000_2100 : i == 14 ? 32'h8000_1000 : 32'hFFFF_FFFF;
      port.write_check(TOKEN_LEN, value, 4'hF, port.SLVERR);
      port.read_check(TOKEN_LEN, 32'd512);
    end

    // Byte merges across bit 11, the interface's table row by row
    merge_from_1024(32'h0000_1000, 4'b1111, port.OKAY, 4096);
    merge_from_1024(32'h0000_1010, 4'b1111, port.SLVERR, 1024);
    merge_from_1024(32'h0000_2000, 4'b1111, port.SLVERR, 1024);
    merge_from_1024(32'h0000_0800, 4'b0010, port.OKAY, 2048);
    merge_from_1024(32'h0000_1000, 4'b0010, port.OKAY, 4096);
    merge_from_1024(32'h0000_1800, 4'b0010, port.SLVERR, 1024);
    merge_from_1024(32'h0000_0000, 4'b0010, port.SLVERR, 1024);

    // More merges: the low byte under 0x1000, bit 12 alone, and the upper bytes
    port.write_check(TOKEN_LEN, 32'h0000_1000);
    port.write_check(TOKEN_LEN, 32'h0000_0010, 4'b0001, port.SLVERR);
    port.read_check(TOKEN_LEN, 32'd4096);
    port.write_check(TOKEN_LEN, 32'h0000_0F00, 4'b0010);
    port.read_check(TOKEN_LEN, 32'd3840);
    port.write_check(TOKEN_LEN, 32'h0000_00F0, 4'b0001);
    port.read_check(TOKEN_LEN, 32'd4080);
    port.write_check(TOKEN_LEN, 32'h0000_10FF, 4'b0010, port.SLVERR);
    port.read_check(TOKEN_LEN, 32'd4080);
    port.write_check(TOKEN_LEN, 32'h0000_0400, 4'b0010);
    port.read_check(TOKEN_LEN, 32'd1264);
    port.write_check(TOKEN_LEN, 32'h0000_0010, 4'b0001);
    port.read_check(TOKEN_LEN, 32'd1040);
    port.write_check(TOKEN_LEN, 32'hFFFF_FFFF, 4'b0000);
    port.read_check(TOKEN_LEN, 32'd1040);
    port.write_check(TOKEN_LEN, 32'hFFFF_0000, 4'b1100, port.SLVERR);
    port.write_check(TOKEN_LEN, 32'h0100_0000, 4'b1000, port.SLVERR);
    port.write_check(TOKEN_LEN, 32'h0001_0000, 4'b0100, port.SLVERR);
    port.read_check(TOKEN_LEN, 32'd1040);
    port.write_check(TOKEN_LEN, 32'h0000_0000, 4'b1100);
    port.read_check(TOKEN_LEN, 32'd1040);
    port.write_check(TOKEN_LEN, 32'h0000_0F10, 4'b0011);
    port.read_check(TOKEN_LEN, 32'd3856);
    port.write_check(TOKEN_LEN, 32'h0000_0100, 4'b0010);
    port.read_check(TOKEN_LEN, 32'd272);
    port.write_check(TOKEN_LEN, 32'h0000_0000, 4'b0001);
    port.read_check(TOKEN_LEN, 32'd256);

    // BANK keeps bit 0 only
    port.write_check(BANK, 32'h1);
    port.read_check(BANK, 32'h1);
    port.write_check(BANK, 32'hFFFF_FFFE);
    port.read_check(BANK, 32'h0);
    port.write_check(BANK, 32'h3);
    port.read_check(BANK, 32'h1);
    port.write_check(BANK, 32'h0, 4'b0000);
    port.read_check(BANK, 32'h1);
    port.write_check(BANK, 32'h0, 4'b1110);
    port.read_check(BANK, 32'h1);
    port.write_check(BANK, 32'h0, 4'b0001);
    port.read_check(BANK, 32'h0);

    // STATUS ignores other bits
    port.write_check(STATUS, 32'hFFFF_FFFC);
    port.read_check(STATUS, 32'h0);

    // A read and a write accepted at the same edge read the old value
    port.write_check(TOKEN_LEN, 32'd1024);
    cycles(1);
    while (edge_count % 2 != 1) cycles(1);
    fork
      port.write_check(TOKEN_LEN, 32'd4096);
      port.axi_read(TOKEN_LEN, data, read_response);
    join
    if (port.write_accept_edge != port.read_accept_edge)
      fail($sformatf("read and write presented together were accepted at edges %0d and %0d",
                     port.read_accept_edge, port.write_accept_edge));
    else if (data !== 32'd1024)
      fail($sformatf("read accepted with a write of TOKEN_LEN returned %0d, expected the old 1024", data));
    port.read_check(TOKEN_LEN, 32'd4096);
    while (edge_count % 2 != 0) cycles(1);
    fork
      port.write_check(BANK, 32'd1);
      port.axi_read(BANK, data, read_response);
    join
    if (port.write_accept_edge != port.read_accept_edge)
      fail($sformatf("read and write presented together were accepted at edges %0d and %0d",
                     port.read_accept_edge, port.write_accept_edge));
    else if (data !== 32'd0)
      fail($sformatf("read accepted with a write of BANK returned %0d, expected the old 0", data));
    port.read_check(BANK, 32'd1);
    port.write_check(BANK, 32'd0);

    // Write address before write data and the reverse
    port.data_delay = 5;
    port.write_check(TOKEN_LEN, 32'd2064);
    port.read_check(TOKEN_LEN, 32'd2064);
    port.data_delay = 0;
    port.address_delay = 4;
    port.write_check(TOKEN_LEN, 32'd336);
    port.read_check(TOKEN_LEN, 32'd336);
    port.address_delay = 0;

    // Responses held back by bready and rready low
    port.bready_wait = 4;
    port.rready_wait = 5;
    fork
      port.write_check(TOKEN_LEN, 32'd3072);
      begin
        cycles(3);
        port.read_check(TOKEN_LEN, 32'd3072);
      end
      begin
        cycles(6);
        port.write_check(BANK, 32'd1);
      end
    join
    port.read_check(BANK, 32'd1);
    port.bready_wait = 0;

    // A read held back by rready keeps the value of its acceptance edge while a write changes
    // the register
    fork
      port.read_check(TOKEN_LEN, 32'd3072);
      begin
        cycles(4);
        port.write_check(TOKEN_LEN, 32'(LONG));
      end
    join
    if (port.write_accept_edge <= port.read_accept_edge)
      fail("the write meant to change TOKEN_LEN under a held read was accepted first");
    port.rready_wait = 0;
    port.read_check(TOKEN_LEN, 32'(LONG));

    // Back to back, reads and writes side by side
    fork
      for (int i = 0; i < 8; i++) port.write_check(TOKEN_LEN, 32'(256 + 512 * i));
      for (int i = 0; i < 8; i++) port.read_check(BANK, 32'd1);
    join
    port.read_check(TOKEN_LEN, 32'd3840);
    port.write_check(BANK, 32'd0);
    port.write_check(TOKEN_LEN, 32'(LONG));

    // Clears racing CHAIN_DROP while bank 0 is in use by a stream of long zero tokens
    filler = port.add_uniform_token(LONG, 0, 16'h0000, 16'h8000, 128'h0, ZERO_TOKEN);
    for (int i = 0; i < 3; i++) serial = port.send(filler, EXACT);
    cycles(6);
    covered = '0;
    for (int attempt = 0; attempt < 6 && !(covered[2] && covered[3] && covered[4]); attempt++)
      clear_race(0, 2 + attempt % 3, covered);
    if (!(covered[2] && covered[3] && covered[4]))
      fail($sformatf("CHAIN_DROP clear race covered only offsets %b", covered));
    port.wait_idle();

    // Clears racing NONFINITE from a closing token
    port.write_check(TOKEN_LEN, 32'd256);
    covered = '0;
    for (int attempt = 0; attempt < 6 && !(covered[2] && covered[3] && covered[4]); attempt++)
      clear_race(1, 2 + attempt % 3, covered);
    if (!(covered[2] && covered[3] && covered[4]))
      fail($sformatf("NONFINITE clear race covered only offsets %b", covered));
    port.wait_idle();

    // Clears racing NONFINITE from a long zero token rescaled with an Inf scale of bank 1
    chain_at(chain_beat(0, 1, 128, {112'h0, 16'h3C00, 16'hFC00, 16'h7C00}));
    wait_chain();
    port.write_check(BANK, 32'd1);
    port.write_check(TOKEN_LEN, 32'(LONG));
    covered = '0;
    for (int attempt = 0; attempt < 6 && !(covered[2] && covered[3] && covered[4]); attempt++)
      clear_race(2, 2 + attempt % 3, covered);
    if (!(covered[2] && covered[3] && covered[4]))
      fail($sformatf("NONFINITE clear race at the result edge covered only offsets %b", covered));
    port.wait_idle();
    expect_status(32'h0, STATUS_BITS, "at the end");
  endtask

  // rst_n alone in the middle of a long token. Each round sets both sticky bits first, takes rst_n
  // low while a token of 4,096 elements is half in, has an AXI transfer accepted at the last edge
  // before the reset flag and another held from inside the reset to its end, and sends a first
  // beat and a chain beat in the first cycle after it. The token after the reset has no scales and
  // gives zeros. The chain beat writes the other bank's scales, which the next token then uses.
  task automatic core_reset_round(int round, int parity, int low_cycles, int nonfinite_token,
                                  int first_token, int middle_token, int half_token);
    int previous;
    int serial;
    int first;
    int low_edge;
    int high_edge;
    int next_token;
    int other_token;
    int bank;
    int scale_beat [2];

    // Sticky bits
    port.set_registers(256, 0);
    serial = port.send(nonfinite_token);
    port.wait_result(serial);
    previous = -1;
    port.stream_token(first_token, previous);
    port.wait_first_beat(previous);
    chain_at(chain_beat(0, port.token_bank(first_token), 3, draw_word()), edge_count + 2);
    first = previous;

    // Two more tokens, the last half in when the reset comes
    port.stream_token(middle_token, previous);
    port.stream_token(half_token, previous);
    expect_status(32'h7, W1C_BITS, "before the core reset");
    while (!(port.current == previous && port.current_beat >= port.token_beats(half_token) / 2)) @(negedge clk);

    bank = port.shadow_bank;
    next_token = port.find_token(port.shadow_length, bank);
    other_token = port.find_token(port.shadow_length, 1 - bank);
    scale_beat[0] = image_beat(0, 128);
    scale_beat[1] = image_beat(1, 128);

    core_reset_begin(parity, low_cycles, low_edge, high_edge);
    port.abort_edge = low_edge + 2;
    serial = port.send(next_token, ZERO, low_edge + 3);

    // Chain beats at the reset's edges: forwarded at e + 1, forwarded or lost at e + 2, lost at f + 2,
    // taken at f + 3, forwarded at f + 4
    chain_at(chain_beat(draw_range(1, 15), 0, 0, draw_word()), low_edge + 1);
    chain_at(chain_beat(round % 2 == 0 ? draw_range(1, 15) : 0, bank, 0, draw_word()), low_edge + 2);
    chain_at(chain_beat(draw_range(1, 15), 0, 0, draw_word()), high_edge + 2);
    chain_at(port.weights[scale_beat[1 - bank]], high_edge + 3);
    chain_at(chain_beat(draw_range(1, 15), 1, 1023, draw_word()), high_edge + 4);

    // A transfer accepted at A1, the last edge before the flag, is answered only after A2
    background_done = 1'b0;
    fork
      begin
        wait_edge(port.flag_set - 2);
        if (round == 2) port.read_check(TOKEN_LEN, 32'(port.shadow_length));
        else port.write_check(TOKEN_LEN, 32'(port.shadow_length));
        if ((round == 2 ? port.read_accept_edge : port.write_accept_edge) != port.flag_set)
          fail($sformatf("transfer presented before the core reset flag accepted at edge %0d, expected %0d",
                         round == 2 ? port.read_accept_edge : port.write_accept_edge, port.flag_set));
        background_done = 1'b1;
      end
    join_none
    fork
      core_reset_end();
      begin
        wait_edge(port.flag_set);
        case (round)
          0: port.read_check(STATUS, 32'h0, W1C_BITS);
          1: port.read_check(TOKEN_LEN, 32'(port.shadow_length));
          2: port.write_check(TOKEN_LEN, 32'(port.shadow_length));
          default: port.read_check(BANK, 32'(port.shadow_bank));
        endcase
        if ((round == 2 ? port.write_accept_edge : port.read_accept_edge) != port.flag_clear + 2)
          fail($sformatf("first AXI access after the core reset accepted at edge %0d, expected %0d",
                         round == 2 ? port.write_accept_edge : port.read_accept_edge, port.flag_clear + 2));
      end
    join
    while (!background_done) @(negedge clk);
    port.wait_first_beat(serial);
    if (port.serial_first[serial] != high_edge + 3)
      fail($sformatf("first beat after the core reset accepted at edge %0d, expected %0d",
                     port.serial_first[serial], high_edge + 3));

    // Registers kept, sticky bits cleared, scales of the other bank written in the first cycle
    port.read_check(TOKEN_LEN, 32'(port.shadow_length));
    port.read_check(BANK, 32'(port.shadow_bank));
    expect_status(32'h0, W1C_BITS, "after the core reset");
    previous = serial;
    port.stream_token(other_token, previous);
    port.wait_idle();
    chain_at(port.weights[scale_beat[bank]]);
    wait_chain();
    for (int i = first; i < port.serial_count; i++)
      if (port.serial_first[i] != 0 && port.serial_first[i] < low_edge + 3 && port.serial_taken[i] > low_edge + 2)
        fail($sformatf("token %0d sent before the reset gave a result after it", port.serial_token[i]));
  endtask

  task automatic run_core_reset();
    int workload;
    int chain;
    int lengths;
    int nonfinite_token;
    int bank1_long;
    watchdog_edges = 30000;
    bench_start();
    port.append_long_case("workload", workload);
    port.append_long_case("chain", chain);
    port.append_long_case("lengths", lengths);
    load_weights();
    chain_noise_permille = 200;
    nonfinite_token = port.add_uniform_token(256, 0, FP16_ONE, FP16_INF, ALL_NAN, NONFINITE_TOKEN);
    bank1_long = port.find_token(LONG, 1);
    core_reset_round(0, 1, 4, nonfinite_token, workload, port.find_token(256, 1), bank1_long);
    core_reset_round(1, 0, 4, nonfinite_token, bank1_long, port.find_token(2048, 1), workload + 1);
    core_reset_round(2, 1, 1, nonfinite_token, workload + 2, port.find_token(1040, 0), bank1_long);
    core_reset_round(3, 0, 1, nonfinite_token, bank1_long, port.find_token(256, 0), workload + 3);
    port.stream_case(lengths, lengths + 11);
    port.wait_idle();
  endtask

  // axi_aresetn alone. Round 0 takes it low for three axi_clk cycles while a token of 4,096
  // elements is half in and a write and a read wait for their responses, and then presents a
  // write and a read for the first cycle after it. Rounds 1 and 2 are single cycles sampled at
  // edge a, with a clear of NONFINITE and DONE accepted at a (it acts) or at a + 2 (it is lost), a
  // STATUS read as the first access after the reset, and a first beat at a + 4 (TOKEN_LEN 4096 and
  // BANK 1 as written) or a + 5 (reset values).
  task automatic run_axi_reset();
    int previous;
    int serial;
    int low_edge;
    int high_edge;
    int nonfinite_token;
    int zero_token;
    int write_response;
    int read_response;
    int workload;
    int chain;
    int bank1_long;
    logic [31:0] data;
    watchdog_edges = 20000;
    bench_start();
    port.append_long_case("workload", workload);
    port.append_long_case("chain", chain);
    load_weights();
    bank1_long = port.find_token(LONG, 1);
    nonfinite_token = port.add_uniform_token(256, 0, FP16_ONE, FP16_INF, ALL_NAN, NONFINITE_TOKEN);
    zero_token = port.add_uniform_token(1024, 0, 16'h0000, 16'h0000, 128'h0, ZERO_TOKEN);

    // Round 0
    port.set_registers(256, 0);
    serial = port.send(nonfinite_token);
    port.wait_result(serial);
    previous = -1;
    port.stream_token(workload, previous);
    port.stream_token(bank1_long, previous);
    while (!(port.current == previous && port.current_beat >= LONG_BEATS / 2)) @(negedge clk);
    port.bready_wait = 1000;
    port.rready_wait = 1000;
    background_done = 1'b0;
    fork
      begin
        fork
          port.axi_write(BANK, 32'(port.shadow_bank), 4'hF, write_response);
          port.axi_read(TOKEN_LEN, data, read_response);
        join
        background_done = 1'b1;
      end
    join_none
    while (!(port.axi_bvalid === 1'b1 && port.axi_rvalid === 1'b1)) @(negedge clk);
    cycles(2);
    axi_reset_begin(3, low_edge, high_edge);
    wait_edge(low_edge + 3);
    port.axi_aborts++;
    while (!background_done) @(negedge clk);
    port.bready_wait = 0;
    port.rready_wait = 0;
    if (write_response != port.RESPONSE_LOST || read_response != port.RESPONSE_LOST)
      fail("a response waiting at the AXI reset was still delivered");
    port.shadow_length = 1024;
    port.shadow_bank = 0;
    fork
      axi_reset_end();
      begin
        wait_edge(low_edge + 4);
        fork
          port.read_check(TOKEN_LEN, 32'd1024);
          port.write_check(TOKEN_LEN, 32'(LONG));
        join
        if (port.read_accept_edge != high_edge + 4 || port.write_accept_edge != high_edge + 4)
          fail($sformatf("first read and write after the AXI reset accepted at edges %0d and %0d, expected %0d",
                         port.read_accept_edge, port.write_accept_edge, high_edge + 4));
      end
    join
    port.shadow_length = LONG;
    port.read_check(TOKEN_LEN, 32'(LONG));
    port.read_check(BANK, 32'd0);
    expect_status(32'h5, W1C_BITS, "after the AXI reset");
    port.wait_result(previous);
    port.set_registers(1024, 0);
    serial = port.send(zero_token);
    port.wait_result(serial);

    // Rounds 1 and 2
    for (int round = 1; round < 3; round++) begin
      port.set_registers(LONG, 1);
      low_edge = axi_edge_from(edge_count + 6);
      high_edge = low_edge + 2;
      serial = port.send(round == 1 ? bank1_long : zero_token, EXACT, low_edge + 3 + round);
      background_done = 1'b0;
      fork
        begin
          wait_edge(round == 1 ? low_edge - 2 : low_edge);
          port.axi_write(STATUS, 32'h5, 4'hF, write_response);
          background_done = 1'b1;
        end
      join_none
      wait_edge(low_edge - 1);
      port.axi_reset_low = low_edge;
      port.axi_reset_high = high_edge;
      axi_aresetn = 1'b0;
      axi_reset_end();
      wait_edge(low_edge + 3);
      port.axi_aborts++;
      expect_status(round == 1 ? 32'h0 : 32'h5, W1C_BITS, $sformatf("first after AXI reset round %0d", round));
      if (port.read_accept_edge != high_edge + 4)
        fail($sformatf("first read after AXI reset round %0d accepted at edge %0d, expected %0d", round,
                       port.read_accept_edge, high_edge + 4));
      while (!background_done) @(negedge clk);
      if (port.write_accept_edge != low_edge + 2 * (round - 1))
        fail($sformatf("clear of NONFINITE and DONE accepted at edge %0d, expected %0d",
                       port.write_accept_edge, low_edge + 2 * (round - 1)));
      if (write_response != port.RESPONSE_LOST) fail("response to a write at the AXI reset was delivered");
      port.shadow_length = 1024;
      port.shadow_bank = 0;
      port.wait_first_beat(serial);
      if (port.serial_first[serial] != low_edge + 3 + round)
        fail($sformatf("first beat at edge %0d, expected %0d", port.serial_first[serial], low_edge + 3 + round));
      port.wait_result(serial);
      expect_status(round == 1 ? 32'h0 : 32'h1, STICKY_BITS, $sformatf("after AXI reset round %0d", round));
      if (round == 1) begin
        port.set_registers(256, 0);
        serial = port.send(nonfinite_token);
        port.wait_result(serial);
      end
    end

    // Round 3: a one-cycle AXI reset (g = a + 2) while a write and a read response wait, with both
    // readies raised in the cycle after edge a. Both valids are low from a, so neither response
    // is transferred at a + 2 or later (AXI reset rule).
    port.bready_wait = 1000;
    port.rready_wait = 1000;
    background_done = 1'b0;
    fork
      begin
        fork
          port.axi_write(BANK, 32'(port.shadow_bank), 4'hF, write_response);
          port.axi_read(TOKEN_LEN, data, read_response);
        join
        background_done = 1'b1;
      end
    join_none
    while (!(port.axi_bvalid === 1'b1 && port.axi_rvalid === 1'b1)) @(negedge clk);
    axi_reset_begin(1, low_edge, high_edge);
    wait_edge(low_edge);
    port.axi_bready = 1'b1;
    port.axi_rready = 1'b1;
    axi_reset_end();
    wait_edge(low_edge + 3);
    port.axi_aborts++;
    while (!background_done) @(negedge clk);
    port.bready_wait = 0;
    port.rready_wait = 0;
    if (write_response != port.RESPONSE_LOST || read_response != port.RESPONSE_LOST)
      fail($sformatf("a response waiting at a one-cycle AXI reset was transferred (write %0d, read %0d)",
                     write_response, read_response));
    port.shadow_length = 1024;
    port.shadow_bank = 0;
    port.read_check(TOKEN_LEN, 32'd1024);
    if (port.read_accept_edge != high_edge + 4)
      fail($sformatf("first read after the one-cycle AXI reset accepted at edge %0d, expected %0d",
                     port.read_accept_edge, high_edge + 4));

    clear_status(32'h1);
    port.stream_case(chain, chain + 4);
    port.wait_idle();
  endtask

  // STATUS.DONE against the ports. A read accepted at edge A shows the bit as it stood after clk
  // edge A - 1, so a set at the transfer edge T is seen from A = T + 1 on. With res_ready high a
  // result is taken at T = R + 1 = E + n + 39.
  localparam logic [31:0] DONE_SET = 32'h0000_0004;

  // Takes the waiting result at exactly this edge, and no other
  task automatic take_result_at(int transfer_edge);
    wait_edge(transfer_edge - 1);
    port.res_enable = 1'b1;
    wait_edge(transfer_edge);
    port.res_enable = 1'b0;
  endtask

  task automatic check_transfer(int serial, int transfer_edge, string when);
    if (port.serial_taken[serial] != transfer_edge)
      fail($sformatf("result %s taken at edge %0d, the bench assumed %0d", when, port.serial_taken[serial],
                     transfer_edge));
  endtask

  // The result waits at the port, and reads at T and T + 1 around its transfer at T
  task automatic done_held(int serial, bit odd_transfer);
    int transfer;
    int accept;
    port.wait_last_beat(serial);
    while (port.res_valid !== 1'b1) @(negedge clk);
    cycles(6);
    transfer = edge_count + 4;
    if (transfer % 2 != int'(odd_transfer)) transfer++;
    accept = axi_edge_from(transfer);
    fork
      take_result_at(transfer);
      status_at(accept, accept == transfer ? 32'h0 : DONE_SET, DONE_SET,
                $sformatf("at edge %0d around a held result taken at %0d", accept, transfer));
    join
    check_transfer(serial, transfer, "held back");
    if (transfer - port.serial_present[serial] < 2)
      fail($sformatf("held result taken at edge %0d, only %0d after its edge R", transfer,
                     transfer - port.serial_present[serial]));
  endtask

  // A clear accepted at A against a transfer at A + offset: a set at A + 2 or earlier is cleared,
  // one at A + 3 or later stays. The read at A + 4 shows the bit after A + 3.
  task automatic done_race(int serial, int offset);
    int accept;
    port.wait_last_beat(serial);
    while (port.res_valid !== 1'b1) @(negedge clk);
    accept = axi_edge_from(edge_count + 6);
    fork
      begin
        wait_edge(accept - 2);
        port.write_check(STATUS, DONE_SET);
      end
      take_result_at(accept + offset);
      status_at(accept + 4, offset == 3 ? DONE_SET : 32'h0, DONE_SET,
                $sformatf("at A + 4 with a set at A + %0d", offset));
    join
    if (port.write_accept_edge != accept)
      fail($sformatf("clear of DONE accepted at edge %0d, not %0d", port.write_accept_edge, accept));
    check_transfer(serial, accept + offset, "racing a clear");
    expect_status(offset >= 3 ? DONE_SET : 32'h0, W1C_BITS, $sformatf("after a set at A + %0d", offset));
  endtask

  task automatic run_done();
    int plain;
    int short_plain;
    int nonfinite_token;
    int serial;
    int first;
    int previous;
    int start;
    int transfer;
    int accept;
    int low_edge;
    int high_edge;
    int workload;
    watchdog_edges = 30000;
    bench_start();
    port.append_long_case("workload", workload);
    load_weights();
    plain = workload;
    short_plain = port.add_uniform_token(256, 1, 16'h0000, 16'h0000, 128'h0, ZERO_TOKEN);
    nonfinite_token = port.add_uniform_token(256, 0, FP16_ONE, FP16_INF, ALL_NAN, NONFINITE_TOKEN);
    port.set_registers(LONG, 0);
    expect_status(32'h0, W1C_BITS, "after reset");

    // res_ready high. T has the parity of S, so the read at T or T + 1 falls on an axi_clk edge.
    for (int odd = 1; odd >= 0; odd--) begin
      start = edge_count + 6;
      if (start % 2 != odd) start++;
      serial = port.send(plain, EXACT, start);
      port.wait_last_beat(serial);
      if (port.serial_first[serial] != start)
        fail($sformatf("token started at edge %0d, not %0d", port.serial_first[serial], start));
      transfer = port.serial_last[serial] + LONG_BEATS + 39;
      accept = axi_edge_from(transfer);
      status_at(accept, accept == transfer ? 32'h0 : DONE_SET, DONE_SET,
                $sformatf("at edge %0d around a result taken at %0d", accept, transfer));
      port.wait_result(serial);
      check_transfer(serial, transfer, "with res_ready high");
      expect_status(DONE_SET, W1C_BITS, "after a result");
      clear_status(DONE_SET);
      expect_status(32'h0, W1C_BITS, "after clearing DONE");
    end

    // res_ready held low, so that T lies well after R + 1
    port.res_enable = 1'b0;
    for (int odd = 1; odd >= 0; odd--) begin
      serial = port.send(plain);
      done_held(serial, odd);
      clear_status(DONE_SET);
    end
    port.res_enable = 1'b1;

    // Writes that must not clear DONE, then the clear, each with wstrb[0] alone
    serial = port.send(plain);
    port.wait_result(serial);
    port.write_check(STATUS, DONE_SET, 4'b1110);
    expect_status(DONE_SET, W1C_BITS, "after a clear with wstrb[0] low");
    port.write_check(STATUS, ~DONE_SET);
    expect_status(DONE_SET, W1C_BITS, "after a write with bit 2 at 0");
    port.write_check(TOKEN_LEN, DONE_SET, 4'hF, port.SLVERR);
    port.write_check(8'h09, DONE_SET, 4'hF, port.SLVERR);
    port.write_check(8'h0C, DONE_SET, 4'hF, port.SLVERR);
    expect_status(DONE_SET, W1C_BITS, "after writes of bit 2 to other offsets");
    port.write_check(STATUS, DONE_SET, 4'b0001);
    expect_status(32'h0, W1C_BITS, "after a clear with wstrb[0] alone");

    // NONFINITE and DONE clear apart
    port.set_registers(256, 0);
    serial = port.send(nonfinite_token);
    port.wait_result(serial);
    expect_status(32'h5, W1C_BITS, "after a non-finite token");
    clear_status(32'h1);
    expect_status(DONE_SET, W1C_BITS, "after clearing NONFINITE");
    serial = port.send(nonfinite_token);
    port.wait_result(serial);
    clear_status(DONE_SET);
    expect_status(32'h1, W1C_BITS, "after clearing DONE");
    clear_status(32'h1);

    // Clears racing a held result, the short zero token in place of the long one in every other
    port.set_registers(256, 1);
    port.res_enable = 1'b0;
    for (int offset = 0; offset <= 4; offset++) begin
      if (offset % 2 == 1) port.set_registers(LONG, 0);
      else port.set_registers(256, 1);
      serial = port.send(offset % 2 == 1 ? plain : short_plain);
      done_race(serial, offset);
      if (offset >= 3) clear_status(DONE_SET);
    end
    port.res_enable = 1'b1;

    // rst_n alone while long tokens are in flight. DONE is set before it, and the first STATUS read
    // after it is accepted at A2 + 2.
    previous = -1;
    port.stream_token(plain, previous);
    first = previous;
    port.stream_token(plain, previous);
    port.wait_result(first);
    expect_status(DONE_SET, W1C_BITS, "before the core reset");
    port.stream_token(plain, previous);
    port.stream_token(plain, previous);
    while (!(port.current == previous && port.current_beat >= LONG_BEATS / 2)) @(negedge clk);
    core_reset_begin(0, 3, low_edge, high_edge);
    port.abort_edge = low_edge + 2;
    fork
      core_reset_end();
      begin
        wait_edge(port.flag_set);
        expect_status(32'h0, W1C_BITS, "in the first read after the core reset");
        if (port.read_accept_edge != port.flag_clear + 2)
          fail($sformatf("first read after the core reset accepted at edge %0d, expected %0d",
                         port.read_accept_edge, port.flag_clear + 2));
      end
    join
    for (int bank = 0; bank < 2; bank++) chain_at(port.weights[image_beat(bank, 128)]);
    wait_chain();

    // axi_aresetn alone while long tokens are in flight. DONE keeps its value, and the first STATUS
    // read after the reset is accepted at g + 4.
    previous = -1;
    port.stream_token(plain, previous);
    first = previous;
    port.stream_token(plain, previous);
    port.wait_result(first);
    expect_status(DONE_SET, W1C_BITS, "before the AXI reset");
    port.stream_token(plain, previous);
    port.stream_token(plain, previous);
    while (!(port.current == previous && port.current_beat >= LONG_BEATS / 2)) @(negedge clk);
    axi_reset_begin(2, low_edge, high_edge);
    port.shadow_length = 1024;
    port.shadow_bank = 0;
    fork
      axi_reset_end();
      begin
        wait_edge(low_edge + 4);
        expect_status(DONE_SET, W1C_BITS, "in the first read after the AXI reset");
        if (port.read_accept_edge != high_edge + 4)
          fail($sformatf("first read after the AXI reset accepted at edge %0d, expected %0d",
                         port.read_accept_edge, high_edge + 4));
      end
    join
    port.wait_idle();
    clear_status(W1C_BITS);
    expect_status(32'h0, W1C_BITS, "at the end");
  endtask

  // A STATUS read accepted at edge A shows the core's bits after edge A - 1. BUSY holds from S to
  // the edge that takes the result, and BANKb_IN_USE from S + 1 to R - 17. Where res_ready was low,
  // R lies between E + n + 38 and the edge after which the result was shown.
  function automatic int result_edge_low(int serial);
    if (serial > 0 && port.serial_present[serial] <= port.serial_taken[serial - 1])
      return port.serial_last[serial] + port.token_beats(port.serial_token[serial]) + 38;
    return port.serial_present[serial];
  endfunction

  task automatic judge_status(int first_serial, bit sticky);
    int accept;
    int token;
    int low;
    int high;
    bit busy;
    bit use_sure [2];
    bit use_maybe [2];
    int nonfinite_sure;
    int nonfinite_maybe;
    for (int i = 0; i < status_reads; i++) begin
      accept = status_edge[i];
      busy = 1'b0;
      use_sure = '{1'b0, 1'b0};
      use_maybe = '{1'b0, 1'b0};
      nonfinite_sure = 1 << 30;
      nonfinite_maybe = 1 << 30;
      for (int serial = first_serial; serial < port.serial_count; serial++) begin
        if (port.serial_dropped[serial] || port.serial_first[serial] == 0) continue;
        token = port.serial_token[serial];
        low = result_edge_low(serial);
        high = port.serial_present[serial];
        if (port.serial_first[serial] <= accept - 1 && port.serial_taken[serial] > accept - 1) busy = 1'b1;
        if (port.serial_first[serial] + 1 <= accept && accept <= low - 17) use_sure[port.token_bank(token)] = 1'b1;
        if (port.serial_first[serial] + 1 <= accept && accept <= high - 17) use_maybe[port.token_bank(token)] = 1'b1;
        if (port.meta[token][17]) begin
          if (port.serial_last[serial] + 3 < nonfinite_sure) nonfinite_sure = port.serial_last[serial] + 3;
          if (port.serial_last[serial] + 3 < nonfinite_maybe) nonfinite_maybe = port.serial_last[serial] + 3;
        end
        if (port.meta[token][18]) begin
          if (high < nonfinite_sure) nonfinite_sure = high;
          if (low < nonfinite_maybe) nonfinite_maybe = low;
        end
      end
      if (status_value[i][BUSY] !== busy)
        fail($sformatf("STATUS read at edge %0d: BUSY %b, expected %b", accept, status_value[i][BUSY], busy));
      for (int bank = 0; bank < 2; bank++) begin
        if (use_sure[bank] && status_value[i][BANK0_IN_USE + bank] !== 1'b1)
          fail($sformatf("STATUS read at edge %0d: BANK%0d_IN_USE clear while a token uses it", accept, bank));
        if (!use_maybe[bank] && status_value[i][BANK0_IN_USE + bank] !== 1'b0)
          fail($sformatf("STATUS read at edge %0d: BANK%0d_IN_USE set with no token on it", accept, bank));
      end
      if (sticky) begin
        if (nonfinite_sure <= accept - 1 && status_value[i][NONFINITE] !== 1'b1)
          fail($sformatf("STATUS read at edge %0d: NONFINITE clear after a non-finite token", accept));
        if (nonfinite_maybe > accept - 1 && status_value[i][NONFINITE] !== 1'b0)
          fail($sformatf("STATUS read at edge %0d: NONFINITE set before any non-finite token", accept));
        if (status_value[i][CHAIN_DROP] !== 1'b0)
          fail($sformatf("STATUS read at edge %0d: CHAIN_DROP set", accept));
      end
      if ((status_value[i] & ~STATUS_MAP) !== '0)
        fail($sformatf("STATUS read at edge %0d: %h has bits outside the register map", accept, status_value[i]));
    end
  endtask

  // Random gaps, stalls and STATUS reads: release 1.3's random case on its own weights, then the
  // derivative's tokens in an order drawn from the seed
  bit status_reader_on = 1'b0;

  task automatic status_reader();
    logic [31:0] status;
    while (status_reader_on) begin
      cycles(draw_range(4, 40));
      if (!status_reader_on) break;
      read_status(status);
    end
  endtask

  // Quantization latency with results held back. With res_ready low from the start, back-to-back
  // tokens of 416 elements take the four result slots, and the last-beat hold still lets the
  // fifth token's last beat in. res_ready rises 600 cycles after the first beat. Each latency is
  // counted from the last beat to the first INT8 operand at the multipliers (the quantizer output
  // stage of the engine's tags), and the requirement's 28 cycles are judged on every token. This
  // run is not among the sign-off runs, because the block misses the bound here (a listed miss).
  localparam int HELD_LENGTH = 416;
  localparam int HELD_LATENCY_TOKENS = 6;
  localparam int HELD_RELEASE_CYCLES = 600;

  // The probe reads the RTL's engine tags, which a netlist doesn't have, so it is compiled only
  // with HELD_LATENCY_PROBE defined
  int operand_edges [$];

`ifdef HELD_LATENCY_PROBE
  always @(posedge probe) begin
    if (dut.u_core.u_ctrl.tag_valid[6] === 1'b1 && dut.u_core.u_ctrl.tag_first[6] === 1'b1
        && dut.u_core.u_ctrl.tag_pass[6] === 1'b0)
      operand_edges.push_back(edge_count + 1);
  end
`endif

  task automatic run_held_latency();
    int token;
    int first;
    int last;
    int offset;
    int value;
    int largest;
    watchdog_edges = 5000;
    bench_start();
    port.append_long_case("workload", token);
    load_weights();
    token = port.add_uniform_token(HELD_LENGTH, 0, 16'h0000, 16'h0000, 128'h0, ZERO_TOKEN);
    port.set_registers(HELD_LENGTH, 0);

    // Calibration with res_ready high: the operand stage against the latency from the ports
    operand_edges.delete();
    first = port.send(token);
    port.wait_result(first);
    if (operand_edges.size() != 1) fail($sformatf("%0d first operands seen for one token", operand_edges.size()));
    offset = port.latency(first) - (operand_edges[0] - port.serial_last[first]);
    $display("calibration: latency %0d cycles from the ports, operand stage %0d edges after the last beat",
             port.latency(first), operand_edges[0] - port.serial_last[first]);

    // Results held back
    while (!port.idle()) @(negedge clk);
    port.res_enable = 1'b0;
    operand_edges.delete();
    first = port.serial_count;
    for (int index = 0; index < HELD_LATENCY_TOKENS; index++) last = port.send(token);
    port.wait_first_beat(first);
    wait_edge(port.serial_first[first] + HELD_RELEASE_CYCLES);
    port.res_enable = 1'b1;
    port.wait_result(last);
    if (operand_edges.size() != HELD_LATENCY_TOKENS)
      fail($sformatf("%0d first operands seen for %0d tokens", operand_edges.size(), HELD_LATENCY_TOKENS));
    largest = -1000;
    for (int index = 0; index < HELD_LATENCY_TOKENS && index < operand_edges.size(); index++) begin
      value = operand_edges[index] - port.serial_last[first + index] + offset;
      $display("token %0d: first beat %0d, last beat %0d, first operand %0d, latency %0d cycles", index,
               port.serial_first[first + index], port.serial_last[first + index], operand_edges[index] + offset, value);
      if (value > largest) largest = value;
      if (value > 28) fail($sformatf("token %0d with results held back: quantization latency %0d cycles, limit 28",
                                     index, value));
    end
    $display("FIGURE held_quant_latency_cycles %0d", largest);
  endtask

  localparam int RANDOM_LONG_TOKENS = 18;

  task automatic run_random();
    int first;
    int long_first;
    int previous;
    int token;
    int count;
    watchdog_edges = 40000;
    bench_start();
    port.load_case($sformatf("random_%0d", seed));
    load_weights();
    port.gap_permille = 150;
    port.gap_longest = 5;
    port.res_stall_permille = 80;
    port.res_stall_longest = 12;
    chain_noise_permille = 150;
    first = port.serial_count;
    status_reader_on = 1'b1;
    background_done = 1'b0;
    fork
      begin
        status_reader();
        background_done = 1'b1;
      end
    join_none
    port.stream_case(0, port.token_count - 1);
    port.wait_idle();

    port.append_long_case("lengths", long_first);
    port.append_long_case("workload", count);
    port.append_long_case("chain", count);
    port.append_long_case("numbers", count);
    load_weights();
    previous = -1;
    for (int i = 0; i < RANDOM_LONG_TOKENS; i++) begin
      token = draw_range(long_first, port.token_count - 1);
      while (port.meta[token][20]) token = draw_range(long_first, port.token_count - 1);
      port.stream_token(token, previous);
    end
    port.wait_idle();
    status_reader_on = 1'b0;
    while (!background_done) @(negedge clk);
    judge_status(first, 1'b1);
  endtask

  task automatic bench_finish();
    int waited;
    waited = 0;
    while (!port.idle() && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (!port.idle())
      fail($sformatf("%0d tokens sent, %0d still without a result", port.serial_count, port.pending.size()));
    cycles(8);
    if (judge_reads) judge_status(0, 1'b0);
    if (judge_ready) $display("act_ready judged before %0d edges", port.judge_act_ready(core_high_edge + 3, edge_count));
    report();
  endtask
