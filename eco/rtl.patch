--- a/rtl/keflavik_txd.v
+++ b/rtl/keflavik_txd.v
@@ -86,10 +86,12 @@
     wire           head_clear;
     wire           head_profile_load;
     wire           head_profile;
+    wire           head_bypass;
 
     wire           event_invalidate;
     wire           event_profile;
     wire           event_profile_value;
+    wire           event_bypass_value;
     wire           profile_known;
 
     wire           miss_valid;
@@ -139,6 +141,7 @@
     wire           profile_req;
     wire           profile_ack;
     wire           profile_data;
+    wire           bypass_data;
     wire           invalidate_req;
     wire           invalidate_ack;
     wire           snapshot_req;
@@ -171,6 +174,7 @@
         .event_invalidate    (event_invalidate),
         .event_profile       (event_profile),
         .event_profile_value (event_profile_value),
+        .event_bypass_value  (event_bypass_value),
         .profile_known       (profile_known),
         .head_valid          (head_valid),
         .head_ready          (head_ready),
@@ -186,6 +190,7 @@
         .head_clear          (head_clear),
         .head_profile_load   (head_profile_load),
         .head_profile        (head_profile),
+        .head_bypass         (head_bypass),
         .miss_valid          (miss_valid),
         .miss_ready          (miss_ready),
         .miss_tag            (miss_tag),
@@ -218,6 +223,7 @@
         .head_clear        (head_clear),
         .head_profile_load (head_profile_load),
         .head_profile      (head_profile),
+        .head_bypass       (head_bypass),
         .miss_valid        (miss_valid),
         .miss_ready        (miss_ready),
         .miss_tag          (miss_tag),
@@ -370,6 +376,7 @@
         .profile_req         (profile_req),
         .profile_ack         (profile_ack),
         .profile_data        (profile_data),
+        .bypass_data         (bypass_data),
         .invalidate_req      (invalidate_req),
         .invalidate_ack      (invalidate_ack),
         .snapshot_req        (snapshot_req),
@@ -379,6 +386,7 @@
         .event_invalidate    (event_invalidate),
         .event_profile       (event_profile),
         .event_profile_value (event_profile_value),
+        .event_bypass_value  (event_bypass_value),
         .profile_known       (profile_known)
     );
 
@@ -397,6 +405,7 @@
         .profile_req    (profile_req),
         .profile_ack    (profile_ack),
         .profile_data   (profile_data),
+        .bypass_data    (bypass_data),
         .invalidate_req (invalidate_req),
         .invalidate_ack (invalidate_ack),
         .snapshot_req   (snapshot_req),
--- a/rtl/txd_apb.v
+++ b/rtl/txd_apb.v
@@ -16,6 +16,7 @@
     output wire           profile_req,
     input  wire           profile_ack,
     output wire           profile_data,
+    output wire           bypass_data,
     output wire           invalidate_req,
     input  wire           invalidate_ack,
     output wire           snapshot_req,
@@ -34,9 +35,11 @@
     wire core_reset_sync;
 
     reg         profile;           // CTRL.PROFILE
+    reg         bypass;            // CTRL.BYPASS, from release 1.1
     reg         profile_pending;
     reg         profile_request;
     reg         profile_value;
+    reg         bypass_value;
     reg         invalidate_request;
     reg         snapshot_request;
     reg [1:0]   settle;
@@ -100,7 +103,7 @@
     always @(*) begin
         immediate_data = 32'd0;
         if (~apb_pwrite & select_ctrl)
-            immediate_data = {31'd0, profile};
+            immediate_data = {30'd0, bypass, profile};
         else if (~apb_pwrite & select_status)
             immediate_data = {30'd0, profile_pending | profile_request, core_reset_sync};
     end
@@ -119,6 +122,7 @@
     always @(posedge pclk) begin
         if (prst) begin
             profile <= 1'b0;
+            bypass <= 1'b0;
             profile_pending <= 1'b1;
             profile_request <= 1'b0;
             settle <= 2'd0;
@@ -126,8 +130,10 @@
             if (~settled)
                 settle <= settle + 2'd1;
 
-            if (ctrl_write)
+            if (ctrl_write) begin
                 profile <= apb_pwdata[0];
+                bypass <= apb_pwdata[1];
+            end
 
             if (ctrl_write | core_reset_sync)
                 profile_pending <= 1'b1;
@@ -143,10 +149,13 @@
         end
     end
 
-    // The transferred value changes only while no request is raised.
+    // The transferred values change only while no request is raised. BYPASS
+    // travels with PROFILE, so a change of either is a profile change.
     always @(posedge pclk) begin
-        if (profile_start)
+        if (profile_start) begin
             profile_value <= profile;
+            bypass_value <= bypass;
+        end
     end
 
     // WAITING ACCESSES
@@ -229,6 +238,7 @@
 
     assign profile_req = profile_request;
     assign profile_data = profile_value;
+    assign bypass_data = bypass_value;
     assign invalidate_req = invalidate_request;
     assign snapshot_req = snapshot_request;
 
--- a/rtl/txd_counters.v
+++ b/rtl/txd_counters.v
@@ -14,6 +14,7 @@
     input  wire           profile_req,
     output wire           profile_ack,
     input  wire           profile_data,
+    input  wire           bypass_data,
     input  wire           invalidate_req,
     output wire           invalidate_ack,
     input  wire           snapshot_req,
@@ -25,6 +26,7 @@
     output wire           event_invalidate,
     output wire           event_profile,
     output wire           event_profile_value,
+    output wire           event_bypass_value,
     output wire           profile_known
 );
 
@@ -46,6 +48,7 @@
     reg         known;
     reg         profile_pulse;
     reg         profile_value;
+    reg         bypass_value;
     reg         invalidate_pulse;
     reg [127:0] snapshot;
     reg         request_counted;
@@ -159,8 +162,10 @@
 
     // HELD DATA
     always @(posedge gated_clk) begin
-        if (profile_rise)
+        if (profile_rise) begin
             profile_value <= profile_data;
+            bypass_value <= bypass_data;
+        end
         if (snapshot_rise)
             snapshot <= {texels, misses, hits, requests};
     end
@@ -174,6 +179,7 @@
 
     assign event_profile = profile_pulse;
     assign event_profile_value = profile_value;
+    assign event_bypass_value = bypass_value;
     assign event_invalidate = invalidate_pulse;
     assign profile_known = known;
 
--- a/rtl/txd_intake.v
+++ b/rtl/txd_intake.v
@@ -29,6 +29,7 @@
     input  wire           event_invalidate,
     input  wire           event_profile,
     input  wire           event_profile_value,
+    input  wire           event_bypass_value,
     input  wire           profile_known,
 
     // queue head to lookup
@@ -46,6 +47,7 @@
     output wire           head_clear,
     output wire           head_profile_load,
     output wire           head_profile,
+    output wire           head_bypass,
 
     // miss requests from lookup
     input  wire           miss_valid,
@@ -60,7 +62,7 @@
     output wire           count_request
 );
 
-    localparam ENTRY_BITS = 170;
+    localparam ENTRY_BITS = 171;
 
     wire gated_clk;
 
@@ -75,6 +77,7 @@
     reg                    mark_clear;
     reg                    mark_profile_load;
     reg                    mark_profile;
+    reg                    mark_bypass;
 
     // BLOCK FIFO
     reg [127:0]            fifo_data [0:3];
@@ -101,8 +104,10 @@
     wire entry_clear = mark_clear | mark_profile_load | event_invalidate | event_profile;
     wire entry_profile_load = mark_profile_load | event_profile;
     wire entry_profile = event_profile ? event_profile_value : mark_profile;
+    wire entry_bypass = event_profile ? event_bypass_value : mark_bypass;
 
     wire [ENTRY_BITS-1:0] new_entry = {
+        entry_bypass,
         entry_profile,
         entry_profile_load,
         entry_clear,
@@ -172,6 +177,7 @@
             mark_clear <= 1'b0;
             mark_profile_load <= 1'b0;
             mark_profile <= 1'b0;
+            mark_bypass <= 1'b0;
         end else if (accept) begin
             mark_clear <= 1'b0;
             mark_profile_load <= 1'b0;
@@ -181,6 +187,7 @@
             if (event_profile) begin
                 mark_profile_load <= 1'b1;
                 mark_profile <= event_profile_value;
+                mark_bypass <= event_bypass_value;
             end
         end
     end
@@ -251,4 +258,7 @@
 
     assign count_request = accept;
 
+    // BYPASS of the marked request, from release 1.1
+    assign head_bypass = head_entry[170];
+
 endmodule
--- a/rtl/txd_lookup.v
+++ b/rtl/txd_lookup.v
@@ -23,6 +23,7 @@
     input  wire                 head_clear,
     input  wire                 head_profile_load,
     input  wire                 head_profile,
+    input  wire                 head_bypass,
 
     // miss requests
     output wire                 miss_valid,
@@ -186,6 +187,7 @@
 
     reg [255:0]   entry_valid;
     reg           profile;
+    reg           bypass;
     reg [3:0]     footprint_hold;
 
     reg [3:0]     ce;
@@ -203,9 +205,13 @@
     reg [111:0] first_expect;
     reg [3:0] second_entry_valid;
 
+    // Under BYPASS the first read of every pass misses, whatever the valid
+    // bits and tags say; the replay after the fills reads the banks as usual.
+    wire force_miss = bypass & ~second_replay;
+
     always @(*) begin
         for (b = 0; b < 4; b = b + 1) begin
-            second_entry_valid[b] = entry_valid[{b[1:0], second_addr[b * 6 +: 6]}];
+            second_entry_valid[b] = entry_valid[{b[1:0], second_addr[b * 6 +: 6]}] & ~force_miss;
             bank_hit[b] = second_entry_valid[b]
                         && bank_tag[b * 28 +: 28] == second_expect[b * 28 +: 28];
             bank_miss[b] = second_ce[b] & ~bank_hit[b];
@@ -303,6 +309,7 @@
             pending_fill <= 4'd0;
             entry_valid <= 256'd0;
             profile <= 1'b0;
+            bypass <= 1'b0;
             ce <= 4'd0;
             we <= 4'd0;
         end else begin
@@ -328,8 +335,10 @@
                     issue_pass <= issue_last ? 2'd0 : issue_pass + 2'd1;
                 if (clear_now & head_clear)
                     entry_valid <= 256'd0;
-                if (clear_now & head_profile_load)
+                if (clear_now & head_profile_load) begin
                     profile <= head_profile;
+                    bypass <= head_bypass;
+                end
 
                 // stage 2
                 if (check & ~pass_hit) begin
