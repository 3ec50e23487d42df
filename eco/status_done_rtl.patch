--- a/rtl/mxu_axi_regs.sv
+++ b/rtl/mxu_axi_regs.sv
@@ -33,10 +33,11 @@
   input  logic        chain_drop,
   input  logic [1:0]  bank_in_use,
   input  logic        busy,
+  input  logic        done,
 
   output logic [10:0] token_len,
   output logic        bank_sel,
-  output logic [1:0]  w1c_req
+  output logic [2:0]  w1c_req
 );
 
   localparam logic [7:0]  TOKEN_LEN_ADDR = 8'h00;
@@ -159,7 +160,7 @@
     if (!reset_n) begin
       token_beats <= TOKEN_BEATS_RESET;
       bank_sel <= 1'b0;
-      w1c_req <= 2'b00;
+      w1c_req <= 3'b000;
     end else begin
       if (write_start && write_addr == TOKEN_LEN_ADDR && token_len_legal) begin
         token_beats <= token_len_merged[10:4];
@@ -168,9 +169,9 @@
         bank_sel <= write_data[0];
       end
       if (write_start && write_addr == STATUS_ADDR && write_strobe[0]) begin
-        w1c_req <= write_data[1:0];
+        w1c_req <= write_data[2:0];
       end else begin
-        w1c_req <= 2'b00;
+        w1c_req <= 3'b000;
       end
     end
   end
@@ -210,12 +211,14 @@
   logic       chain_drop_copy;
   logic [1:0] bank_in_use_copy;
   logic       busy_copy;
+  logic       done_copy;
 
   always_ff @(posedge axi_clk) begin
     nonfinite_copy <= nonfinite;
     chain_drop_copy <= chain_drop;
     bank_in_use_copy <= bank_in_use;
     busy_copy <= busy;
+    done_copy <= done;
   end
 
   // Read channel
@@ -250,16 +253,22 @@
     read_addr <= axi_araddr;
   end
 
-  // Read decode, register bits 10 to 4 and 1 to 0 only, since the others always read as zero
+  // Read decode, register bits 10 to 4 and 2 to 0 only, since the others always read as zero.
+  // DONE has a value and a data register of its own, so that the other bits keep their places.
   logic [8:0] read_value;
+  logic       read_done_value;
   logic       read_refused;
 
   always_comb begin
     read_refused = 1'b0;
+    read_done_value = 1'b0;
     case (read_addr)
       TOKEN_LEN_ADDR: read_value = {token_beats, 2'd0};
       BANK_ADDR: read_value = {8'd0, bank_sel};
-      STATUS_ADDR: read_value = {1'b0, busy_copy, 3'd0, bank_in_use_copy, chain_drop_copy, nonfinite_copy};
+      STATUS_ADDR: begin
+        read_value = {1'b0, busy_copy, 3'd0, bank_in_use_copy, chain_drop_copy, nonfinite_copy};
+        read_done_value = done_copy;
+      end
       default: begin
         read_value = 9'd0;
         read_refused = 1'b1;
@@ -272,6 +281,7 @@
   logic       read_due;
   logic       read_response;
   logic [8:0] read_data;
+  logic       read_done;
   logic       read_error;
 
   assign read_due = read_start | read_waiting;
@@ -289,12 +299,13 @@
   always_ff @(posedge axi_clk) begin
     if (read_start) begin
       read_data <= read_value;
+      read_done <= read_done_value;
       read_error <= read_refused;
     end
   end
 
   assign axi_rvalid = read_response & reset_n;
-  assign axi_rdata = axi_rvalid ? {21'd0, read_data[8:2], 2'd0, read_data[1:0]} : 32'd0;
+  assign axi_rdata = axi_rvalid ? {21'd0, read_data[8:2], 1'b0, read_done, read_data[1:0]} : 32'd0;
   assign axi_rresp = (axi_rvalid & read_error) ? RESP_SLVERR : RESP_OKAY;
 
 endmodule
--- a/rtl/mxu_ctrl.sv
+++ b/rtl/mxu_ctrl.sv
@@ -93,9 +93,11 @@
   input  logic               result_leave,
 
   // Status
-  input  logic [1:0]         w1c_req,
+  input  logic               result_take,
+  input  logic [2:0]         w1c_req,
   output logic               status_nonfinite,
   output logic               status_chain_drop,
+  output logic               status_done,
   output logic               status_busy
 );
 
@@ -540,8 +542,8 @@
 
   // Sticky status bits. A clear request lasts one axi_clk cycle, so only its first core
   // cycle clears, and a set in the same cycle wins.
-  logic [1:0] w1c_seen;
-  logic [1:0] w1c_pulse;
+  logic [2:0] w1c_seen;
+  logic [2:0] w1c_pulse;
   logic       nonfinite_set;
 
   always_ff @(posedge clk) begin
@@ -568,9 +570,11 @@
     if (!rst_engine_n) begin
       status_nonfinite <= 1'b0;
       status_chain_drop <= 1'b0;
+      status_done <= 1'b0;
     end else begin
       status_nonfinite <= nonfinite_set | (status_nonfinite & ~w1c_pulse[0]);
       status_chain_drop <= chain_drop_set | (status_chain_drop & ~w1c_pulse[1]);
+      status_done <= result_take | (status_done & ~w1c_pulse[2]);
     end
   end
 
--- a/rtl/oise_mxu.sv
+++ b/rtl/oise_mxu.sv
@@ -74,10 +74,12 @@
   // Register file
   logic [10:0] token_len;
   logic        bank_sel;
-  logic [1:0]  w1c_req;
+  logic [2:0]  w1c_req;
   logic        status_nonfinite;
   logic        status_chain_drop;
   logic        status_busy;
+  logic        status_done;
+  logic        result_take;
   logic [1:0]  bank_busy;
 
   mxu_axi_regs u_axi_regs (
@@ -106,6 +108,7 @@
     .chain_drop     (status_chain_drop),
     .bank_in_use    (bank_busy),
     .busy           (status_busy),
+    .done           (status_done),
     .token_len      (token_len),
     .bank_sel       (bank_sel),
     .w1c_req        (w1c_req)
@@ -383,9 +386,11 @@
     .nonfinite_scale_set (nonfinite_scale_set),
     .result_push         (result_valid),
     .result_leave        (result_leave),
+    .result_take         (result_take),
     .w1c_req             (w1c_req),
     .status_nonfinite    (status_nonfinite),
     .status_chain_drop   (status_chain_drop),
+    .status_done         (status_done),
     .status_busy         (status_busy)
   );
 
@@ -434,4 +439,7 @@
     .leave      (result_leave)
   );
 
+  // STATUS.DONE is set at the edge of a transfer on the result port
+  assign result_take = res_valid & res_ready;
+
 endmodule
