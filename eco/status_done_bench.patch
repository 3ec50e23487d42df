Release 1.1 testbench for STATUS bit 2, DONE (W1C).

Each port agent keeps DONE edge by edge from what the ports show. A result
transfer sets it at its edge T, a STATUS write accepted at A with wstrb[0]
high and a 1 in bit 2 clears it at clk edge A + 3 (a set at that edge wins,
and a write accepted at a + 2 of an AXI reset is lost), and a core reset
clears it. Every STATUS read of the block and pair benches is judged against
it through the copy rule, so a read accepted at A sees DONE as it stood after
clk edge A - 1. The masks of the release 1.0 checks leave DONE out for that
reason, and the checks that state DONE by hand add it. STATUS_MAP holds the
bits of the new register map.

The new block run test=done covers, with DONE stated by hand:
- a transfer with res_ready high (T = R + 1) and two held back by res_ready,
  each read at T (DONE still 0) or at T + 1 (DONE 1), as T falls,
- W1C with wstrb[0] alone, and writes that must not clear DONE: wstrb[0]
  low, bit 2 at 0, bit 2 written to TOKEN_LEN, 0x09 and 0x0C,
- NONFINITE and DONE cleared one at a time,
- a clear accepted at A against a transfer at A + 0 to A + 4, read at A + 4
  and later (cleared up to A + 2, kept from A + 3),
- rst_n alone with tokens in flight (DONE 0 in the first STATUS read, at
  A2 + 2) and axi_aresetn alone with tokens in flight (DONE kept, first STATUS
  read at g + 4).

test=core_reset states DONE before and after each core reset. test=axi_reset
clears NONFINITE and DONE together in rounds 1 and 2 and reads STATUS as the
first access after each of those resets. The pair's clear_sticky checks DONE
after each stream and clears all three sticky bits.

--- a/tb/mxu_bench_common.svh
+++ b/tb/mxu_bench_common.svh
@@ -5,9 +5,15 @@
   localparam logic [7:0] STATUS = 8'h08;
   localparam int NONFINITE = 0;
   localparam int CHAIN_DROP = 1;
+  localparam int DONE = 2;
   localparam int BANK0_IN_USE = 4;
   localparam int BANK1_IN_USE = 5;
   localparam int BUSY = 9;
+  localparam logic [31:0] STATUS_MAP = 32'h0000_0237;
+  localparam logic [31:0] W1C_BITS = 32'h0000_0007;
+
+  // The agents judge DONE in every STATUS read, so these masks of the release 1.0 checks leave it
+  // out. A check that states DONE itself adds it to the mask.
   localparam logic [31:0] STICKY_BITS = 32'h0000_0003;
   localparam logic [31:0] STATUS_BITS = 32'h0000_0233;
   localparam int EXACT = 0;
--- a/tb/mxu_port_agent.svh
+++ b/tb/mxu_port_agent.svh
@@ -432,6 +432,21 @@
     return judged;
   endfunction
 
+  // STATUS.DONE as it stands after each edge, kept from what the ports show: set at the edge of a
+  // result transfer, cleared at clk edge A + 3 by a write accepted at A with wstrb[0] high and a 1
+  // in bit 2 (a set at that edge wins), and cleared by a core reset. Every STATUS read is judged
+  // against it.
+  localparam logic [7:0] STATUS = 8'h08;
+  localparam int DONE = 2;
+  bit done_after [MAX_EDGES];
+  int done_clears [$];
+
+  // A read accepted at edge A sees the core's bits as they stand after edge A - 1
+  function automatic bit done_seen(int accept_edge);
+    if (accept_edge < 1 || accept_edge > MAX_EDGES) return 1'b0;
+    return done_after[accept_edge - 1];
+  endfunction
+
   // AXI4-Lite master
   bit write_lock = 1'b0;
   bit read_lock = 1'b0;
@@ -500,6 +515,7 @@
       end
     end
     writes_accepted++;
+    if (address == STATUS && enables[0] && data[DONE]) done_clears.push_back(write_accept_edge);
 
     hold = bready_wait;
     axi_bready = hold == 0;
@@ -585,6 +601,9 @@
         break;
       end
     end
+    if (address == STATUS && response == int'(OKAY) && data[DONE] !== done_seen(read_accept_edge))
+      fail($sformatf("STATUS.DONE %b in a read accepted at edge %0d, expected %b", data[DONE],
+                     read_accept_edge, done_seen(read_accept_edge)));
     axi_rready = 1'b0;
     read_lock = 1'b0;
   endtask
@@ -752,6 +771,27 @@
     end
   end
 
+  // DONE after the coming edge. core_quiet_from to core_quiet_to are the edges at which the units
+  // are held in reset, and a clear accepted at a + 2 of an AXI reset is lost.
+  always @(posedge probe) begin
+    int next;
+    int accept;
+    bit value;
+    next = edge_count + 1;
+    if (next < MAX_EDGES) begin
+      value = done_after[next - 1];
+      while (done_clears.size() > 0 && done_clears[0] + 3 < next) void'(done_clears.pop_front());
+      accept = done_clears.size() > 0 ? done_clears[0] : -100;
+      if (next >= core_quiet_from && next <= core_quiet_to)
+        value = 1'b0;
+      else if (res_valid === 1'b1 && res_ready === 1'b1)
+        value = 1'b1;
+      else if (accept + 3 == next && !(accept >= axi_reset_low + 2 && accept <= axi_reset_high + 2))
+        value = 1'b0;
+      done_after[next] = value;
+    end
+  end
+
 endinterface
 
 `endif
--- a/tb/oise_mxu_bench.svh
+++ b/tb/oise_mxu_bench.svh
@@ -847,7 +847,7 @@
 
     // Two more tokens, the last half in when the reset comes
     for (int i = 1; i < 3; i++) port.stream_token((round % 2 * 2 + i) % port.token_count, previous);
-    expect_status(32'h3, STICKY_BITS, "before the core reset");
+    expect_status(32'h7, W1C_BITS, "before the core reset");
     while (!(port.current == previous && port.current_beat >= 8)) @(negedge clk);
 
     bank = port.shadow_bank;
@@ -890,7 +890,7 @@
       begin
         wait_edge(port.flag_set);
         case (round)
-          0: port.read_check(STATUS, 32'h0, STICKY_BITS);
+          0: port.read_check(STATUS, 32'h0, W1C_BITS);
           1: port.read_check(TOKEN_LEN, 32'(port.shadow_length));
           2: port.write_check(TOKEN_LEN, 32'(port.shadow_length));
           default: port.read_check(BANK, 32'(port.shadow_bank));
@@ -909,7 +909,7 @@
     // Registers kept, sticky bits cleared, scales of the other bank written in the first cycle
     port.read_check(TOKEN_LEN, 32'(port.shadow_length));
     port.read_check(BANK, 32'(port.shadow_bank));
-    expect_status(32'h0, STICKY_BITS, "after the core reset");
+    expect_status(32'h0, W1C_BITS, "after the core reset");
     previous = serial;
     port.stream_token(other_token, previous);
     port.wait_idle();
@@ -936,8 +936,9 @@
 
   // axi_aresetn alone. Round 0 takes it low for three axi_clk cycles while a token is half in and a
   // write and a read wait for their responses. Rounds 1 and 2 are single cycles sampled at edge a,
-  // with a clear of NONFINITE accepted at a (it acts) or at a + 2 (it is lost), and a first beat
-  // at a + 4 (old TOKEN_LEN and BANK) or a + 5 (reset values).
+  // with a clear of NONFINITE and DONE accepted at a (it acts) or at a + 2 (it is lost), a STATUS
+  // read as the first access after the reset, and a first beat at a + 4 (old TOKEN_LEN and BANK)
+  // or a + 5 (reset values).
   task automatic run_axi_reset();
     int previous;
     int serial;
@@ -1000,7 +1001,7 @@
       end
     join
     port.read_check(BANK, 32'd0);
-    expect_status(32'h1, STICKY_BITS, "after the AXI reset");
+    expect_status(32'h5, W1C_BITS, "after the AXI reset");
     port.wait_result(previous);
     serial = port.send(long_token);
     port.wait_result(serial);
@@ -1015,7 +1016,7 @@
       fork
         begin
           wait_edge(round == 1 ? low_edge - 2 : low_edge);
-          port.axi_write(STATUS, 32'h1, 4'hF, write_response);
+          port.axi_write(STATUS, 32'h5, 4'hF, write_response);
           background_done = 1'b1;
         end
       join_none
@@ -1026,9 +1027,13 @@
       axi_reset_end();
       wait_edge(low_edge + 3);
       port.axi_aborts++;
+      expect_status(round == 1 ? 32'h0 : 32'h5, W1C_BITS, $sformatf("first after AXI reset round %0d", round));
+      if (port.read_accept_edge != high_edge + 4)
+        fail($sformatf("first read after AXI reset round %0d accepted at edge %0d, expected %0d", round,
+                       port.read_accept_edge, high_edge + 4));
       while (!background_done) @(negedge clk);
       if (port.write_accept_edge != low_edge + 2 * (round - 1))
-        fail($sformatf("clear of NONFINITE accepted at edge %0d, expected %0d",
+        fail($sformatf("clear of NONFINITE and DONE accepted at edge %0d, expected %0d",
                        port.write_accept_edge, low_edge + 2 * (round - 1)));
       if (write_response != port.RESPONSE_LOST) fail("response to a write at the AXI reset was delivered");
       port.shadow_length = 1024;
@@ -1049,6 +1054,209 @@
     port.wait_idle();
   endtask
 
+  // STATUS.DONE against the ports. A read accepted at edge A shows the bit as it stood after clk
+  // edge A - 1, so a set at the transfer edge T is seen from A = T + 1 on. With res_ready high a
+  // result is taken at T = R + 1 = E + n + 39.
+  localparam logic [31:0] DONE_SET = 32'h0000_0004;
+
+  // Takes the waiting result at exactly this edge, and no other
+  task automatic take_result_at(int transfer_edge);
+    wait_edge(transfer_edge - 1);
+    port.res_enable = 1'b1;
+    wait_edge(transfer_edge);
+    port.res_enable = 1'b0;
+  endtask
+
+  task automatic check_transfer(int serial, int transfer_edge, string when);
+    if (port.serial_taken[serial] != transfer_edge)
+      fail($sformatf("result %s taken at edge %0d, the bench assumed %0d", when, port.serial_taken[serial],
+                     transfer_edge));
+  endtask
+
+  // The result waits at the port, and reads at T and T + 1 around its transfer at T
+  task automatic done_held(int serial, bit odd_transfer);
+    int transfer;
+    int accept;
+    port.wait_last_beat(serial);
+    while (port.res_valid !== 1'b1) @(negedge clk);
+    cycles(6);
+    transfer = edge_count + 4;
+    if (transfer % 2 != int'(odd_transfer)) transfer++;
+    accept = axi_edge_from(transfer);
+    fork
+      take_result_at(transfer);
+      status_at(accept, accept == transfer ? 32'h0 : DONE_SET, DONE_SET,
+                $sformatf("at edge %0d around a held result taken at %0d", accept, transfer));
+    join
+    check_transfer(serial, transfer, "held back");
+    if (transfer - port.serial_present[serial] < 2)
+      fail($sformatf("held result taken at edge %0d, only %0d after its edge R", transfer,
+                     transfer - port.serial_present[serial]));
+  endtask
+
+  // A clear accepted at A against a transfer at A + offset: a set at A + 2 or earlier is cleared,
+  // one at A + 3 or later stays. The read at A + 4 shows the bit after A + 3.
+  task automatic done_race(int serial, int offset);
+    int accept;
+    port.wait_last_beat(serial);
+    while (port.res_valid !== 1'b1) @(negedge clk);
+    accept = axi_edge_from(edge_count + 6);
+    fork
+      begin
+        wait_edge(accept - 2);
+        port.write_check(STATUS, DONE_SET);
+      end
+      take_result_at(accept + offset);
+      status_at(accept + 4, offset == 3 ? DONE_SET : 32'h0, DONE_SET,
+                $sformatf("at A + 4 with a set at A + %0d", offset));
+    join
+    if (port.write_accept_edge != accept)
+      fail($sformatf("clear of DONE accepted at edge %0d, not %0d", port.write_accept_edge, accept));
+    check_transfer(serial, accept + offset, "racing a clear");
+    expect_status(offset >= 3 ? DONE_SET : 32'h0, W1C_BITS, $sformatf("after a set at A + %0d", offset));
+  endtask
+
+  task automatic run_done();
+    int plain;
+    int nonfinite_token;
+    int serial;
+    int first;
+    int previous;
+    int start;
+    int transfer;
+    int accept;
+    int low_edge;
+    int high_edge;
+    int scale_beat [2];
+    bench_start("short");
+    load_weights();
+    plain = -1;
+    for (int token = port.token_count - 1; token >= 0; token--)
+      if (port.token_bank(token) == 0 && port.token_length(token) == 256) plain = token;
+    nonfinite_token = port.add_uniform_token(256, 0, FP16_ONE, FP16_INF, ALL_NAN, 32'h0002_0000);
+    for (int i = 0; i < port.weight_count; i++)
+      if (port.weights[i][263:256] == 8'd128) scale_beat[port.weights[i][264]] = i;
+    port.set_registers(256, 0);
+    expect_status(32'h0, W1C_BITS, "after reset");
+
+    // res_ready high. T has the parity of S, so the read at T or T + 1 falls on an axi_clk edge.
+    for (int odd = 1; odd >= 0; odd--) begin
+      start = edge_count + 6;
+      if (start % 2 != odd) start++;
+      serial = port.send(plain, EXACT, start);
+      port.wait_last_beat(serial);
+      if (port.serial_first[serial] != start)
+        fail($sformatf("token started at edge %0d, not %0d", port.serial_first[serial], start));
+      transfer = port.serial_last[serial] + 16 + 39;
+      accept = axi_edge_from(transfer);
+      status_at(accept, accept == transfer ? 32'h0 : DONE_SET, DONE_SET,
+                $sformatf("at edge %0d around a result taken at %0d", accept, transfer));
+      port.wait_result(serial);
+      check_transfer(serial, transfer, "with res_ready high");
+      expect_status(DONE_SET, W1C_BITS, "after a result");
+      clear_status(DONE_SET);
+      expect_status(32'h0, W1C_BITS, "after clearing DONE");
+    end
+
+    // res_ready held low, so that T lies well after R + 1
+    port.res_enable = 1'b0;
+    for (int odd = 1; odd >= 0; odd--) begin
+      serial = port.send(plain);
+      done_held(serial, odd);
+      clear_status(DONE_SET);
+    end
+    port.res_enable = 1'b1;
+
+    // Writes that must not clear DONE, then the clear, each with wstrb[0] alone
+    serial = port.send(plain);
+    port.wait_result(serial);
+    port.write_check(STATUS, DONE_SET, 4'b1110);
+    expect_status(DONE_SET, W1C_BITS, "after a clear with wstrb[0] low");
+    port.write_check(STATUS, ~DONE_SET);
+    expect_status(DONE_SET, W1C_BITS, "after a write with bit 2 at 0");
+    port.write_check(TOKEN_LEN, DONE_SET, 4'hF, port.SLVERR);
+    port.write_check(8'h09, DONE_SET, 4'hF, port.SLVERR);
+    port.write_check(8'h0C, DONE_SET, 4'hF, port.SLVERR);
+    expect_status(DONE_SET, W1C_BITS, "after writes of bit 2 to other offsets");
+    port.write_check(STATUS, DONE_SET, 4'b0001);
+    expect_status(32'h0, W1C_BITS, "after a clear with wstrb[0] alone");
+
+    // NONFINITE and DONE clear apart
+    serial = port.send(nonfinite_token);
+    port.wait_result(serial);
+    expect_status(32'h5, W1C_BITS, "after a non-finite token");
+    clear_status(32'h1);
+    expect_status(DONE_SET, W1C_BITS, "after clearing NONFINITE");
+    serial = port.send(nonfinite_token);
+    port.wait_result(serial);
+    clear_status(DONE_SET);
+    expect_status(32'h1, W1C_BITS, "after clearing DONE");
+    clear_status(32'h1);
+
+    // Clears racing a held result
+    port.res_enable = 1'b0;
+    for (int offset = 0; offset <= 4; offset++) begin
+      serial = port.send(plain);
+      done_race(serial, offset);
+      if (offset >= 3) clear_status(DONE_SET);
+    end
+    port.res_enable = 1'b1;
+
+    // rst_n alone while tokens are in flight. DONE is set before it, and the first STATUS read
+    // after it is accepted at A2 + 2.
+    previous = -1;
+    port.stream_token(plain, previous);
+    first = previous;
+    port.stream_token(plain, previous);
+    port.wait_result(first);
+    expect_status(DONE_SET, W1C_BITS, "before the core reset");
+    port.stream_token(plain, previous);
+    port.stream_token(plain, previous);
+    while (!(port.current == previous && port.current_beat >= 8)) @(negedge clk);
+    core_reset_begin(0, 3, low_edge, high_edge);
+    port.abort_edge = low_edge + 2;
+    fork
+      core_reset_end();
+      begin
+        wait_edge(port.flag_set);
+        expect_status(32'h0, W1C_BITS, "in the first read after the core reset");
+        if (port.read_accept_edge != port.flag_clear + 2)
+          fail($sformatf("first read after the core reset accepted at edge %0d, expected %0d",
+                         port.read_accept_edge, port.flag_clear + 2));
+      end
+    join
+    for (int bank = 0; bank < 2; bank++) chain_at(port.weights[scale_beat[bank]]);
+    wait_chain();
+
+    // axi_aresetn alone while tokens are in flight. DONE keeps its value, and the first STATUS read
+    // after the reset is accepted at g + 4.
+    previous = -1;
+    port.stream_token(plain, previous);
+    first = previous;
+    port.stream_token(plain, previous);
+    port.wait_result(first);
+    expect_status(DONE_SET, W1C_BITS, "before the AXI reset");
+    port.stream_token(plain, previous);
+    port.stream_token(plain, previous);
+    while (!(port.current == previous && port.current_beat >= 8)) @(negedge clk);
+    axi_reset_begin(2, low_edge, high_edge);
+    port.shadow_length = 1024;
+    port.shadow_bank = 0;
+    fork
+      axi_reset_end();
+      begin
+        wait_edge(low_edge + 4);
+        expect_status(DONE_SET, W1C_BITS, "in the first read after the AXI reset");
+        if (port.read_accept_edge != high_edge + 4)
+          fail($sformatf("first read after the AXI reset accepted at edge %0d, expected %0d",
+                         port.read_accept_edge, high_edge + 4));
+      end
+    join
+    port.wait_idle();
+    clear_status(W1C_BITS);
+    expect_status(32'h0, W1C_BITS, "at the end");
+  endtask
+
   // A STATUS read accepted at edge A shows the core's bits after edge A - 1. BUSY holds from S to
   // the edge that takes the result, and BANKb_IN_USE from S + 1 to R - 17. Where res_ready was low,
   // R lies between E + n + 38 and the edge after which the result was shown.
@@ -1108,7 +1316,7 @@
         if (status_value[i][CHAIN_DROP] !== 1'b0)
           fail($sformatf("STATUS read at edge %0d: CHAIN_DROP set", accept));
       end
-      if ((status_value[i] & ~STATUS_BITS) !== '0)
+      if ((status_value[i] & ~STATUS_MAP) !== '0)
         fail($sformatf("STATUS read at edge %0d: %h has bits outside the register map", accept, status_value[i]));
     end
   endtask
--- a/tb/oise_mxu_tb.sv
+++ b/tb/oise_mxu_tb.sv
@@ -63,6 +63,7 @@
       "axi": run_axi();
       "core_reset": run_core_reset();
       "axi_reset": run_axi_reset();
+      "done": run_done();
       "random": run_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/mxu_pair_tb.sv
+++ b/tb/mxu_pair_tb.sv
@@ -362,11 +362,12 @@
     read_on(side, STATUS, 32'h0000_0000, STATUS_BITS);
   endtask
 
-  // Clears both sticky bits, after checking NONFINITE against what the tokens held
+  // Clears the three sticky bits, after checking NONFINITE against what the tokens held and DONE
+  // after their results
   task automatic clear_sticky(int side, bit nonfinite);
-    read_on(side, STATUS, 32'(nonfinite), 32'h0000_0001);
-    write_on(side, STATUS, 32'h0000_0003);
-    read_on(side, STATUS, 32'h0000_0000, STATUS_BITS);
+    read_on(side, STATUS, 32'(nonfinite) | 32'h0000_0004, 32'h0000_0005);
+    write_on(side, STATUS, W1C_BITS);
+    read_on(side, STATUS, 32'h0000_0000, STATUS_MAP);
   endtask
 
   // Runs
--- a/designs/oise_mxu.json
+++ b/designs/oise_mxu.json
@@ -63,6 +63,7 @@
       "+test=axi",
       "+test=core_reset",
       "+test=axi_reset",
+      "+test=done",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
