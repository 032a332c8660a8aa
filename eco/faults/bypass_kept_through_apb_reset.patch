A deliberate design bug in the release 1.1 change.
CTRL.BYPASS keeps its value through the APB reset, where it should reset
to 0.
Bench run test=bypass must fail, first with "APB reset under BYPASS: CTRL
read in the first cycle after the APB reset gave PSLVERR=0 data=00000002,
expected 0".

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -104,7 +104,7 @@
      always @(posedge pclk) begin
          if (prst) begin
              profile <= 1'b0;
-+            bypass <= 1'b0;
++            bypass <= bypass;
              profile_pending <= 1'b1;
              profile_request <= 1'b0;
              settle <= 2'd0;
