A deliberate design bug in the release 1.1 change, made in the 1.0 source
that the release 1.1 patch then changes.
MISSES does not count the misses of a pass under BYPASS.
Bench run test=bypass must fail, first with "case bypass: MISSES is 145,
expected 341".

--- a/rtl/txd_lookup.v
+++ b/rtl/txd_lookup.v
@@ -436,7 +436,7 @@
             misses_counted <= 3'd0;
         end else if (advance & check & ~second_replay) begin
             hits_counted <= hit_sum;
-            misses_counted <= miss_sum;
+            misses_counted <= bypass ? 3'd0 : miss_sum;
         end else begin
             hits_counted <= 3'd0;
             misses_counted <= 3'd0;
