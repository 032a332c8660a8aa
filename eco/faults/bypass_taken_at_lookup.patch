A deliberate design bug in the release 1.1 change.
The lookup takes BYPASS as it last reached the core when the marked request
is looked up, not the value that the request was accepted under.
Bench run test=bypass must fail, first with "case bypass_pending: 1 expected
miss requests never came".

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -257,7 +257,7 @@
      assign count_request = accept;
  
 +    // BYPASS of the marked request, from release 1.1
-+    assign head_bypass = head_entry[170];
++    assign head_bypass = event_bypass_value;
 +
  endmodule
 --- a/rtl/txd_lookup.v
