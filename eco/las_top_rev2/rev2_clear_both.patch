deliberate test bug: release 1.4 clearing rule planted in revision 2 (any write to ERRORS
clears both fields), by editing the RTL patch; the bench must fail

diff -ru a/eco/las_top_rev2/rtl.patch b/eco/las_top_rev2/rtl.patch
--- a/eco/las_top_rev2/rtl.patch
+++ b/eco/las_top_rev2/rtl.patch
@@ -18,8 +18,8 @@
  
    assign clear_errors = req_valid && req_write && req_addr == ERRORS_ADDRESS;
 +  // write one to clear, by field: data bit 0 clears [15:0], bit 16 clears [31:16]
-+  assign clear_dropped = clear_errors && req_wdata[0];
-+  assign clear_zero_reads = clear_errors && req_wdata[16];
++  assign clear_dropped = clear_errors;
++  assign clear_zero_reads = clear_errors;
  
    // read mux
    always_comb begin
