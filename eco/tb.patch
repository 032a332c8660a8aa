--- a/tb/keflavik_txd_tb.sv
+++ b/tb/keflavik_txd_tb.sv
@@ -156,6 +156,13 @@
     return s;
   endfunction
 
+  task automatic reseed(input int unsigned value);
+    rng_request = xorshift(value * 32'h9E3779B9 + 32'h1);
+    rng_texel = xorshift(value * 32'h85EBCA6B + 32'h2);
+    rng_miss = xorshift(value * 32'hC2B2AE35 + 32'h3);
+    rng_block = xorshift(value * 32'h27D4EB2F + 32'h4);
+  endtask
+
   function automatic int unsigned roll_request(input int unsigned range);
     rng_request = xorshift(rng_request);
     return rng_request % range;
@@ -273,11 +280,21 @@
 
   bit verbose = 1'b0;
 
+  // A stream whose BYPASS switch point is not known in advance gives misses
+  // in a fixed order of tags but in a number that only bounds can check.
+  logic [35:0] loose_pattern[$];
+  int          loose_misses = 0;
+
   function automatic void check_miss(input logic [35:0] tag);
     misses_seen++;
     if (verbose)
       note($sformatf("miss %0d tag %09h, %0d outstanding", misses_seen, tag, outstanding));
-    if (expected_misses.size() == 0) begin
+    if (loose_pattern.size() > 0 && expected_misses.size() == 0) begin
+      if (tag !== loose_pattern[loose_misses % loose_pattern.size()])
+        fail($sformatf("miss request %0d of the stream: expected tag %09h, got %09h", loose_misses,
+                       loose_pattern[loose_misses % loose_pattern.size()], tag));
+      loose_misses++;
+    end else if (expected_misses.size() == 0) begin
       fail($sformatf("unexpected miss request %09h (miss %0d of the run, after request %0d)",
                      tag, misses_seen, request_serial));
     end else begin
@@ -608,6 +625,11 @@
     ctrl_profile = hdr;
   endtask
 
+  task automatic write_ctrl(input bit hdr, input bit bypass, input string what);
+    expect_write(ADDR_CTRL, {30'h0, bypass, hdr}, 1'b0, 0, what);
+    ctrl_profile = hdr;
+  endtask
+
   // REQUEST DRIVER
   bit  abort_traffic = 1'b0;
   bit  driver_done = 1'b0;
@@ -622,9 +644,10 @@
   int  steady_misses_after = -1;
   int  spaced_misses_before = 0;
   int  spaced_misses_after = -1;
-  int  dr7_invalidate_overlaps = 0;
-  int  dr7_profile_overlaps = 0;
-  int  dr7_events = 0;
+  int  invalidate_overlaps = 0;
+  int  profile_overlaps = 0;
+  int  overlap_events = 0;
+  bit  count_overlaps = 1'b0;
 
   logic [179:0] case_ops[$];
   int           case_lines[$];
@@ -698,19 +721,19 @@
     apb_write(ADDR_INVALIDATE, 32'h1, error, waits);
     if (error && !abort_traffic)
       fail($sformatf("%s: INVALIDATE write gave PSLVERR", origin));
-    if (test_name == "dr7" && !abort_traffic) begin
-      dr7_events++;
+    if (count_overlaps && !abort_traffic) begin
+      overlap_events++;
       if (outstanding > 0 || owed_tag.size() > 0)
-        dr7_invalidate_overlaps++;
+        invalidate_overlaps++;
     end
     @(posedge clk);
   endtask
 
-  task automatic do_profile(input bit hdr, input string origin);
+  task automatic do_profile(input bit hdr, input bit bypass, input string origin);
     bit error;
     int waits;
     logic [31:0] data;
-    apb_write(ADDR_CTRL, {31'h0, hdr}, error, waits);
+    apb_write(ADDR_CTRL, {30'h0, bypass, hdr}, error, waits);
     if (error && !abort_traffic)
       fail($sformatf("%s: CTRL write gave PSLVERR", origin));
     ctrl_profile = hdr;
@@ -721,10 +744,10 @@
       if (poll == POLL_LIMIT - 1)
         fail($sformatf("%s: STATUS[1] stayed high after the CTRL write", origin));
     end
-    if (test_name == "dr7" && !abort_traffic) begin
-      dr7_events++;
+    if (count_overlaps && !abort_traffic) begin
+      overlap_events++;
       if (outstanding > 0 || owed_tag.size() > 0)
-        dr7_profile_overlaps++;
+        profile_overlaps++;
     end
     @(posedge clk);
   endtask
@@ -817,8 +840,8 @@
       case (word[179:176])
         4'd0: send_request(word, origin);
         4'd1: do_invalidate(origin);
-        4'd2: do_profile(1'b0, origin);
-        4'd3: do_profile(1'b1, origin);
+        // CTRL writes: bit 0 of the code gives PROFILE, bit 2 BYPASS
+        4'd2, 4'd3, 4'd6, 4'd7: do_profile(word[176], word[178], origin);
         4'd4: begin
           do_drain(origin);
           drain_count++;
@@ -920,7 +943,7 @@
         case_lines.push_back(file_lines[i]);
         if (file_words[i][179:176] == 4'd0)
           case_requests++;
-        if (file_words[i][179:176] > 4'd5) begin
+        if (file_words[i][179:176] > 4'd7) begin
           fail($sformatf("%s/requests.hex line %0d: operation %0d is not defined", dir, file_lines[i],
                          file_words[i][179:176]));
           ok = 1'b0;
@@ -1027,12 +1050,14 @@
     end
   endtask
 
-  // A case that follows another in the same run, from the counters as they are.
-  task automatic run_case_after(input string name);
+  // A case that follows another in the same run, from the counters as they
+  // are, or the first case of a run, from zero.
+  task automatic run_case_after(input string name, input bit first = 1'b0);
     logic [31:0] base[4];
     bit          error;
     int          waits;
-    for (int i = 0; i < 4; i++) begin
+    base = '{32'h0, 32'h0, 32'h0, 32'h0};
+    for (int i = 0; i < 4 && !first; i++) begin
       apb_read(ADDR_REQUESTS + 12'(4 * i), base[i], error, waits);
       if (error)
         fail($sformatf("case %s: counter read %0d before the case gave PSLVERR", name, i));
@@ -1224,7 +1249,7 @@
     bit          error;
     int          waits;
     apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error, waits);
-    if (error || data[0] !== 1'b0)
+    if (error || data[1:0] !== 2'b00)
       fail($sformatf("%s: CTRL read in the first cycle after the APB reset gave PSLVERR=%0d data=%08h, expected 0",
                      what, error, data));
     note($sformatf("%s: CTRL read right after the APB reset completed after %0d wait states", what, waits));
@@ -1339,12 +1364,13 @@
   task automatic test_dr7();
     l1_latency_min = 300;
     l1_latency_max = 300;
+    count_overlaps = 1'b1;
     run_case("dr7");
     note($sformatf("dr7: %0d events, %0d invalidates and %0d profile changes taken while a miss was outstanding",
-                   dr7_events, dr7_invalidate_overlaps, dr7_profile_overlaps));
-    if (dr7_invalidate_overlaps == 0)
+                   overlap_events, invalidate_overlaps, profile_overlaps));
+    if (invalidate_overlaps == 0)
       fail("dr7: no invalidate was taken while a miss was outstanding");
-    if (dr7_profile_overlaps == 0)
+    if (profile_overlaps == 0)
       fail("dr7: no profile change was taken while a miss was outstanding");
   endtask
 
@@ -1662,7 +1688,7 @@
 
     // reset values, no wait states
     wait_profile_taken("after reset");
-    expect_read(ADDR_CTRL, 32'h1, 32'h0, 1'b0, 0, "CTRL after reset");
+    expect_read(ADDR_CTRL, 32'h3, 32'h0, 1'b0, 0, "CTRL after reset");
     expect_read(ADDR_STATUS, 32'h3, 32'h0, 1'b0, 0, "STATUS after reset");
     expect_read(ADDR_INVALIDATE, 32'hFFFF_FFFF, 32'h0, 1'b0, 0, "INVALIDATE read");
     check_counters(0, 0, 0, "counters after reset");
@@ -1700,7 +1726,7 @@
       expect_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, 1'b1, 0, "read of an unmapped address");
       expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, 0, "write to an unmapped address");
     end
-    expect_read(ADDR_CTRL, 32'h1, 32'h0, 1'b0, 0, "CTRL after writes to other addresses");
+    expect_read(ADDR_CTRL, 32'h3, 32'h0, 1'b0, 0, "CTRL after writes to other addresses");
     expect_read(ADDR_STATUS, 32'h3, 32'h0, 1'b0, 0, "STATUS after writes to other addresses");
     check_counters(0, 0, 0, "counters after writes to read-only addresses");
 
@@ -2023,6 +2049,314 @@
     probe_quad(same, same, 1'b0, 1'b1, after_colour, 64'h0, 1'b1, 1'b0, "after three changes, the last HDR");
   endtask
 
+  // CACHE BYPASS
+  task automatic read_counters(output logic [31:0] values[4], input string what);
+    bit error;
+    int waits;
+    for (int i = 0; i < 4; i++) begin
+      apb_read(ADDR_REQUESTS + 12'(4 * i), values[i], error, waits);
+      if (error)
+        fail($sformatf("%s: counter read %0d gave PSLVERR", what, i));
+    end
+  endtask
+
+  // what the four counters added since base
+  task automatic expect_counts(input logic [31:0] base[4], input int requests, input int hits, input int misses,
+                               input string what);
+    logic [31:0] now[4];
+    int          want[4];
+    string       names[4];
+    names = '{"REQUESTS", "HITS", "MISSES", "TEXELS"};
+    want = '{requests, hits, misses, 4 * requests};
+    read_counters(now, what);
+    for (int i = 0; i < 4; i++)
+      if (now[i] - base[i] !== 32'(want[i]))
+        fail($sformatf("%s: %s grew by %0d, expected %0d", what, names[i], now[i] - base[i], want[i]));
+  endtask
+
+  task automatic wait_requests(input int count, input string what);
+    int waited;
+    waited = 0;
+    while (request_serial < count && !abort_traffic) begin
+      @(posedge clk);
+      waited++;
+      if (waited > ACCEPT_TIMEOUT) begin
+        fail($sformatf("%s: request %0d not accepted within %0d cycles", what, count, ACCEPT_TIMEOUT));
+        abort_traffic = 1'b1;
+      end
+    end
+  endtask
+
+  // Both bits read back and reach the core in one transfer. An HDR block
+  // read twice shows PROFILE by its colour and BYPASS by the second miss.
+  task automatic bypass_register();
+    logic [1:0]  values[5];
+    logic [31:0] base[4];
+    logic [35:0] tag;
+    logic [63:0] colour;
+    int          hits;
+    int          misses;
+    values = '{2'b10, 2'b11, 2'b01, 2'b10, 2'b00};
+    hits = 0;
+    misses = 0;
+    read_counters(base, "before the CTRL write-back checks");
+    foreach (values[i]) begin
+      write_ctrl(values[i][0], values[i][1], $sformatf("CTRL write of %02b", values[i]));
+      expect_read(ADDR_CTRL, 32'h3, {30'h0, values[i]}, 1'b0, 0, $sformatf("CTRL read back of %02b", values[i]));
+      expect_read(12'h002, 32'h3, {30'h0, values[i]}, 1'b0, 0, $sformatf("CTRL read at 002 of %02b", values[i]));
+      wait_profile_taken($sformatf("CTRL write of %02b", values[i]));
+      tag = probe_tag(2'(i));
+      colour = hdr_colour(probe_serial);
+      memory[tag] = void_extent(1'b1, colour);
+      for (int round = 0; round < 2; round++)
+        probe_quad(tag, tag, 1'b0, 1'b1, values[i][0] ? colour : ERROR_FP16, 64'h0,
+                   round == 0 || values[i][1], 1'b0,
+                   $sformatf("HDR probe %0d under CTRL %02b", round, values[i]));
+      misses += values[i][1] ? 2 : 1;
+      hits += values[i][1] ? 0 : 1;
+    end
+    expect_counts(base, 2 * $size(values), hits, misses, "counters after the CTRL write-back checks");
+  endtask
+
+  // Requests over two blocks flow while BYPASS is switched, by CTRL writes
+  // that set it and clear it again, or by an APB reset with BYPASS set. A
+  // request accepted before a switch starts is served under the old value,
+  // one accepted after STATUS shows the value taken under the new one, and
+  // the switch falls in between. Each request under BYPASS misses both
+  // blocks, and so does the first after BYPASS is cleared, which empties the
+  // cache. The other requests hit, so the misses bound the stretch under
+  // BYPASS and give HITS and MISSES.
+  task automatic bypass_stream(input bit apb_reset, input string what);
+    logic [35:0] left;
+    logic [35:0] right;
+    logic [63:0] left_colour;
+    logic [63:0] right_colour;
+    logic [31:0] base[4];
+    int          first;
+    int          on_start;
+    int          on_taken;
+    int          off_start;
+    int          off_taken;
+    int          pairs_at_start;
+    int          total;
+    int          span;
+    bit          stop;
+    left = probe_tag(apb_reset ? 2'd2 : 2'd0);
+    left_colour = ldr_colour(probe_serial);
+    memory[left] = void_extent(1'b0, left_colour);
+    right = probe_tag(apb_reset ? 2'd3 : 2'd1);
+    right_colour = ldr_colour(probe_serial);
+    memory[right] = void_extent(1'b0, right_colour);
+    write_ctrl(1'b0, apb_reset, {what, ", CTRL before the stream"});
+    wait_profile_taken({what, ", CTRL before the stream"});
+    probe_quad(left, right, 1'b1, 1'b0, unorm8_of(left_colour), unorm8_of(right_colour), 1'b1, 1'b1,
+               {what, ", blocks of the stream"});
+    read_counters(base, {what, ", before the stream"});
+    loose_misses = 0;
+    loose_pattern = '{left, right};
+    tex_ready_percent = 85;
+    first = request_serial;
+    on_start = 0;
+    on_taken = 0;
+    stop = 1'b0;
+    fork
+      while (!stop && !abort_traffic)
+        queue_quad(left, right, 1'b1, 1'b0, unorm8_of(left_colour), unorm8_of(right_colour), 1'b0, 1'b0,
+                   {what, ", stream over two blocks"});
+      begin
+        if (!apb_reset) begin
+          wait_requests(first + 40, what);
+          on_start = request_serial - first;
+          write_ctrl(1'b0, 1'b1, {what, ", BYPASS set under traffic"});
+          wait_profile_taken({what, ", BYPASS set under traffic"});
+          on_taken = request_serial - first;
+        end
+        wait_requests(request_serial + 40, what);
+        if (apb_reset) begin
+          apb_lock();
+          @(negedge pclk);
+          presetn = 1'b0;
+          pairs_at_start = pairs_received;
+          repeat (8)
+            @(posedge pclk);
+          @(negedge pclk);
+          if (pairs_received == pairs_at_start)
+            fail($sformatf("%s: no texel pair was delivered during the APB reset", what));
+          off_start = request_serial - first;
+          presetn = 1'b1;
+          ctrl_profile = 1'b0;
+          first_access_after_apb_reset(what);
+          apb_unlock();
+        end else begin
+          off_start = request_serial - first;
+          write_ctrl(1'b0, 1'b0, {what, ", BYPASS cleared under traffic"});
+        end
+        wait_profile_taken({what, ", BYPASS cleared"});
+        off_taken = request_serial - first;
+        wait_requests(request_serial + 40, what);
+        stop = 1'b1;
+      end
+    join
+    do_drain(what);
+    tex_ready_percent = 100;
+    total = request_serial - first;
+    span = loose_misses / 2 - 1;
+    note($sformatf("%s: %0d requests, %0d misses, BYPASS set between requests %0d and %0d, cleared between %0d and %0d",
+                   what, total, loose_misses, on_start, on_taken, off_start, off_taken));
+    // one request of margin on each bound for an edge that takes both
+    if (loose_misses % 2 != 0 || span < off_start - on_taken - 1 || span > off_taken - on_start + 1)
+      fail($sformatf("%s: %0d misses, so %0d requests under BYPASS, outside %0d to %0d", what, loose_misses,
+                     span, off_start - on_taken - 1, off_taken - on_start + 1));
+    expect_counts(base, total, 2 * total - loose_misses, loose_misses, {what, ", counters after the stream"});
+    loose_pattern.delete();
+    expect_read(ADDR_CTRL, 32'h3, 32'h0, 1'b0, 0, {what, ", CTRL after the stream"});
+  endtask
+
+  // A core reset cuts requests that miss under BYPASS. CTRL keeps BYPASS, the
+  // APB side sends it again, and a request held from the first cycle after the
+  // reset and the next one both miss.
+  task automatic bypass_core_reset();
+    logic [35:0] tag;
+    logic [63:0] colour;
+    int          pairs_at_start;
+    int          taken;
+    int          waited;
+    write_ctrl(1'b0, 1'b1, "BYPASS before a core reset");
+    wait_profile_taken("BYPASS before a core reset");
+    tag = probe_tag(2'd2);
+    colour = ldr_colour(probe_serial);
+    memory[tag] = void_extent(1'b0, colour);
+    loose_misses = 0;
+    loose_pattern = '{tag};
+    pairs_at_start = pairs_received;
+    fork
+      begin
+        for (int i = 0; i < 400 && !abort_traffic; i++)
+          queue_quad(tag, tag, 1'b0, 1'b0, unorm8_of(colour), 64'h0, 1'b0, 1'b0, "request under BYPASS cut by a core reset");
+      end
+      begin
+        waited = 0;
+        while (pairs_received - pairs_at_start < 30 && waited < DRAIN_TIMEOUT) begin
+          @(posedge clk);
+          waited++;
+        end
+        @(negedge clk);
+        rst_n = 1'b0;
+        repeat (6)
+          @(posedge clk);
+        abort_traffic = 1'b1;
+      end
+    join
+    taken = (pairs_received - pairs_at_start) / 2;
+    note($sformatf("core reset under BYPASS: %0d requests completed and %0d misses before the reset", taken, loose_misses));
+    if (taken < 15 || loose_misses < taken)
+      fail($sformatf("core reset under BYPASS: %0d misses for %0d completed requests of one block", loose_misses, taken));
+    repeat (20)
+      @(posedge clk);
+    flush_expected("core reset under BYPASS");
+    loose_pattern.delete();
+    abort_traffic = 1'b0;
+    expect_read(ADDR_CTRL, 32'h3, 32'h2, 1'b0, 0, "CTRL in a core reset under BYPASS");
+    release_core_reset();
+    fork
+      for (int round = 0; round < 2; round++)
+        probe_quad(tag, tag, 1'b0, 1'b0, unorm8_of(colour), 64'h0, 1'b1, 1'b0,
+                   round == 0 ? "request held from the first cycle after a core reset under BYPASS"
+                              : "second request after a core reset, BYPASS kept");
+      counter_read_after_core_reset(ADDR_MISSES, "first cycle after a core reset under BYPASS");
+    join
+    expect_read(ADDR_CTRL, 32'h3, 32'h2, 1'b0, 0, "CTRL after a core reset under BYPASS");
+    check_counters(2, 0, 2, "counters after a core reset under BYPASS");
+  endtask
+
+  // Both resets at once under BYPASS, the core released first and the APB
+  // side 20 pclk cycles later. The APB reset clears BYPASS, so CTRL reads 0 in
+  // the first cycle after it, and of two requests for one block, the first
+  // held from the core's release, the first misses and the second hits. The
+  // first must not be accepted before the APB reset ends.
+  task automatic bypass_both_resets();
+    logic [35:0] tag;
+    logic [63:0] colour;
+    longint      release_cycle;
+    longint      apb_release_cycle;
+    int          waited;
+    write_ctrl(1'b0, 1'b1, "BYPASS before both resets");
+    wait_profile_taken("BYPASS before both resets");
+    tag = probe_tag(2'd1);
+    colour = ldr_colour(probe_serial);
+    memory[tag] = void_extent(1'b0, colour);
+    for (int round = 0; round < 2; round++)
+      probe_quad(tag, tag, 1'b0, 1'b0, unorm8_of(colour), 64'h0, 1'b1, 1'b0,
+                 "request under BYPASS before both resets");
+    apb_lock();
+    @(negedge pclk);
+    presetn = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (20)
+      @(posedge clk);
+    flush_expected("both resets under BYPASS");
+    @(negedge clk);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    apb_release_cycle = -1;
+    fork
+      hold_first_request(tag, unorm8_of(colour), 1'b0, release_cycle, waited,
+                         "request held after both resets under BYPASS");
+      begin
+        repeat (20)
+          @(posedge pclk);
+        @(negedge pclk);
+        presetn = 1'b1;
+        ctrl_profile = 1'b0;
+        apb_release_cycle = cycle;
+        first_access_after_apb_reset("both resets under BYPASS");
+        apb_unlock();
+      end
+    join
+    if (apb_release_cycle < 0 || accept_cycle[request_serial] <= apb_release_cycle)
+      fail($sformatf("both resets under BYPASS: request accepted at cycle %0d, before the APB reset ended at cycle %0d",
+                     accept_cycle[request_serial], apb_release_cycle));
+    probe_quad(tag, tag, 1'b0, 1'b0, unorm8_of(colour), 64'h0, 1'b0, 1'b0,
+               "second request after both resets, BYPASS cleared");
+    expect_read(ADDR_CTRL, 32'h3, 32'h0, 1'b0, 0, "CTRL after both resets under BYPASS");
+    check_counters(2, 1, 1, "counters after both resets under BYPASS");
+  endtask
+
+  // The bypass cases, then what the bench builds itself. A replay forced to
+  // miss would ask for its blocks again, which the miss stream check fails.
+  task automatic test_bypass();
+    string names[2];
+    names = '{"bypass", "bypass_pending"};
+    foreach (names[i]) begin
+      // the second case changes BYPASS while a miss is pending
+      l1_latency_min = i == 0 ? 1 : 300;
+      l1_latency_max = i == 0 ? 30 : 300;
+      tex_ready_percent = i == 0 ? 80 : 100;
+      miss_ready_percent = i == 0 ? 80 : 100;
+      gap_percent = i == 0 ? 20 : 0;
+      gap_max = 4;
+      count_overlaps = (i == 1);
+      run_case_after(names[i], i == 0);
+    end
+    count_overlaps = 1'b0;
+    gap_percent = 0;
+    tex_ready_percent = 100;
+    miss_ready_percent = 100;
+    note($sformatf("bypass_pending: %0d events, %0d invalidates and %0d CTRL writes taken while a miss was outstanding",
+                   overlap_events, invalidate_overlaps, profile_overlaps));
+    if (invalidate_overlaps < 3 || profile_overlaps < 7)
+      fail("bypass_pending: fewer than 3 invalidates or 7 CTRL writes were taken while a miss was outstanding");
+
+    l1_latency_min = 2;
+    l1_latency_max = 12;
+    bypass_register();
+    for (int apb_reset = 0; apb_reset < 2; apb_reset++)
+      bypass_stream(apb_reset, apb_reset ? "APB reset under BYPASS" : "BYPASS under traffic");
+    bypass_core_reset();
+    bypass_both_resets();
+  endtask
+
   // MAIN
   initial begin : watchdog
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
@@ -2034,6 +2368,7 @@
   end
 
   initial begin : main
+    string random_cases[$];
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.938;
     clk_skew_ns = period_ns / 4.0;
@@ -2077,7 +2412,23 @@
         miss_ready_percent = 70;
         l1_latency_min = 1;
         l1_latency_max = 40;
-        run_case(case_name);
+        // Without a case, random1 with the run's seed, then random2 with the
+        // next. Both use the same tags, so a CTRL write clears the cache
+        // between them at a known point.
+        if (case_name != "random") begin
+          random_cases.push_back(case_name);
+        end else begin
+          random_cases.push_back("random1");
+          random_cases.push_back("random2");
+        end
+        foreach (random_cases[i]) begin
+          if (i > 0) begin
+            reseed(seed + i);
+            write_profile(1'b0, {"before ", random_cases[i]});
+            wait_profile_taken({"before ", random_cases[i]});
+          end
+          run_case_after(random_cases[i], i == 0);
+        end
       end
       "seams", "special", "formats": begin
         l1_latency_min = 2;
@@ -2091,6 +2442,7 @@
         run_case_after("formats");
       end
       "dr7": test_dr7();
+      "bypass": test_bypass();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "apb": test_apb();
