A deliberate design bug in the release 1.1 change.
A profile change that arrives while no request is accepted marks the next
request with BYPASS cleared, so the value is lost when the request comes
later.
Bench run test=bypass must fail, first with "miss request 17 of the run:
expected tag 00b400003, got 00b40002a".

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -248,7 +248,7 @@
              if (event_profile) begin
                  mark_profile_load <= 1'b1;
                  mark_profile <= event_profile_value;
-+                mark_bypass <= event_bypass_value;
++                mark_bypass <= 1'b0;
              end
          end
      end
