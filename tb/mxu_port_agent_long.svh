`ifndef MXU_PORT_AGENT_LONG_SVH
`define MXU_PORT_AGENT_LONG_SVH

// Activation, result and register ports of one long-token Oise-MXU instance, with their drivers
// and checkers. Engines drive at drive_tick (just after the falling clock edge) and every check
// samples at probe, a quarter period before the next rising edge, so nothing races with the
// design's own registers.
interface mxu_port_agent_long (input logic clk, input logic axi_clk, input logic drive_tick, input logic probe);

  localparam int MAX_BEATS = 16384;
  localparam int MAX_TOKENS = 512;
  localparam int MAX_SERIALS = 1024;
  localparam int MAX_CHAIN = 1100;
  localparam int MIN_LENGTH = 256;
  localparam int MAX_LENGTH = 4096;
  localparam int LONG_IMAGE_BEATS = 1026;
  localparam int RELEASE13_IMAGE_BEATS = 258;
  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_ZERO = 1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int RESPONSE_LOST = -1;
  localparam logic [7:0] TOKEN_LEN = 8'h00;
  localparam logic [7:0] BANK = 8'h04;

  // Ports
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [255:0] act_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  string name = "dut";
  int errors = 0;
  int edge_count = 0;

  always @(posedge clk) edge_count++;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s edge %0d: %s", name, edge_count + 1, message);
  endfunction

  // axi_clk rises together with the coming clk edge when it is low now
  function automatic bit axi_edge_next();
    return axi_clk == 1'b0;
  endfunction

  // Random numbers (xorshift, so every simulator draws the same sequence)
  int unsigned random_state = 32'h2545_F491;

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

  // Case vectors
  logic [255:0] beats [MAX_BEATS];
  logic [31:0]  meta [MAX_TOKENS];
  logic [127:0] expected [MAX_TOKENS];
  logic [271:0] weights [MAX_CHAIN];
  logic [271:0] reload [MAX_CHAIN];
  logic [271:0] release13_beats [MAX_CHAIN];
  int           beat_offset [MAX_TOKENS];
  int token_count = 0;
  int beat_count = 0;
  int weight_count = 0;
  int reload_count = 0;

  function automatic int token_length(int token);
    return int'(meta[token][12:0]);
  endfunction

  function automatic int token_beats(int token);
    return int'(meta[token][12:0]) / 16;
  endfunction

  function automatic int token_bank(int token);
    return int'(meta[token][16]);
  endfunction

  // Chain beats are {1'b0, hop[3:0], bank, addr[9:0], data[255:0]} here. Release 1.3's case files
  // hold 8-bit addresses, which mean the same with addr[9:8] at 0.
  function automatic logic [271:0] widen_beat(logic [271:0] beat);
    return {1'b0, beat[268:265], beat[264], 2'b00, beat[263:0]};
  endfunction

  function automatic int count_beats(ref logic [271:0] image [MAX_CHAIN]);
    int count;
    count = 0;
    while (count < MAX_CHAIN && image[count][271] === 1'b0) count++;
    return count;
  endfunction

  task automatic clear_cases();
    for (int i = 0; i < MAX_TOKENS; i++) begin
      meta[i] = '1;
      expected[i] = '1;
    end
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = '1;
    token_count = 0;
    beat_count = 0;
  endtask

  task automatic load_case(string case_name);
    int first;
    clear_cases();
    append_case(case_name, first);
  endtask

  // A release 1.3 case from tests/cases/, whose chain beats replace the old ones
  task automatic append_case(input string case_name, output int first);
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < MAX_CHAIN; i++) release13_beats[i] = '1;
    $readmemh({folder, "weights.hex"}, release13_beats);
    for (int i = 0; i < MAX_CHAIN; i++) weights[i] = '1;
    weight_count = 0;
    while (weight_count < MAX_CHAIN && release13_beats[weight_count][271:269] === 3'b000) begin
      weights[weight_count] = widen_beat(release13_beats[weight_count]);
      weight_count++;
    end
    if (weight_count != RELEASE13_IMAGE_BEATS)
      fail($sformatf("case %s has %0d chain beats, not %0d", case_name, weight_count, RELEASE13_IMAGE_BEATS));
    read_tokens(folder, case_name, first);
  endtask

  // A case of the derivative from tests/cases_long/. Every one reads the shared banks, which take
  // the place of the old chain beats, and bank 1's second image.
  task automatic append_long_case(input string case_name, output int first);
    for (int i = 0; i < MAX_CHAIN; i++) begin
      weights[i] = '1;
      reload[i] = '1;
    end
    $readmemh("tests/cases_long/banks/weights.hex", weights);
    $readmemh("tests/cases_long/banks/reload.hex", reload);
    weight_count = count_beats(weights);
    reload_count = count_beats(reload);
    if (weight_count != LONG_IMAGE_BEATS || reload_count != LONG_IMAGE_BEATS / 2)
      fail($sformatf("shared banks have %0d and %0d chain beats, not %0d and %0d", weight_count, reload_count,
                     LONG_IMAGE_BEATS, LONG_IMAGE_BEATS / 2));
    read_tokens({"tests/cases_long/", case_name, "/"}, case_name, first);
  endtask

  // Adds a case's tokens behind those already loaded. A missing or short file leaves the fill
  // pattern in place, which the counts below catch.
  task automatic read_tokens(input string folder, input string case_name, output int first);
    int needed;
    $readmemh({folder, "meta.hex"}, meta, token_count);
    $readmemh({folder, "results.hex"}, expected, token_count);
    $readmemh({folder, "tokens.hex"}, beats, beat_count);

    first = token_count;
    needed = beat_count;
    while (token_count < MAX_TOKENS && meta[token_count] !== '1) begin
      beat_offset[token_count] = needed;
      if (token_length(token_count) < MIN_LENGTH || token_length(token_count) > MAX_LENGTH
          || token_length(token_count) % 16 != 0)
        fail($sformatf("case %s token %0d has length %0d", case_name, token_count - first, token_length(token_count)));
      if (expected[token_count] === '1)
        fail($sformatf("case %s has no result for token %0d", case_name, token_count - first));
      needed += token_beats(token_count);
      token_count++;
    end
    if (token_count == first) fail($sformatf("case %s has no tokens", case_name));
    if (needed == beat_count || needed >= MAX_BEATS || beats[needed - 1] === '1 || beats[needed] !== '1)
      fail($sformatf("case %s has not exactly %0d activation beats", case_name, needed - beat_count));
    beat_count = needed;
  endtask

  task automatic load_reload(string case_name);
    for (int i = 0; i < MAX_CHAIN; i++) begin
      reload[i] = '1;
      release13_beats[i] = '1;
    end
    $readmemh({"tests/cases/", case_name, "/reload.hex"}, release13_beats);
    reload_count = 0;
    while (reload_count < MAX_CHAIN && release13_beats[reload_count][271:269] === 3'b000) begin
      reload[reload_count] = widen_beat(release13_beats[reload_count]);
      reload_count++;
    end
    if (reload_count == 0) fail($sformatf("case %s has no reload beats", case_name));
  endtask

  // First token of a loaded case with the given length and bank that is not read from the reload,
  // or -1
  function automatic int find_token(int length, int bank, int from_token = 0);
    for (int token = from_token; token < token_count; token++)
      if (token_length(token) == length && token_bank(token) == bank && !meta[token][20]) return token;
    return -1;
  endfunction

  // Token of one repeated element with one other element, made up by the bench
  function automatic int add_uniform_token(int length, int bank, logic [15:0] fill, logic [15:0] odd,
                                           logic [127:0] result, logic [31:0] flags, int odd_index = 0);
    int token;
    token = token_count;
    beat_offset[token] = beat_count;
    for (int beat = 0; beat < length / 16; beat++) begin
      beats[beat_count] = {16{fill}};
      if (beat == odd_index / 16) beats[beat_count][16 * (odd_index % 16) +: 16] = odd;
      beat_count++;
    end
    meta[token] = flags | (32'(bank) << 16) | 32'(length);
    expected[token] = result;
    token_count++;
    return token;
  endfunction

  // Tokens sent, one serial number each, and the driver's place in the stream
  int current = -1;
  int current_beat = 0;
  int gap_left = 0;
  bit presenting = 1'b0;
  int gap_permille = 0;
  int gap_longest = 1;
  int abort_edge = -1;
  int serial_count = 0;
  int serial_token [MAX_SERIALS];
  int serial_expect [MAX_SERIALS];
  int serial_start [MAX_SERIALS];
  int serial_hold [MAX_SERIALS];
  int serial_first [MAX_SERIALS];
  int serial_last [MAX_SERIALS];
  int serial_present [MAX_SERIALS];
  int serial_taken [MAX_SERIALS];
  bit serial_dropped [MAX_SERIALS];
  int send_queue [$];
  int pending [$];

  // Queues a token. start_edge is the earliest edge of its first beat, hold_edge that of its last.
  function automatic int send(int token, int expect_kind = EXPECT_EXACT, int start_edge = 0, int hold_edge = 0);
    int serial;
    serial = serial_count++;
    serial_token[serial] = token;
    serial_expect[serial] = expect_kind;
    serial_start[serial] = start_edge;
    serial_hold[serial] = hold_edge;
    serial_first[serial] = 0;
    serial_last[serial] = 0;
    serial_present[serial] = 0;
    serial_taken[serial] = 0;
    serial_dropped[serial] = 1'b0;
    send_queue.push_back(serial);
    return serial;
  endfunction

  function automatic bit serial_done(int serial);
    return serial_taken[serial] != 0 || serial_dropped[serial];
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && current < 0 && pending.size() == 0;
  endfunction

  // Quantization latency as the specification derives it from the ports
  function automatic int latency(int serial);
    return serial_present[serial] - serial_last[serial] - token_beats(serial_token[serial]) - 15;
  endfunction

  // Activation driver
  always @(posedge drive_tick) begin
    int serial;
    int token;
    if (abort_edge == edge_count) begin
      if (current >= 0) serial_dropped[current] = 1'b1;
      current = -1;
      presenting = 1'b0;
    end

    if (current < 0 && send_queue.size() > 0) begin
      serial = send_queue[0];
      if (serial_start[serial] <= edge_count + 1) begin
        current = send_queue.pop_front();
        current_beat = 0;
        gap_left = 0;
      end
    end

    if (current >= 0 && !presenting) begin
      token = serial_token[current];
      if (gap_left > 0)
        gap_left--;
      else if (!(current_beat == token_beats(token) - 1 && edge_count + 1 < serial_hold[current])) begin
        act_data = beats[beat_offset[token] + current_beat];
        presenting = 1'b1;
      end
    end

    act_valid = presenting;
    if (!presenting) act_data = draw_word();
  end

  // act_ready as seen before each edge, with the position of the beat due there
  localparam int MAX_EDGES = 131072;
  localparam int FIRST_BEAT = 0;
  localparam int MIDDLE_BEAT = 1;
  localparam int LAST_BEAT = 2;
  bit       ready_log [MAX_EDGES];
  byte      position_log [MAX_EDGES];
  int       serial_log [MAX_EDGES];
  bit       act_checks = 1'b0;
  int       core_quiet_from = -1;
  int       core_quiet_to = -1;

  function automatic int beat_position();
    if (current < 0 || current_beat == 0) return FIRST_BEAT;
    if (current_beat == token_beats(serial_token[current]) - 1) return LAST_BEAT;
    return MIDDLE_BEAT;
  endfunction

  always @(posedge probe) begin
    int token;
    int next;
    next = edge_count + 1;
    if (next < MAX_EDGES) begin
      ready_log[next] = act_ready === 1'b1;
      position_log[next] = byte'(beat_position());
      serial_log[next] = current;
    end
    if (act_checks && !(next >= core_quiet_from && next <= core_quiet_to)) begin
      if (act_ready !== 1'b0 && act_ready !== 1'b1) fail("act_ready unknown");
      else if (beat_position() == MIDDLE_BEAT && act_ready !== 1'b1) fail("act_ready low inside a token");
    end
    if (presenting && act_ready === 1'b1) begin
      token = serial_token[current];
      if (current_beat == 0) begin
        serial_first[current] = edge_count + 1;
        pending.push_back(current);
      end
      current_beat++;
      presenting = 1'b0;
      if (current_beat == token_beats(token)) begin
        serial_last[current] = edge_count + 1;
        current = -1;
      end else if (chance(gap_permille)) begin
        gap_left = draw_range(1, gap_longest);
      end
    end
  end

  // Result ready
  bit res_enable = 1'b0;
  int res_stall_permille = 0;
  int res_stall_longest = 1;
  int res_stall_left = 0;

  always @(posedge drive_tick) begin
    if (res_stall_left > 0) begin
      res_stall_left--;
      res_ready = 1'b0;
    end else if (res_enable && chance(res_stall_permille)) begin
      res_stall_left = draw_range(0, res_stall_longest - 1);
      res_ready = 1'b0;
    end else begin
      res_ready = res_enable;
    end
  end

  // Result checks
  bit result_checks = 1'b0;
  int flush_edge = -1;
  int reset_quiet_from = -1;
  int reset_quiet_to = -1;
  bit res_shown_once = 1'b0;
  logic [127:0] res_shown = '0;
  bit res_was_valid = 1'b0;
  bit res_was_taken = 1'b0;
  int res_present_edge = 0;
  int results_taken = 0;

  function automatic void take_result(int edge_number);
    int serial;
    int token;
    if (pending.size() == 0) begin
      fail($sformatf("result %h with no token in flight", res_data));
      return;
    end
    serial = pending.pop_front();
    token = serial_token[serial];
    serial_present[serial] = res_present_edge;
    serial_taken[serial] = edge_number;
    results_taken++;
    if (serial_expect[serial] == EXPECT_ZERO) begin
      for (int channel = 0; channel < 8; channel++)
        if (res_data[16*channel +: 15] !== 15'd0)
          fail($sformatf("token %0d channel %0d: %h, expected a zero", token, channel, res_data[16*channel +: 16]));
    end else if (res_data !== expected[token]) begin
      for (int channel = 0; channel < 8; channel++)
        if (res_data[16*channel +: 16] !== expected[token][16*channel +: 16])
          fail($sformatf("token %0d channel %0d: %h, expected %h", token, channel,
                         res_data[16*channel +: 16], expected[token][16*channel +: 16]));
    end
  endfunction

  always @(posedge probe) begin
    int next;
    bit quiet;
    next = edge_count + 1;
    quiet = next >= reset_quiet_from && next <= reset_quiet_to;
    if (flush_edge == next) begin
      while (pending.size() > 0) serial_dropped[pending.pop_front()] = 1'b1;
    end

    if (result_checks) begin
      if (res_valid === 1'b1 && (!res_was_valid || res_was_taken)) res_present_edge = next - 1;
      if (res_was_valid && !res_was_taken && !quiet) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the result was taken");
        else if (res_data !== res_shown)
          fail($sformatf("res_data changed from %h to %h while stalled", res_shown, res_data));
      end
      if (res_valid !== 1'b1 && res_shown_once && res_data !== res_shown)
        fail($sformatf("res_data changed from %h to %h while res_valid is low", res_shown, res_data));
      if (res_valid === 1'b1 && res_ready === 1'b1) take_result(next);
      if (res_valid === 1'b1) begin
        res_shown = res_data;
        res_shown_once = 1'b1;
      end
      res_was_valid = res_valid === 1'b1;
      res_was_taken = res_was_valid && res_ready === 1'b1;
    end
  end

  // act_ready against the buffer rule and the last-beat hold, from the result edges R seen with
  // res_ready high. A token holds a buffer from S to R - 22 and reads at R - n - 21 to R - 22.
  function automatic int judge_act_ready(int from_edge, int to_edge);
    int held;
    int ahead;
    int first_read;
    int last_read;
    int serial;
    bit want;
    int judged;
    judged = 0;
    for (int edge_number = from_edge; edge_number <= to_edge && edge_number < MAX_EDGES; edge_number++) begin
      if (position_log[edge_number] == MIDDLE_BEAT) continue;
      serial = serial_log[edge_number];
      if (position_log[edge_number] == FIRST_BEAT) begin
        held = 0;
        for (int other = 0; other < serial_count; other++)
          if (serial_first[other] != 0 && serial_first[other] <= edge_number - 1
              && serial_present[other] - 22 > edge_number) held++;
        want = held < 3;
      end else begin
        ahead = 0;
        for (int other = 0; other < serial; other++) begin
          if (serial_dropped[other] || serial_first[other] == 0) continue;
          last_read = serial_present[other] - 22;
          first_read = last_read - token_beats(serial_token[other]) + 1;
          if (first_read <= edge_number) first_read = edge_number + 1;
          if (last_read >= first_read) ahead += last_read - first_read + 1;
        end
        want = ahead <= 21;
      end
      if (ready_log[edge_number] != want && errors < 40)
        fail($sformatf("act_ready %b before edge %0d at a %s beat, expected %b",
                       ready_log[edge_number], edge_number,
                       position_log[edge_number] == FIRST_BEAT ? "first" : "last", want));
      judged++;
    end
    return judged;
  endfunction

  // STATUS.DONE as it stands after each edge, kept from what the ports show: set at the edge of a
  // result transfer, cleared at clk edge A + 3 by a write accepted at A with wstrb[0] high and a 1
  // in bit 2 (a set at that edge wins), and cleared by a core reset. Every STATUS read is judged
  // against it.
  localparam logic [7:0] STATUS = 8'h08;
  localparam int DONE = 2;
  bit done_after [MAX_EDGES];
  int done_clears [$];

  // A read accepted at edge A sees the core's bits as they stand after edge A - 1
  function automatic bit done_seen(int accept_edge);
    if (accept_edge < 1 || accept_edge > MAX_EDGES) return 1'b0;
    return done_after[accept_edge - 1];
  endfunction

  // AXI4-Lite master
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;
  int bready_wait = 0;
  int rready_wait = 0;
  int address_delay = 0;
  int data_delay = 0;
  int axi_limit = 400;
  int axi_aborts = 0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  int write_accept_edge = 0;
  int read_accept_edge = 0;

  // Returns the response, or RESPONSE_LOST when an AXI reset took the transfer away. The address
  // and data go out address_delay and data_delay cycles after the call.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] enables,
                           output int response);
    bit address_done;
    bit data_done;
    bit taken;
    int waited;
    int aborts;
    int hold;
    while (write_lock) @(negedge clk);
    write_lock = 1'b1;
    aborts = axi_aborts;
    response = RESPONSE_LOST;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      if (!address_done && waited >= address_delay) begin
        axi_awaddr = address;
        axi_awvalid = 1'b1;
      end
      if (!data_done && waited >= data_delay) begin
        axi_wdata = data;
        axi_wstrb = enables;
        axi_wvalid = 1'b1;
      end
      @(posedge probe);
      if (axi_edge_next()) begin
        if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
        if (address_done && data_done) write_accept_edge = edge_count + 1;
      end
      @(negedge clk);
      if (address_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 8'(draw());
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
        axi_wdata = draw();
        axi_wstrb = 4'(draw());
      end
      if (address_done && data_done) break;
      waited++;
      if (waited > axi_limit) begin
        fail($sformatf("write to %h never accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        write_lock = 1'b0;
        return;
      end
    end
    writes_accepted++;
    if (address == STATUS && enables[0] && data[DONE]) done_clears.push_back(write_accept_edge);

    hold = bready_wait;
    axi_bready = hold == 0;
    taken = 1'b0;
    waited = 0;
    while (!taken) begin
      @(posedge probe);
      if (axi_edge_next() && axi_bvalid === 1'b1) begin
        if (axi_bready) begin
          taken = 1'b1;
          response = int'(axi_bresp);
        end else if (hold > 0) begin
          hold--;
        end
      end
      @(negedge clk);
      if (axi_aborts != aborts) break;
      if (hold == 0) axi_bready = 1'b1;
      waited++;
      if (waited > axi_limit) begin
        fail($sformatf("no write response for %h", address));
        break;
      end
    end
    axi_bready = 1'b0;
    write_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int response);
    bit taken;
    int waited;
    int aborts;
    int hold;
    while (read_lock) @(negedge clk);
    read_lock = 1'b1;
    aborts = axi_aborts;
    response = RESPONSE_LOST;
    data = 'x;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    taken = 1'b0;
    while (!taken) begin
      @(posedge probe);
      if (axi_edge_next() && axi_arready === 1'b1) begin
        taken = 1'b1;
        read_accept_edge = edge_count + 1;
      end
      @(negedge clk);
      waited++;
      if (waited > axi_limit && !taken) begin
        fail($sformatf("read of %h never accepted", address));
        axi_arvalid = 1'b0;
        read_lock = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_araddr = 8'(draw());
    reads_accepted++;

    hold = rready_wait;
    axi_rready = hold == 0;
    taken = 1'b0;
    waited = 0;
    while (!taken) begin
      @(posedge probe);
      if (axi_edge_next() && axi_rvalid === 1'b1) begin
        if (axi_rready) begin
          taken = 1'b1;
          data = axi_rdata;
          response = int'(axi_rresp);
        end else if (hold > 0) begin
          hold--;
        end
      end
      @(negedge clk);
      if (axi_aborts != aborts) break;
      if (hold == 0) axi_rready = 1'b1;
      waited++;
      if (waited > axi_limit) begin
        fail($sformatf("no read response for %h", address));
        break;
      end
    end
    if (address == STATUS && response == int'(OKAY) && data[DONE] !== done_seen(read_accept_edge))
      fail($sformatf("STATUS.DONE %b in a read accepted at edge %0d, expected %b", data[DONE],
                     read_accept_edge, done_seen(read_accept_edge)));
    axi_rready = 1'b0;
    read_lock = 1'b0;
  endtask

  task automatic write_check(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] enables = 4'hF, input logic [1:0] want = OKAY);
    int response;
    axi_write(address, data, enables, response);
    if (response != int'(want))
      fail($sformatf("write %h to %h strobes %b answered %0d, expected %0d", data, address, enables, response, want));
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] want,
                            input logic [31:0] mask = '1, input logic [1:0] want_response = OKAY);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != int'(want_response))
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, want_response));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, want, mask));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != int'(OKAY)) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  // Waiting, always from and back to the falling clock edge
  task automatic wait_first_beat(int serial);
    while (serial_first[serial] == 0 && !serial_dropped[serial]) @(negedge clk);
  endtask

  task automatic wait_last_beat(int serial);
    while (serial_last[serial] == 0 && !serial_dropped[serial]) @(negedge clk);
  endtask

  task automatic wait_result(int serial);
    while (!serial_done(serial)) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (!idle()) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  // TOKEN_LEN and BANK as last written
  int shadow_length = 1024;
  int shadow_bank = 0;

  task automatic set_registers(int length, int bank);
    if (length != shadow_length) begin
      write_check(TOKEN_LEN, 32'(length));
      shadow_length = length;
    end
    if (bank != shadow_bank) begin
      write_check(BANK, 32'(bank));
      shadow_bank = bank;
    end
  endtask

  // Sends a token once the previous one has started and its own length and bank are written
  task automatic stream_token(int token, inout int previous, input int expect_kind = EXPECT_EXACT);
    if (previous >= 0) wait_first_beat(previous);
    set_registers(token_length(token), token_bank(token));
    previous = send(token, expect_kind);
  endtask

  task automatic stream_case(int first_token, int last_token, int expect_kind = EXPECT_EXACT);
    int previous;
    previous = -1;
    for (int token = first_token; token <= last_token; token++) stream_token(token, previous, expect_kind);
  endtask

  // Reference of the slave's handshakes. axi_reset_low and axi_reset_high are the axi_clk edges
  // that first sample axi_aresetn low and high again, flag_set and flag_clear the axi_clk edges
  // after which the core reset flag is set and cleared.
  bit axi_checks = 1'b0;
  int axi_reset_low = -10;
  int axi_reset_high = -10;
  int flag_set = -10;
  int flag_clear = -10;
  bit address_held = 1'b0;
  bit data_held = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  int write_raise = 0;
  int read_raise = 0;
  logic [1:0] write_kept = '0;
  logic [33:0] read_kept = '0;
  bit write_shown = 1'b0;
  bit read_shown = 1'b0;

  function automatic bit axi_blocked(int edge_number);
    return (edge_number >= axi_reset_low + 3 && edge_number <= axi_reset_high + 2)
        || (edge_number >= flag_set + 1 && edge_number <= flag_clear);
  endfunction

  // A response due while the core reset flag is set rises after flag_clear instead
  function automatic int raise_edge(int accept);
    if (accept + 2 >= flag_set + 2 && accept + 2 <= flag_clear) return flag_clear;
    return accept + 2;
  endfunction

  always @(posedge probe) begin
    int next;
    bit blocked;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit want_bvalid;
    bit want_rvalid;
    next = edge_count + 1;
    if (next == axi_reset_low + 3) begin
      address_held = 1'b0;
      data_held = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
    end
    if (axi_checks) begin
      blocked = axi_blocked(next);
      if (axi_awready !== (!blocked && !write_open && !address_held))
        fail($sformatf("axi_awready %b, expected %b", axi_awready, !blocked && !write_open && !address_held));
      if (axi_wready !== (!blocked && !write_open && !data_held))
        fail($sformatf("axi_wready %b, expected %b", axi_wready, !blocked && !write_open && !data_held));
      if (axi_arready !== (!blocked && !read_open))
        fail($sformatf("axi_arready %b, expected %b", axi_arready, !blocked && !read_open));
      // Both valids fall at the edge that first samples axi_aresetn low, as the AXI reset rule asks
      want_bvalid = write_open && next > write_raise && !(next >= axi_reset_low + 1 && next <= axi_reset_low + 2);
      want_rvalid = read_open && next > read_raise && !(next >= axi_reset_low + 1 && next <= axi_reset_low + 2);
      if (axi_bvalid !== want_bvalid) fail($sformatf("axi_bvalid %b, expected %b", axi_bvalid, want_bvalid));
      if (axi_rvalid !== want_rvalid) fail($sformatf("axi_rvalid %b, expected %b", axi_rvalid, want_rvalid));
      if (axi_rvalid !== 1'b1 && (axi_rdata !== '0 || axi_rresp !== '0))
        fail($sformatf("rdata %h rresp %b while rvalid is low", axi_rdata, axi_rresp));
      if (axi_bvalid !== 1'b1 && axi_bresp !== '0)
        fail($sformatf("bresp %b while bvalid is low", axi_bresp));
      if (write_shown && axi_bvalid === 1'b1 && axi_bresp !== write_kept)
        fail("write response changed before it was taken");
      if (read_shown && axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} !== read_kept)
        fail("read response changed before it was taken");
    end

    if (axi_edge_next()) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      read_taken = axi_arvalid && axi_arready === 1'b1;
      write_shown = axi_bvalid === 1'b1 && !axi_bready;
      read_shown = axi_rvalid === 1'b1 && !axi_rready;
      write_kept = axi_bresp;
      read_kept = {axi_rresp, axi_rdata};
      if (axi_bvalid === 1'b1 && axi_bready) write_open = 1'b0;
      if (axi_rvalid === 1'b1 && axi_rready) read_open = 1'b0;
      if (address_taken) address_held = 1'b1;
      if (data_taken) data_held = 1'b1;
      if (address_held && data_held) begin
        address_held = 1'b0;
        data_held = 1'b0;
        write_open = 1'b1;
        write_raise = raise_edge(next);
      end
      if (read_taken) begin
        read_open = 1'b1;
        read_raise = raise_edge(next);
      end
    end
  end

  // DONE after the coming edge. core_quiet_from to core_quiet_to are the edges at which the units
  // are held in reset, and a clear accepted at a + 2 of an AXI reset is lost.
  always @(posedge probe) begin
    int next;
    int accept;
    bit value;
    next = edge_count + 1;
    if (next < MAX_EDGES) begin
      value = done_after[next - 1];
      while (done_clears.size() > 0 && done_clears[0] + 3 < next) void'(done_clears.pop_front());
      accept = done_clears.size() > 0 ? done_clears[0] : -100;
      if (next >= core_quiet_from && next <= core_quiet_to)
        value = 1'b0;
      else if (res_valid === 1'b1 && res_ready === 1'b1)
        value = 1'b1;
      else if (accept + 3 == next && !(accept >= axi_reset_low + 2 && accept <= axi_reset_high + 2))
        value = 1'b0;
      done_after[next] = value;
    end
  end

endinterface

`endif
