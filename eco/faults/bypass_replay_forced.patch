A deliberate design bug in the release 1.1 change, for design review DR-23.
The replay after the fills is forced to miss too under BYPASS, so it asks
for the blocks of its pass again instead of reading them.
Bench run test=bypass must fail, first with "miss request 16 of the run:
expected tag 00b400003, got 00b400026".

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -284,7 +284,7 @@
  
 +    // Under BYPASS the first read of every pass misses, whatever the valid
 +    // bits and tags say; the replay after the fills reads the banks as usual.
-+    wire force_miss = bypass & ~second_replay;
++    wire force_miss = bypass;
 +
      always @(*) begin
          for (b = 0; b < 4; b = b + 1) begin
