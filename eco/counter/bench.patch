diff --git a/model/prs_model.py b/model/prs_model.py
index 3b6091d..9ae25a2 100644
--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -44,12 +44,13 @@ HEADS_OUT = 0x0014
 BEATS_DROPPED = 0x0018
 FRAMING_ERRORS = 0x001C
 PARSE_ERRORS = 0x0020
+NO_MATCHES = 0x0024
 START_BASE = 0x0100
 RULE_BASE = 0x1000
 EXTRACT_BASE = 0x2000
 
 BLOCK_ID_VALUE = 0x50525301
-COUNTER_ADDRESSES = (HEADS_IN, HEADS_OUT, BEATS_DROPPED, FRAMING_ERRORS, PARSE_ERRORS)
+COUNTER_ADDRESSES = (HEADS_IN, HEADS_OUT, BEATS_DROPPED, FRAMING_ERRORS, PARSE_ERRORS, NO_MATCHES)
 
 STATUS_IDLE = 1 << 0
 STATUS_PROGRAMS_LOST = 1 << 3
@@ -388,6 +389,8 @@ class Prs:
         self._count(HEADS_OUT)
         if vector.error != ACCEPT:
             self._count(PARSE_ERRORS)
+        if vector.error == NO_MATCH:
+            self._count(NO_MATCHES)
         return vector
 
     def beat(self, sop, port, in_len, data):
diff --git a/model/test_model.py b/model/test_model.py
index aa5ba66..6065a69 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -163,7 +163,7 @@ class BlockTest(unittest.TestCase):
         self.assertEqual((vectors[0].mask, vectors[0].data), (0, 0))
         self.assertEqual((vectors[1].mask, vectors[1].containers[0]), (1, 0x3333))
         counters = [self.block.read(address)[1] for address in m.COUNTER_ADDRESSES]
-        self.assertEqual(counters, [2, 2, 1, 1, 1])
+        self.assertEqual(counters, [2, 2, 1, 1, 1, 0])
 
     def test_bank_and_start_taken_at_beat0(self):
         block = self.block
@@ -192,10 +192,32 @@ class BlockTest(unittest.TestCase):
         self.assertEqual(block.write(m.HEADS_IN, 1), m.SLVERR)
         self.assertEqual(block.write(m.RULE_BASE + 0xC, 1), m.SLVERR)
         self.assertEqual(block.write(0x2400, 1), m.SLVERR)
-        self.assertEqual(block.read(0x0024), (m.SLVERR, 0))
+        self.assertEqual(block.read(0x0028), (m.SLVERR, 0))
         self.assertEqual(block.read(m.BLOCK_ID), (m.OKAY, 0x50525301))
         self.assertEqual(block.read(m.CONTROL), (m.OKAY, 0))
 
+    def test_no_match_counter(self):
+        # row 0 takes any key in state 0 only, so port 1 starting in state 1 finds no row
+        block = self.block
+        block.write(m.start_address(0, 1), m.start_entry(1, 0))
+        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 0))
+        vectors = self.beats((1, 0, 64, 0x11), (0, 0, 64, 0x11), (1, 1, 64, 0x11), (0, 1, 64, 0x11),
+                             (1, 1, 1, 0x11), (0, 1, 1, 0x11), (1, 1, 64, 0x11), (1, 1, 64, 0x11), (0, 1, 64, 0x11))
+        self.assertEqual([vector.error for vector in vectors],
+                         [m.ACCEPT, m.NO_MATCH, m.KEY_BEYOND_PACKET, m.FRAMING, m.NO_MATCH])
+        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 2))
+        self.assertEqual(block.read(m.PARSE_ERRORS), (m.OKAY, 4))
+
+        # read-only, cleared by a core reset, wraps at 2^32
+        self.assertEqual(block.write(m.NO_MATCHES, 0), m.SLVERR)
+        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 2))
+        block.reset_core()
+        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 0))
+        block.write(m.start_address(0, 1), m.start_entry(1, 0))
+        block.counters[m.NO_MATCHES] = 0xFFFFFFFF
+        self.beats((1, 1, 64, 0x11), (0, 1, 64, 0x11))
+        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 0))
+
     def test_programs_lost_after_bist(self):
         block = self.block
         block.memory_bist()
diff --git a/tb/prs_tb.sv b/tb/prs_tb.sv
index b7c18fd..bad8580 100644
--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -201,6 +201,7 @@ module prs_tb;
   longint     beats_dropped = 0;
   longint     framing_errors = 0;
   longint     parse_errors = 0;
+  longint     no_matches = 0;
 
   // statistics and throughput window
   bit         measure = 1'b0;
@@ -221,6 +222,8 @@ module prs_tb;
   longint     closed_out_valid_cycles = 0;
   longint     closed_head_starts = 0;
   longint     first_in_ready_cycle = -1;
+  realtime    first_in_ready_time = 0;
+  int         no_matches_lost = 0;
 
   bit         rst_core_seen_low = 1'b0;
   bit         rst_cfg_seen_low = 1'b0;
@@ -349,6 +352,9 @@ module prs_tb;
     if (seen.error != END_ACCEPT) begin
       parse_errors++;
     end
+    if (seen.error == END_NO_MATCH) begin
+      no_matches++;
+    end
     last_output_cycle = core_cycle;
     if (measure) begin
       out_cycles.push_back(core_cycle);
@@ -486,6 +492,7 @@ module prs_tb;
         closed_in_ready_cycles++;
         if (first_in_ready_cycle < 0) begin
           first_in_ready_cycle = core_cycle;
+          first_in_ready_time = $realtime;
         end
       end
       if (expect_outputs_closed && out_valid === 1'b1) begin
@@ -552,6 +559,7 @@ module prs_tb;
     beats_dropped = 0;
     framing_errors = 0;
     parse_errors = 0;
+    no_matches = 0;
     previous_out_wait = 1'b0;
   endfunction
 
@@ -940,9 +948,9 @@ module prs_tb;
   end
 
   task automatic check_counters();
-    longint counts [5];
-    counts = '{heads_in, heads_out, beats_dropped, framing_errors, parse_errors};
-    for (int index = 0; index < 5; index++) begin
+    longint counts [6];
+    counts = '{heads_in, heads_out, beats_dropped, framing_errors, parse_errors, no_matches};
+    for (int index = 0; index < 6; index++) begin
       cfg_read_check(16'h0010 + 16'(4 * index), 32'(counts[index]), 32'hFFFFFFFF, 1'b0);
     end
   endtask
@@ -1210,6 +1218,57 @@ module prs_tb;
     prs_tools::make_heads(program_now, count, framing_percent, stray_percent, drive_queue);
   endfunction
 
+  // Random heads kept only where the active program finds no row for them
+  function automatic void queue_no_match_heads(int count);
+    bit [1023:0] head;
+    bit [31:0]   rows_hit;
+    bit          ambiguous;
+    bit          bank;
+    vector_t     result;
+    beat_t       beat;
+    int          tries;
+    bank = program_now.bank;
+    beat.from_case = 1'b0;
+    for (int made = 0; made < count; made++) begin
+      tries = 0;
+      do begin
+        for (int index = 0; index < 32; index++) begin
+          head[32 * index +: 32] = rnd();
+        end
+        beat.port = 4'(rnd());
+        beat.length = 14'(64 + rnd_below(1400));
+        result = parse(head, beat.length, bank, program_now.start[bank * PORTS + beat.port], program_now,
+                       program_now, 9, rows_hit, ambiguous);
+        tries++;
+      end while (result.error != END_NO_MATCH && tries < 500);
+      if (result.error != END_NO_MATCH) begin
+        fail("no head found that the program leaves without a matching row");
+        return;
+      end
+      beat.sop = 1'b1;
+      beat.data = head[511:0];
+      drive_queue.push_back(beat);
+      beat.sop = 1'b0;
+      beat.data = head[1023:512];
+      drive_queue.push_back(beat);
+    end
+  endfunction
+
+  function automatic int no_match_in_flight();
+    vector_t list [$];
+    int      count = 0;
+    foreach (expect_queue[index]) begin
+      expect_queue[index].model_vectors(list);
+      foreach (list[entry]) begin
+        if (list[entry].error == END_NO_MATCH) begin
+          count++;
+          break;
+        end
+      end
+    end
+    return count;
+  endfunction
+
   // A head left open at the end of a queue would wait for ever, so close
   // the stream with one complete head when the last one is a lone beat 0.
   function automatic void close_stream();
@@ -1846,6 +1905,7 @@ module prs_tb;
         break;
       end
     end
+    no_matches_lost = no_match_in_flight();
     rst_core_n = 1'b0;
     core_down = 1'b1;
     hold_inputs = 1'b1;
@@ -1854,6 +1914,25 @@ module prs_tb;
     rst_core_n = 1'b1;
   endtask
 
+  // The beat offered across a core reset is taken after it. When that beat
+  // opens a head, we let further beats in one at a time until it closes,
+  // because the bench parse takes the rules of a head at its beat 0 and a
+  // program written under the open head would reach it only in part.
+  task automatic close_open_head();
+    for (int steps = 0; steps < 40 && head_open; steps++) begin
+      @(posedge clk_core);
+      skew();
+      hold_inputs = 1'b0;
+      @(posedge clk_core);
+      skew();
+      hold_inputs = 1'b1;
+      wait_cycles(2);
+    end
+    if (head_open) begin
+      fail("the head opened after the core reset never closed");
+    end
+  endtask
+
   // access whose address is taken in the first clk_cfg cycle after release
   task automatic first_cycle_write(bit [15:0] address, bit [31:0] data, bit [1:0] expected, string what);
     bit [1:0] response;
@@ -2044,18 +2123,28 @@ module prs_tb;
     out_ready_percent = 70;
     make_own_program(6);
     write_program(own_program);
-    queue_random_heads(40, 2, 2);
-    close_stream();
+    for (int index = 0; index < 10; index++) begin
+      queue_random_heads(3, 2, 2);
+      queue_no_match_heads(1);
+    end
     wait_heads_in(15);
 
     // core reset in mid-traffic, write in the first clk_cfg cycle after it
     core_reset_in_handshake(3);
+    if (no_matches_lost == 0) begin
+      fail("no NO_MATCH ending in flight when the core reset came");
+    end
     first_cycle_write(16'h0004, 32'h1, RESP_SLVERR, "a core reset");
     core_recover();
     cfg_read_check(16'h0004, 32'h0, 32'hFFFFFFFF, 1'b0);
+    cfg_read_check(16'h0024, 32'h0, 32'hFFFFFFFF, 1'b0);
+    close_open_head();
     write_program(own_program);
     hold_inputs = 1'b0;
     wait_drain("traffic after a core reset");
+    if (no_matches == 0) begin
+      fail("no NO_MATCH ending taken after the core reset");
+    end
     check_counters();
 
     // one-cycle core reset ending on the other clk_cfg phase, read first
@@ -2097,7 +2186,7 @@ module prs_tb;
 
     // cfg reset first sampled in a write handshake cycle, traffic running
     queue_random_heads(60, 2, 2);
-    close_stream();
+    queue_no_match_heads(6);
     wait_heads_in(heads_in + 10);
     @(posedge clk_cfg);
     skew();
@@ -2153,6 +2242,14 @@ module prs_tb;
     check_idcode("in the first tck cycles after trst_n");
     wait_drain("traffic across cfg and test resets");
     check_counters();
+
+    // counted NO_MATCH endings are gone by the first normally served cycle
+    if (no_matches == 0) begin
+      fail("no NO_MATCH ending counted before the last core reset");
+    end
+    pulse_core_reset(1);
+    first_cycle_read(16'h0024, RESP_OKAY, 32'h0, "a core reset with NO_MATCH endings counted", 4);
+    core_down = 1'b0;
   endtask
 
   // ---- configuration port ----
@@ -2225,7 +2322,7 @@ module prs_tb;
     end
 
     // SLVERR: unmapped, unaligned, strobes, read-only
-    unmapped = '{16'h0024, 16'h0028, 16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200, 16'h100C, 16'h11FC,
+    unmapped = '{16'h0028, 16'h002C, 16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200, 16'h100C, 16'h11FC,
                  16'h1200, 16'h1FFC, 16'h2400, 16'h2480, 16'h2FFC, 16'h3000, 16'h8000, 16'hFFFC};
     foreach (unmapped[index]) begin
       cfg_write(unmapped[index], rnd());
@@ -2257,7 +2354,7 @@ module prs_tb;
     cfg_read_check(rule_address(6, 2));
     cfg_read_check(extract_address(1, 1, 3));
     cfg_read_check(extract_address(3, 0, 31));
-    for (int index = 0; index < 9; index++) begin
+    for (int index = 0; index < 10; index++) begin
       address = 16'(4 * index);
       if (address != 16'h0004 && address != 16'h0008) begin
         cfg_write(address, 32'hFFFFFFFF);
@@ -2288,11 +2385,20 @@ module prs_tb;
     gap_percent = 20;
     out_ready_percent = 70;
     queue_random_heads(100, 4, 4);
-    close_stream();
+    queue_no_match_heads(8);
     background_reads(60);
     wait_drain("axi traffic");
     check_counters();
 
+    // NO_MATCHES is read-only and keeps its count
+    if (no_matches == 0) begin
+      fail("axi traffic gave no NO_MATCH ending");
+    end
+    cfg_write(16'h0024, ~32'(no_matches));
+    cfg_write(16'h0024, 32'h0);
+    check_counters();
+    no_match_read_timing();
+
     // status with heads held inside, then with a head open
     out_stall = 1'b1;
     queue_random_heads(6, 0, 0);
@@ -2363,6 +2469,129 @@ module prs_tb;
     cfg_read_check(16'h0008, 32'h1, 32'h1F, 1'b0);
   endtask
 
+  // A read takes the counters some clk_core cycles after its address
+  // handshake (three, by the interface). A NO_MATCH vector is taken at each
+  // offset from the handshake in turn, once under a read of PARSE_ERRORS
+  // and once under a read of NO_MATCHES. Both count the vector, so both
+  // must leave it out at the same offsets, and the offsets must reach the
+  // cycle of the read, where the value before the vector is returned.
+  task automatic no_match_read_timing();
+    bit    counted [2];
+    string verdict [2];
+    int    first_left_out = -1;
+    int    ready_percent;
+
+    ready_percent = out_ready_percent;
+    out_ready_percent = 100;
+    for (int offset = 0; offset < 6; offset++) begin
+      read_across_vector(16'h0020, offset, counted[0]);
+      read_across_vector(16'h0024, offset, counted[1]);
+      if (counted[1] !== counted[0]) begin
+        foreach (counted[index]) begin
+          verdict[index] = counted[index] ? "counted" : "left out";
+        end
+        fail($sformatf("vector taken %0d cycles after the read address: %s by PARSE_ERRORS, %s by NO_MATCHES",
+                       offset, verdict[0], verdict[1]));
+      end
+      if (!counted[1] && first_left_out < 0) begin
+        first_left_out = offset;
+      end
+    end
+    if (first_left_out <= 0) begin
+      fail("the NO_MATCH vectors did not straddle the cycle in which the core reads NO_MATCHES");
+    end
+    else begin
+      $display("NO_MATCHES leaves out a vector taken %0d or more core cycles after the read address", first_left_out);
+    end
+    out_ready_percent = ready_percent;
+  endtask
+
+  // One NO_MATCH vector taken offset core cycles after the address handshake
+  // of a counter read; counted is set when the read value includes it.
+  task automatic read_across_vector(input bit [15:0] address, input int offset, output bit counted);
+    bit [31:0] value;
+    bit [31:0] data;
+    bit [1:0]  response;
+    bit        read_taken;
+    bit        vector_taken;
+    bit        answered;
+    bit [3:0]  ending;
+    int        edges;
+    string     what;
+
+    // vector held at the output
+    counted = 1'b0;
+    out_stall = 1'b1;
+    queue_no_match_heads(1);
+    edges = 0;
+    while (out_valid !== 1'b1 && edges < 2000) begin
+      @(posedge clk_core);
+      edges++;
+    end
+    if (out_valid !== 1'b1 || expect_queue.size() != 1) begin
+      fail("no NO_MATCH vector waiting at the output");
+    end
+    value = 32'(address == 16'h0020 ? parse_errors : no_matches);
+    cfg_read_check(address, value, 32'hFFFFFFFF, 1'b0);
+
+    // Counted from a clk_cfg edge, so even edges are clk_cfg edges. The
+    // read address is taken at edge 2, and out_ready is high for the one
+    // core cycle before edge 2 + offset.
+    @(posedge clk_cfg);
+    skew();
+    cfg_arvalid = 1'b1;
+    cfg_araddr = address;
+    out_stall = offset != 0;
+    read_taken = 1'b0;
+    vector_taken = 1'b0;
+    answered = 1'b0;
+    ending = '0;
+    data = '0;
+    response = 2'b11;
+    edges = 0;
+    while ((edges < 2 + offset || !answered) && edges < 2 * axi_timeout) begin
+      @(posedge clk_core);
+      edges++;
+      if (edges == 2) begin
+        read_taken = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
+      end
+      if (edges == 2 + offset) begin
+        vector_taken = out_valid === 1'b1 && out_ready === 1'b1;
+        ending = out_error;
+      end
+      if (edges > 2 && edges % 2 == 0 && cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
+        answered = 1'b1;
+        response = cfg_rresp;
+        data = cfg_rdata;
+      end
+      skew();
+      if (edges == 2) begin
+        cfg_arvalid = 1'b0;
+      end
+      if (edges == offset) begin
+        out_stall = 1'b0;
+      end
+      if (edges == offset + 1) begin
+        out_stall = 1'b1;
+      end
+    end
+
+    // the read returns the count before or after the vector, and the next read after it
+    what = $sformatf("read of %04h across a NO_MATCH vector %0d cycles later", address, offset);
+    if (!read_taken || !vector_taken || ending !== END_NO_MATCH || !answered) begin
+      fail($sformatf("%s: read taken %0b, vector taken %0b, ending %0d, answered %0b", what, read_taken,
+                     vector_taken, ending, answered));
+    end
+    else if (response !== RESP_OKAY || (data !== value && data !== value + 32'h1)) begin
+      fail($sformatf("%s: response %0d data %08h, expected OKAY with %08h or %08h", what, response, data, value,
+                     value + 32'h1));
+    end
+    counted = data === value + 32'h1;
+    cfg_read_check(address, value + 32'h1, 32'hFFFFFFFF, 1'b0);
+    out_stall = 1'b0;
+    wait_drain("NO_MATCH vector across a counter read");
+  endtask
+
   // write and read presented in one cycle; the write goes first
   task automatic write_and_read_together(bit [15:0] write_to, bit [31:0] data, bit [15:0] read_from);
     bit [1:0]   write_response;
@@ -2467,9 +2696,10 @@ module prs_tb;
   // ---- memory BIST ----
 
   task automatic bist_run_under_traffic();
-    longint drained;
-    longint finished;
-    int     cycles;
+    longint  drained;
+    longint  finished;
+    realtime drained_time;
+    int      cycles;
 
     gap_percent = 0;
     out_ready_percent = 70;
@@ -2498,6 +2728,7 @@ module prs_tb;
     #(0.05);
     hold_inputs = 1'b1;
     drained = core_cycle;
+    drained_time = $realtime;
     first_in_ready_cycle = -1;
     closed_in_ready_cycles = 0;
     expect_outputs_closed = 1'b1;
@@ -2537,6 +2768,9 @@ module prs_tb;
     end
     else begin
       $display("memory BIST held the block %0d cycles after it drained", finished - drained);
+      // The power analysis of memory BIST takes its window from these two figures.
+      $display("FIGURE bist_window_start_ns %0.3f", drained_time);
+      $display("FIGURE bist_window_end_ns %0.3f", first_in_ready_time);
       if (finished - drained < 1000 || finished - drained > 2600) begin
         fail($sformatf("memory BIST run took %0d cycles after the drain", finished - drained));
       end
diff --git a/tb/prs_tb_pkg.sv b/tb/prs_tb_pkg.sv
index b75ee00..2444d4b 100644
--- a/tb/prs_tb_pkg.sv
+++ b/tb/prs_tb_pkg.sv
@@ -30,7 +30,7 @@ package prs_tb_pkg;
   // register kinds
   typedef enum int {
     REG_UNMAPPED, REG_BLOCK_ID, REG_CONTROL, REG_STATUS, REG_ENGINES,
-    REG_HEADS_IN, REG_HEADS_OUT, REG_BEATS_DROPPED, REG_FRAMING_ERRORS, REG_PARSE_ERRORS,
+    REG_HEADS_IN, REG_HEADS_OUT, REG_BEATS_DROPPED, REG_FRAMING_ERRORS, REG_PARSE_ERRORS, REG_NO_MATCHES,
     REG_START, REG_RULE_KEY, REG_RULE_STATE, REG_RULE_ACTION, REG_EXTRACT
   } reg_kind_t;
 
@@ -75,6 +75,7 @@ package prs_tb_pkg;
       16'h0018: return REG_BEATS_DROPPED;
       16'h001C: return REG_FRAMING_ERRORS;
       16'h0020: return REG_PARSE_ERRORS;
+      16'h0024: return REG_NO_MATCHES;
       default: ;
     endcase
     if (address >= 16'h0100 && address < 16'h0180) begin
