--- a/rtl/prs.sv
+++ b/rtl/prs.sv
@@ -92,6 +92,7 @@
   logic                                count_beat_dropped;
   logic                                count_framing;
   logic                                count_parse_error;
+  logic                                count_no_match;
   logic                                core_idle;
   logic [1:0]                          bank_busy;
 
@@ -214,6 +215,7 @@
     .count_beat_dropped  (count_beat_dropped),
     .count_framing       (count_framing),
     .count_parse_error   (count_parse_error),
+    .count_no_match      (count_no_match),
     .core_idle           (core_idle),
     .bank_busy           (bank_busy),
     .mbist_hold          (mbist_hold),
@@ -487,6 +489,7 @@
     .running           (mbist_running),
     .count_head_out    (count_head_out),
     .count_parse_error (count_parse_error),
+    .count_no_match    (count_no_match),
     .bist_active       (bist_active),
     .bist_ce           (bist_ce),
     .bist_we           (bist_we),
--- a/rtl/prs_csr.sv
+++ b/rtl/prs_csr.sv
@@ -45,6 +45,7 @@
   input  logic                  count_beat_dropped,
   input  logic                  count_framing,
   input  logic                  count_parse_error,
+  input  logic                  count_no_match,
   input  logic                  core_idle,
   input  logic [1:0]            bank_busy,
   input  logic                  mbist_hold,
@@ -52,7 +53,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h50525301;
-  localparam int COUNTERS = 5;
+  localparam int COUNTERS = 6;
 
   localparam logic [2:0] PHASE_IDLE = 3'd0;
   localparam logic [2:0] PHASE_DECODE = 3'd1;
@@ -60,7 +61,8 @@
   localparam logic [2:0] PHASE_PROGRAM = 3'd3;
   localparam logic [2:0] PHASE_RESPOND = 3'd4;
 
-  // Targets 0 to 8 are the registers at 0x0000 to 0x0020 in address order.
+  // Targets 0 to 8 are the registers at 0x0000 to 0x0020 in address order. NO_MATCHES at 0x0024 came with
+  // release 1.1 and takes the free code 14, so that the codes of the other targets stay as they were.
   localparam logic [3:0] TARGET_BLOCK_ID = 4'd0;
   localparam logic [3:0] TARGET_CONTROL = 4'd1;
   localparam logic [3:0] TARGET_STATUS = 4'd2;
@@ -75,6 +77,7 @@
   localparam logic [3:0] TARGET_RULE_STATE = 4'd11;
   localparam logic [3:0] TARGET_RULE_ACTION = 4'd12;
   localparam logic [3:0] TARGET_EXTRACT = 4'd13;
+  localparam logic [3:0] TARGET_NO_MATCHES = 4'd14;
 
   logic [1:0]            down_count;
   logic [2:0]            phase;
@@ -135,6 +138,9 @@
     if (access_addr[15:6] == 10'd0 && access_addr[5:2] <= 4'd8) begin
       target = access_addr[5:2];
     end
+    else if (access_addr[15:2] == 14'h0009) begin
+      target = TARGET_NO_MATCHES;
+    end
     else if (access_addr[15:7] == 9'h002) begin
       target = TARGET_START;
     end
@@ -151,7 +157,8 @@
 
   assign read_only = (target == TARGET_BLOCK_ID)
                    | (target == TARGET_ENGINES)
-                   | (target >= TARGET_HEADS_IN && target <= TARGET_PARSE_ERRORS);
+                   | (target >= TARGET_HEADS_IN && target <= TARGET_PARSE_ERRORS)
+                   | (target == TARGET_NO_MATCHES);
   assign decode_error = target_error | (access_write & read_only) | (access_addr[1:0] != 2'd0);
 
   // request sequence
@@ -303,7 +310,7 @@
       events <= '0;
     end
     else begin
-      events <= {count_parse_error, count_framing, count_beat_dropped, count_head_out, count_head_in};
+      events <= {count_no_match, count_parse_error, count_framing, count_beat_dropped, count_head_out, count_head_in};
     end
   end
 
@@ -403,6 +410,7 @@
       TARGET_BEATS_DROPPED: read_data = counters[2];
       TARGET_FRAMING: read_data = counters[3];
       TARGET_PARSE_ERRORS: read_data = counters[4];
+      TARGET_NO_MATCHES: read_data = counters[5];
       TARGET_START: read_data = {19'd0, start_selected[10:6], 2'd0, start_selected[5:0]};
       TARGET_RULE_KEY: read_data = rule_read_data[31:0];
       TARGET_RULE_STATE: begin
--- a/rtl/prs_out_fifo.sv
+++ b/rtl/prs_out_fifo.sv
@@ -40,6 +40,7 @@
   input  logic                          running,
   output logic                          count_head_out,
   output logic                          count_parse_error,
+  output logic                          count_no_match,
 
   // memory BIST
   input  logic                          bist_active,
@@ -207,10 +208,12 @@
     if (!rst_n) begin
       count_head_out <= 1'b0;
       count_parse_error <= 1'b0;
+      count_no_match <= 1'b0;
     end
     else begin
       count_head_out <= out_valid && out_ready;
       count_parse_error <= out_valid && out_ready && out_error != ENDING_ACCEPT;
+      count_no_match <= out_valid && out_ready && out_error == ENDING_NO_MATCH;
     end
   end
 
