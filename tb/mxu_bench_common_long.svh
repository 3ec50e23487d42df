// Clocks, random numbers, weight chain and pass-through drivers of the long-token testbenches

  localparam logic [7:0] TOKEN_LEN = 8'h00;
  localparam logic [7:0] BANK = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam int NONFINITE = 0;
  localparam int CHAIN_DROP = 1;
  localparam int DONE = 2;
  localparam int BANK0_IN_USE = 4;
  localparam int BANK1_IN_USE = 5;
  localparam int BUSY = 9;
  localparam logic [31:0] STATUS_MAP = 32'h0000_0237;
  localparam logic [31:0] W1C_BITS = 32'h0000_0007;

  // The agents judge DONE in every STATUS read, so these masks of the release 1.0 checks leave it
  // out. A check that states DONE itself adds it to the mask.
  localparam logic [31:0] STICKY_BITS = 32'h0000_0003;
  localparam logic [31:0] STATUS_BITS = 32'h0000_0233;
  localparam int EXACT = 0;
  localparam int ZERO = 1;
  localparam logic [15:0] FP16_ONE = 16'h3C00;
  localparam logic [15:0] FP16_INF = 16'h7C00;
  localparam logic [127:0] ALL_NAN = {8{16'h7E00}};

  // Clocks and sampling points
  real period_ns = 0.938;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic drive_tick = 1'b0;
  logic probe = 1'b0;
  int edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    #(period_ns / 16.0) drive_tick = 1'b1;
    #(period_ns / 16.0) drive_tick = 1'b0;
    #(period_ns / 8.0) probe = 1'b1;
    #(period_ns / 16.0) probe = 1'b0;
  end

  // Inputs common to every instance, and the top of the weight chain
  logic          rst_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          chain_in_valid = 1'b0;
  logic [3:0]    chain_in_hop = '0;
  logic          chain_in_bank = 1'b0;
  logic [9:0]    chain_in_addr = '0;
  logic [255:0]  chain_in_data = '0;
  logic [1039:0] pt_in = '0;

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int watchdog_edges = 30000;

  function automatic void fail(string message);
    errors++;
    $display("ERROR bench edge %0d: %s", edge_count + 1, message);
  endfunction

  // Random numbers
  int unsigned random_state = 32'h6C07_8965;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int permille);
    return (draw() % 1000) < permille;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic logic [255:0] draw_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = draw();
    return word;
  endfunction

  // Waiting, always from and back to the falling clock edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(negedge clk);
  endtask

  function automatic int axi_edge_from(int edge_number);
    return edge_number % 2 == 1 ? edge_number : edge_number + 1;
  endfunction

  // Weight chain. Between queued beats the chain carries random beats for instances further south,
  // with a hop of at least chain_noise_hop, which must pass untouched.
  logic [271:0] chain_queue [$];
  int chain_edges [$];
  int chain_noise_permille = 0;
  int chain_noise_hop = 1;

  function automatic logic [271:0] chain_beat(int hop, int bank, int address, logic [255:0] data);
    return {1'b0, 4'(hop), 1'(bank), 10'(address), data};
  endfunction

  // A beat with an edge goes out exactly then, and a beat without one goes out in turn
  function automatic void chain_at(logic [271:0] beat, int at_edge = 0);
    chain_queue.push_back(beat);
    chain_edges.push_back(at_edge);
  endfunction

  task automatic wait_chain();
    while (chain_queue.size() > 0) @(negedge clk);
    cycles(3);
  endtask

  always @(posedge drive_tick) begin
    logic [271:0] beat;
    int at_edge;
    if (chain_queue.size() > 0 && chain_edges[0] <= edge_count + 1) begin
      beat = chain_queue.pop_front();
      at_edge = chain_edges.pop_front();
      if (at_edge != 0 && at_edge != edge_count + 1) fail($sformatf("chain beat for edge %0d sent late", at_edge));
      chain_in_valid = 1'b1;
      {chain_in_hop, chain_in_bank, chain_in_addr, chain_in_data} = beat[270:0];
    end else begin
      chain_in_valid = chance(chain_noise_permille);
      chain_in_hop = chain_in_valid ? 4'(draw_range(chain_noise_hop, 15)) : 4'(draw());
      chain_in_bank = 1'(draw());
      chain_in_addr = 10'(draw());
      chain_in_data = draw_word();
    end
  end

  // Pass-through bus
  always @(posedge drive_tick) begin
    for (int i = 0; i < 32; i++) pt_in[32*i +: 32] = draw();
    pt_in[1039:1024] = 16'(draw());
  end

