A deliberate design bug in the release 1.1 change.
The APB side clears CTRL.BYPASS while it sees the core in reset, where the
interface keeps it through a core reset.
Bench run test=bypass must fail, first with "CTRL in a core reset under
BYPASS: read of 000 gave 00000000, expected 00000002".

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -108,7 +108,7 @@
              profile_pending <= 1'b1;
              profile_request <= 1'b0;
              settle <= 2'd0;
-@@ -126,8 +130,10 @@
+@@ -126,8 +130,11 @@
              if (~settled)
                  settle <= settle + 2'd1;
  
@@ -116,7 +116,8 @@
 +            if (ctrl_write) begin
                  profile <= apb_pwdata[0];
 +                bypass <= apb_pwdata[1];
-+            end
++            end else if (core_reset_sync)
++                bypass <= 1'b0;
  
              if (ctrl_write | core_reset_sync)
                  profile_pending <= 1'b1;
