A deliberate design bug in the release 1.1 change.
A marked INVALIDATE that comes without a profile change clears BYPASS in the
lookup.
Bench run test=bypass must fail, first with "miss request 73 of the run:
expected tag 00b400003, got 00b40002a".

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -301,11 +301,13 @@
              ce <= 4'd0;
              we <= 4'd0;
          end else begin
-@@ -328,8 +335,10 @@
+@@ -328,8 +335,12 @@
                      issue_pass <= issue_last ? 2'd0 : issue_pass + 2'd1;
                  if (clear_now & head_clear)
                      entry_valid <= 256'd0;
 -                if (clear_now & head_profile_load)
++                if (clear_now & head_clear & ~head_profile_load)
++                    bypass <= 1'b0;
 +                if (clear_now & head_profile_load) begin
                      profile <= head_profile;
 +                    bypass <= head_bypass;
