`timescale 1ns/1ps

// Release 1.2 and the current RTL side by side on one random port stimulus
module lockstep_tb;

  localparam real PERIOD_NS = 0.938;
  localparam int HISTORY = 16;

  int seed = 1;
  int cycle_limit = 60000;
  string held_data = "check";

  // Clocks
  // axi_clk toggles on every rising clk edge, and the seed picks which edges it rises with
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int edge_count = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("held_data=%s", held_data));
    axi_clk = seed[0];
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) edge_count++;

  // Inputs, shared by both
  logic          rst_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic          chain_in_valid = 1'b0;
  logic [3:0]    chain_in_hop = '0;
  logic          chain_in_bank = 1'b0;
  logic [7:0]    chain_in_addr = '0;
  logic [255:0]  chain_in_data = '0;
  logic [1039:0] pt_in = '0;
  logic          act_valid = 1'b0;
  logic [255:0]  act_data = '0;
  logic          res_ready = 1'b0;
  logic          axi_awvalid = 1'b0;
  logic [7:0]    axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bready = 1'b0;
  logic          axi_arvalid = 1'b0;
  logic [7:0]    axi_araddr = '0;
  logic          axi_rready = 1'b0;

  // Outputs of the current RTL
  logic [15:0]   dut_scan_out;
  logic          dut_chain_out_valid;
  logic [3:0]    dut_chain_out_hop;
  logic          dut_chain_out_bank;
  logic [7:0]    dut_chain_out_addr;
  logic [255:0]  dut_chain_out_data;
  logic [1039:0] dut_pt_out;
  logic          dut_act_ready;
  logic          dut_res_valid;
  logic [127:0]  dut_res_data;
  logic          dut_axi_awready;
  logic          dut_axi_wready;
  logic          dut_axi_bvalid;
  logic [1:0]    dut_axi_bresp;
  logic          dut_axi_arready;
  logic          dut_axi_rvalid;
  logic [31:0]   dut_axi_rdata;
  logic [1:0]    dut_axi_rresp;

  // Outputs of release 1.2
  logic [15:0]   ref_scan_out;
  logic          ref_chain_out_valid;
  logic [3:0]    ref_chain_out_hop;
  logic          ref_chain_out_bank;
  logic [7:0]    ref_chain_out_addr;
  logic [255:0]  ref_chain_out_data;
  logic [1039:0] ref_pt_out;
  logic          ref_act_ready;
  logic          ref_res_valid;
  logic [127:0]  ref_res_data;
  logic          ref_axi_awready;
  logic          ref_axi_wready;
  logic          ref_axi_bvalid;
  logic [1:0]    ref_axi_bresp;
  logic          ref_axi_arready;
  logic          ref_axi_rvalid;
  logic [31:0]   ref_axi_rdata;
  logic [1:0]    ref_axi_rresp;

  oise_mxu dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (dut_scan_out),
    .chain_in_valid  (chain_in_valid),
    .chain_in_hop    (chain_in_hop),
    .chain_in_bank   (chain_in_bank),
    .chain_in_addr   (chain_in_addr),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (dut_chain_out_valid),
    .chain_out_hop   (dut_chain_out_hop),
    .chain_out_bank  (dut_chain_out_bank),
    .chain_out_addr  (dut_chain_out_addr),
    .chain_out_data  (dut_chain_out_data),
    .pt_in           (pt_in),
    .pt_out          (dut_pt_out),
    .act_valid       (act_valid),
    .act_ready       (dut_act_ready),
    .act_data        (act_data),
    .res_valid       (dut_res_valid),
    .res_ready       (res_ready),
    .res_data        (dut_res_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (dut_axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (dut_axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (dut_axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (dut_axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (dut_axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (dut_axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (dut_axi_rdata),
    .axi_rresp       (dut_axi_rresp)
  );

  oise_mxu_release_1_2 reference (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (ref_scan_out),
    .chain_in_valid  (chain_in_valid),
    .chain_in_hop    (chain_in_hop),
    .chain_in_bank   (chain_in_bank),
    .chain_in_addr   (chain_in_addr),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (ref_chain_out_valid),
    .chain_out_hop   (ref_chain_out_hop),
    .chain_out_bank  (ref_chain_out_bank),
    .chain_out_addr  (ref_chain_out_addr),
    .chain_out_data  (ref_chain_out_data),
    .pt_in           (pt_in),
    .pt_out          (ref_pt_out),
    .act_valid       (act_valid),
    .act_ready       (ref_act_ready),
    .act_data        (act_data),
    .res_valid       (ref_res_valid),
    .res_ready       (res_ready),
    .res_data        (ref_res_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (ref_axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (ref_axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (ref_axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (ref_axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (ref_axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (ref_axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (ref_axi_rdata),
    .axi_rresp       (ref_axi_rresp)
  );

  // Random numbers
  int unsigned random_state;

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

  // FP16 elements
  // Each data mode lasts a random number of beats. Non-finite elements are rare, so that most
  // tokens take the normal path, and a zero mode long enough for a whole token gives zero tokens.
  int data_mode = 0;
  int data_beats_left = 0;
  int exponent_low = 10;
  int exponent_high = 20;
  int tie_scale = 0;

  // Half-integers from -127 to 127 times 2^tie_scale. Beside an element of 127 x 2^tie_scale
  // they give r = 2^-tie_scale, so every odd one is an exact tie of the integer rounding.
  function automatic logic [15:0] half_integer(int twice, int scale);
    int magnitude;
    int top;
    if (twice == 0) return 16'h0000;
    magnitude = twice < 0 ? -twice : twice;
    top = 0;
    while ((magnitude >> (top + 1)) != 0) top++;
    return {twice < 0, 5'(top - 1 + 15 + scale), 10'((magnitude << (10 - top)) & 32'h3FF)};
  endfunction

  function automatic logic [15:0] draw_element();
    logic [15:0] element;
    element = 16'(draw());
    case (data_mode)
      0: element[14:10] = 5'(draw_range(exponent_low, exponent_high));
      1: element[14:10] = 5'(draw_range(0, 2));
      2: element[14:0] = '0;
      4: element = half_integer(draw_range(-254, 254), tie_scale);
      default: begin
        element[14:10] = 5'(draw_range(exponent_low, exponent_high));
        if (chance(2)) element[14:10] = 5'h1F;
      end
    endcase
    return element;
  endfunction

  function automatic logic [255:0] draw_beat();
    logic [255:0] beat;
    if (data_beats_left == 0) begin
      data_mode = draw_range(0, 9) < 5 ? 0 : draw_range(1, 4);
      tie_scale = draw_range(0, 2);
      data_beats_left = draw_range(16, 200);
      exponent_low = draw_range(0, 29);
      exponent_high = draw_range(exponent_low, 30);
    end
    data_beats_left--;
    for (int i = 0; i < 16; i++) beat[16*i +: 16] = draw_element();
    if (data_mode == 4) beat[16*draw_range(0, 15) +: 16] = half_integer(254, tie_scale);
    return beat;
  endfunction

  // Weight chain
  // Weight words take any bits. Scales are finite apart from a rare Inf or NaN.
  function automatic logic [255:0] draw_scales();
    logic [255:0] word;
    word = draw_word();
    for (int c = 0; c < 8; c++) begin
      word[16*c + 10 +: 5] = 5'(draw_range(5, 22));
      if (chance(15)) word[16*c + 10 +: 5] = 5'h1F;
    end
    return word;
  endfunction

  logic [271:0] chain_queue [$];

  function automatic void chain_push(int hop, int bank, int address, logic [255:0] data);
    chain_queue.push_back({3'b001, 4'(hop), 1'(bank), 8'(address), data});
  endfunction

  function automatic void chain_bank_load(int bank);
    for (int address = 0; address < 128; address++) chain_push(0, bank, address, draw_word());
    chain_push(0, bank, 128, draw_scales());
  endfunction

  // Stimulus state
  bit comparing = 1'b0;
  bit weights_loaded = 1'b0;
  int core_reset_left = 12;
  int axi_reset_left = 6;
  int act_mode = 0;
  int act_mode_left = 0;
  int ready_mode = 0;
  int ready_mode_left = 0;
  int stall_left = 0;
  int last_reset_edge = 0;
  int steered_reset_edge = -1;
  int scale_reload_edge = -1;

  // AXI master
  bit aw_done;
  bit w_done;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  int aw_delay;
  int w_delay;

  function automatic logic [7:0] draw_address();
    int pick;
    pick = draw_range(0, 99);
    if (pick < 35) return 8'h00;
    if (pick < 60) return 8'h04;
    if (pick < 85) return 8'h08;
    return 8'(draw());
  endfunction

  function automatic logic [31:0] draw_write_data(logic [7:0] address);
    int pick;
    pick = draw_range(0, 99);
    if (address == 8'h00 && pick < 70) return 32'(256 * draw_range(1, 4));
    if (address == 8'h00 && pick < 85) return 32'(16 * draw_range(16, 64));
    if (address == 8'h04 && pick < 90) return 32'(draw_range(0, 1));
    if (address == 8'h08 && pick < 90) return 32'(draw_range(0, 7));
    return draw();
  endfunction

  // Transfers seen at the last probe, that is at the edge just taken
  bit act_transfer;
  bit res_transfer;
  bit aw_transfer;
  bit w_transfer;
  bit b_transfer;
  bit b_refused;
  bit ar_transfer;
  bit r_transfer;
  bit axi_edge_taken = 1'b0;
  // axi_aresetn as the last axi_clk edge sampled it, which the pin register holds
  bit axi_reset_sampled_low = 1'b1;
  int count_axi_reset_responses_held = 0;

  // Counts
  int count_cycles = 0;
  int count_beats = 0;
  int count_tokens = 0;
  int count_length [4];
  int count_other_length = 0;
  int count_bank [2];
  int count_results = 0;
  int count_core_resets = 0;
  int count_core_resets_steered = 0;
  int count_core_resets_held_last = 0;
  int count_core_resets_result_entry = 0;
  int count_axi_resets = 0;
  int count_chain_beats = 0;
  int count_writes = 0;
  int count_write_responses = 0;
  int count_reads = 0;
  int count_read_responses = 0;
  int count_axi_refused = 0;
  int count_reference_data_changes = 0;
  int first_reference_data_change = 0;
  int count_current_data_changes = 0;
  int first_current_data_change = 0;
  int core_reset_low_edge = -10;

  // Reset and port history for the mismatch report
  string history [$];

  // Drive, once per cycle after the falling edge
  always @(negedge clk) begin
    bit axi_edge_next;
    axi_edge_next = (axi_clk == 1'b0);

    // Core reset pulses, random and steered
    // Random pulses wait for the first load of both banks, so that no weight stays unknown
    if (core_reset_left > 0) begin
      core_reset_left--;
    end else if (weights_loaded) begin
      if (chance(1) && chance(700)) begin
        core_reset_left = draw_range(1, 4);
      end else if (edge_count - last_reset_edge > 250) begin
        // Steered pulses land while a last beat is held or a few edges before a result enters
        // the queue, the cases the locked bench can't reach
        if (act_valid && !ref_act_ready && reference.u_act_in.last_next && chance(40)) begin
          core_reset_left = chance(500) ? 1 : draw_range(1, 4);
          count_core_resets_steered++;
        end else if (steered_reset_edge == edge_count + 1) begin
          core_reset_left = chance(500) ? 1 : draw_range(1, 4);
          count_core_resets_steered++;
        end
      end
      if (core_reset_left > 0) begin
        count_core_resets++;
        last_reset_edge = edge_count;
      end
    end
    // Software reloads both banks' scales once a core reset is over, since the reset clears them
    if (!rst_n && core_reset_left == 0) scale_reload_edge = edge_count + 4;
    if (edge_count == scale_reload_edge) begin
      chain_queue.push_front({3'b001, 4'd0, 1'b1, 8'd128, draw_scales()});
      chain_queue.push_front({3'b001, 4'd0, 1'b0, 8'd128, draw_scales()});
    end
    rst_n = core_reset_left == 0;

    // AXI reset pulses of 1 to 4 axi_clk cycles, changed only after an axi_clk edge
    if (axi_edge_taken) begin
      if (axi_reset_left > 0) begin
        axi_reset_left--;
      end else if (weights_loaded && chance(2)) begin
        axi_reset_left = draw_range(1, 4);
        count_axi_resets++;
      end
      axi_aresetn = axi_reset_left == 0;
    end

    // Activation stream
    if (act_transfer) begin
      act_valid = 1'b0;
      count_beats++;
    end
    if (act_mode_left == 0) begin
      act_mode = draw_range(0, 3);
      act_mode_left = draw_range(100, 3000);
    end
    act_mode_left--;
    if (count_chain_beats >= 258 && chain_queue.size() == 0) weights_loaded = 1'b1;
    if (!act_valid && weights_loaded) begin
      case (act_mode)
        0, 1: act_valid = 1'b1;
        2: act_valid = chance(700);
        default: act_valid = chance(200);
      endcase
      if (act_valid) act_data = draw_beat();
    end

    // Result port
    if (res_transfer) count_results++;
    if (ready_mode_left == 0) begin
      ready_mode = draw_range(0, 4);
      ready_mode_left = draw_range(100, 3000);
    end
    ready_mode_left--;
    case (ready_mode)
      0, 1: res_ready = 1'b1;
      2: res_ready = chance(500);
      3: res_ready = !res_ready;
      default: begin
        if (stall_left == 0) stall_left = draw_range(20, 600);
        stall_left--;
        res_ready = stall_left < 4;
      end
    endcase

    // Weight chain. Between queued beats the chain carries beats for instances further south.
    if (comparing && chain_queue.size() == 0) begin
      if (chance(2)) begin
        chain_bank_load(draw_range(0, 1));
      end else if (chance(10)) begin
        repeat (draw_range(1, 8)) begin
          int address;
          address = chance(200) ? 128 : chance(100) ? draw_range(129, 255) : draw_range(0, 127);
          chain_push(0, draw_range(0, 1), address, address == 128 ? draw_scales() : draw_word());
        end
      end
    end
    if (chain_queue.size() > 0 && chance(800)) begin
      logic [271:0] beat;
      beat = chain_queue.pop_front();
      {chain_in_valid, chain_in_hop, chain_in_bank, chain_in_addr, chain_in_data} = beat[269:0];
      count_chain_beats++;
    end else begin
      chain_in_valid = chance(100);
      chain_in_hop = chain_in_valid ? 4'(draw_range(1, 15)) : 4'(draw());
      chain_in_bank = 1'(draw());
      chain_in_addr = 8'(draw());
      chain_in_data = draw_word();
    end

    // Write-back bus and scan inputs
    for (int i = 0; i < 32; i++) pt_in[32*i +: 32] = draw();
    pt_in[1039:1024] = 16'(draw());
    scan_in = 16'(draw());

    // AXI master, one write and one read at a time, all changes after an axi_clk edge.
    // An AXI reset withdraws every request and response, so the master starts afresh after it.
    if (axi_edge_taken) begin
      if (aw_transfer) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_transfer) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (write_open && aw_done && w_done && (aw_transfer || w_transfer)) count_writes++;
      if (b_transfer) begin
        write_open = 1'b0;
        count_write_responses++;
        if (b_refused) count_axi_refused++;
      end
      if (ar_transfer) begin
        axi_arvalid = 1'b0;
        count_reads++;
      end
      if (r_transfer) begin
        read_open = 1'b0;
        count_read_responses++;
      end

      if (!axi_aresetn) begin
        write_open = 1'b0;
        read_open = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end else if (comparing) begin
        if (!write_open && chance(300)) begin
          write_open = 1'b1;
          aw_done = 1'b0;
          w_done = 1'b0;
          aw_delay = chance(600) ? 0 : draw_range(1, 3);
          w_delay = chance(600) ? 0 : draw_range(1, 3);
          axi_awaddr = draw_address();
          axi_wdata = draw_write_data(axi_awaddr);
          axi_wstrb = chance(850) ? 4'hF : 4'(draw());
        end else if (write_open) begin
          if (!aw_done && !axi_awvalid && aw_delay > 0) aw_delay--;
          if (!w_done && !axi_wvalid && w_delay > 0) w_delay--;
        end
        if (write_open && !aw_done && aw_delay == 0) axi_awvalid = 1'b1;
        if (write_open && !w_done && w_delay == 0) axi_wvalid = 1'b1;
        if (!read_open && chance(300)) begin
          read_open = 1'b1;
          axi_arvalid = 1'b1;
          axi_araddr = draw_address();
        end
      end
      axi_bready = chance(700);
      axi_rready = chance(700);
    end

    // Probe, late in the cycle
    #(PERIOD_NS / 4.0);
    if (comparing) compare();
    axi_edge_taken = axi_edge_next;
    if (axi_edge_next) axi_reset_sampled_low = !axi_aresetn;
    act_transfer = act_valid && ref_act_ready;
    res_transfer = ref_res_valid && res_ready;
    aw_transfer = axi_edge_next && axi_awvalid && ref_axi_awready;
    w_transfer = axi_edge_next && axi_wvalid && ref_axi_wready;
    b_transfer = axi_edge_next && ref_axi_bvalid && axi_bready;
    b_refused = b_transfer && ref_axi_bresp != 2'b00;
    ar_transfer = axi_edge_next && axi_arvalid && ref_axi_arready;
    r_transfer = axi_edge_next && ref_axi_rvalid && axi_rready;
    if (reference.u_act_in.accept_first && act_valid && ref_act_ready) count_tokens++;
    if (reference.u_act_in.beat_last === 1'b1) begin
      if (reference.u_act_in.fill_beats inside {16, 32, 48, 64}) begin
        count_length[reference.u_act_in.fill_beats / 16 - 1]++;
      end else begin
        count_other_length++;
      end
      count_bank[reference.u_act_in.fill_bank]++;
    end
    // The rescaler starts 13 edges before its result enters the queue
    if (reference.rescale_start && steered_reset_edge < edge_count && chance(400)) begin
      steered_reset_edge = edge_count + 14 - draw_range(0, 4);
    end
  end

  // Comparison
  logic [127:0] dut_res_data_last;
  logic [127:0] ref_res_data_last;
  bit held_last_at_reset = 1'b0;

  function automatic string hex(logic [1039:0] value, int width);
    string text;
    text = "";
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--) begin
      text = {text, $sformatf("%h", value[4*nibble +: 4])};
    end
    return text;
  endfunction

  task automatic mismatch(string port, int width, string first_name, logic [1039:0] first,
                         string second_name, logic [1039:0] second, string rule, string verdict = "differs");
    $display("MISMATCH before edge %0d on %s (%s)", edge_count + 1, port, rule);
    $display("  %s %0d'h%s", first_name, width, hex(first, width));
    $display("  %s %0d'h%s", second_name, width, hex(second, width));
    $display("  cycles before each edge: rst_n axi_aresetn act_valid act_ready res_valid res_ready, release 1.2's queue entry, axi_clk edge");
    $display("  (act_ready and res_valid as current/release 1.2)");
    foreach (history[i]) $display("    %s", history[i]);
    $error("lockstep mismatch");
    $display("LOCKSTEP FAIL: %s %s before edge %0d (seed %0d)", port, verdict, edge_count + 1, seed);
    $finish;
  endtask

  task automatic compare_port(string port, int width, logic [1039:0] current, logic [1039:0] release_value);
    if (current !== release_value) mismatch(port, width, "current", current, "release 1.2", release_value, "every cycle");
  endtask

  task automatic expect_low(string port, int width, logic [1039:0] current);
    if (current !== '0) mismatch(port, width, "current", current, "expected", '0,
      "low from the axi_clk edge that samples axi_aresetn low", "is not low in an AXI reset");
  endtask

  task automatic compare();
    history.push_back($sformatf("%0d: %b %b %b %b/%b %b/%b %b %b %b", edge_count + 1, rst_n, axi_aresetn, act_valid,
      dut_act_ready, ref_act_ready, dut_res_valid, ref_res_valid, res_ready, reference.result_valid, axi_clk == 1'b0));
    if (history.size() > HISTORY) void'(history.pop_front());
    count_cycles++;

    compare_port("scan_out", 16, dut_scan_out, ref_scan_out);
    compare_port("chain_out_valid", 1, dut_chain_out_valid, ref_chain_out_valid);
    compare_port("chain_out_hop", 4, dut_chain_out_hop, ref_chain_out_hop);
    compare_port("chain_out_bank", 1, dut_chain_out_bank, ref_chain_out_bank);
    compare_port("chain_out_addr", 8, dut_chain_out_addr, ref_chain_out_addr);
    compare_port("chain_out_data", 256, dut_chain_out_data, ref_chain_out_data);
    compare_port("pt_out", 1040, dut_pt_out, ref_pt_out);
    compare_port("act_ready", 1, dut_act_ready, ref_act_ready);
    compare_port("res_valid", 1, dut_res_valid, ref_res_valid);
    compare_port("axi_awready", 1, dut_axi_awready, ref_axi_awready);
    compare_port("axi_wready", 1, dut_axi_wready, ref_axi_wready);
    compare_port("axi_arready", 1, dut_axi_arready, ref_axi_arready);

    // The one intended difference: from the axi_clk edge that first samples axi_aresetn low the
    // current RTL holds both response valids, and with them the response fields, low (AXI reset
    // rule), where release 1.2 drops them one axi_clk edge later. Elsewhere they are compared.
    if (axi_reset_sampled_low) begin
      if (ref_axi_bvalid === 1'b1 || ref_axi_rvalid === 1'b1) count_axi_reset_responses_held++;
      expect_low("axi_bvalid", 1, dut_axi_bvalid);
      expect_low("axi_bresp", 2, dut_axi_bresp);
      expect_low("axi_rvalid", 1, dut_axi_rvalid);
      expect_low("axi_rdata", 32, dut_axi_rdata);
      expect_low("axi_rresp", 2, dut_axi_rresp);
    end else begin
      compare_port("axi_bvalid", 1, dut_axi_bvalid, ref_axi_bvalid);
      compare_port("axi_bresp", 2, dut_axi_bresp, ref_axi_bresp);
      compare_port("axi_rvalid", 1, dut_axi_rvalid, ref_axi_rvalid);
      compare_port("axi_rdata", 32, dut_axi_rdata, ref_axi_rdata);
      compare_port("axi_rresp", 2, dut_axi_rresp, ref_axi_rresp);
    end

    // res_data carries a result only while res_valid is high
    if (ref_res_valid === 1'b1 && dut_res_data !== ref_res_data) begin
      mismatch("res_data", 128, "current", dut_res_data, "release 1.2", ref_res_data, "while res_valid is high");
    end

    // Between results res_data holds, on the current RTL. Release 1.2 can load a dropped
    // result at a core reset, so there it is only counted, and +held_data=count does the same
    // for an RTL that still has that fault.
    if (dut_res_valid !== 1'b1 && dut_res_data !== dut_res_data_last) begin
      if (held_data == "count") begin
        if (count_current_data_changes == 0) first_current_data_change = edge_count + 1;
        count_current_data_changes++;
      end else begin
        mismatch("res_data", 128, "current", dut_res_data, "current, cycle before", dut_res_data_last,
          "held while res_valid is low", "changed while res_valid was low");
      end
    end
    if (ref_res_valid !== 1'b1 && ref_res_data !== ref_res_data_last) begin
      if (count_reference_data_changes == 0) first_reference_data_change = edge_count + 1;
      count_reference_data_changes++;
    end
    dut_res_data_last = dut_res_data;
    ref_res_data_last = ref_res_data;

    // Reset cases of interest, counted at the first edge that samples rst_n low
    if (!rst_n && core_reset_low_edge < last_reset_edge) begin
      core_reset_low_edge = edge_count + 1;
      if (act_valid && !ref_act_ready && reference.u_act_in.last_next) count_core_resets_held_last++;
    end
    if (reference.result_valid === 1'b1 && edge_count + 1 - core_reset_low_edge inside {[1:2]}) begin
      count_core_resets_result_entry++;
    end
  endtask

  // Run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    repeat (8) void'(draw());

    // Both resets from power-up, then released
    wait (rst_n && axi_aresetn);
    @(negedge clk);
    dut_res_data_last = dut_res_data;
    ref_res_data_last = ref_res_data;
    comparing = 1'b1;

    // Both banks loaded once before the first token
    repeat (4) @(negedge clk);
    chain_bank_load(0);
    chain_bank_load(1);

    while (count_cycles < cycle_limit) @(negedge clk);
    #(PERIOD_NS / 2.0);

    $display("cycles %0d, beats %0d, tokens %0d, results %0d", count_cycles, count_beats, count_tokens, count_results);
    $display("tokens closed by length: 256 %0d, 512 %0d, 768 %0d, 1024 %0d, other %0d; on bank 0 %0d, bank 1 %0d",
      count_length[0], count_length[1], count_length[2], count_length[3], count_other_length, count_bank[0], count_bank[1]);
    $display("core resets %0d (steered %0d, with a last beat held %0d, with a result entering within two edges %0d)",
      count_core_resets, count_core_resets_steered, count_core_resets_held_last, count_core_resets_result_entry);
    $display("AXI resets %0d (cycles in which release 1.2 still presented a response after axi_aresetn was sampled low %0d)",
      count_axi_resets, count_axi_reset_responses_held);
    $display("AXI writes %0d (responses %0d, SLVERR %0d), reads %0d (responses %0d)",
      count_writes, count_write_responses, count_axi_refused, count_reads, count_read_responses);
    $display("chain beats consumed or passed %0d", count_chain_beats);
    $display("release 1.2 changed res_data while res_valid was low in %0d cycles, first before edge %0d",
      count_reference_data_changes, first_reference_data_change);
    if (held_data == "count") begin
      $display("the current RTL changed res_data while res_valid was low in %0d cycles, first before edge %0d",
        count_current_data_changes, first_current_data_change);
    end
    if (count_results == 0 || count_core_resets == 0 || count_axi_resets == 0) begin
      $error("lockstep run too short");
      $display("LOCKSTEP FAIL: the run reached no result, core reset or AXI reset (seed %0d)", seed);
    end else begin
      $display("LOCKSTEP PASS (seed %0d)", seed);
    end
    $finish;
  end

endmodule
