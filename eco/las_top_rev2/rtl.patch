diff -ru a/rtl/las_regs.sv b/rtl/las_regs.sv
--- a/rtl/las_regs.sv
+++ b/rtl/las_regs.sv
@@ -36,15 +36,20 @@
   localparam logic [7:0] SELECT_ADDRESS     = 8'h20;
   localparam logic [7:0] COMPLETION_ADDRESS = 8'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5302;
 
   logic        command_pending;
   logic        clear_errors;
+  logic        clear_dropped;
+  logic        clear_zero_reads;
   logic [15:0] dropped_count;
   logic [15:0] zero_read_count;
   logic [31:0] read_value;
 
   assign clear_errors = req_valid && req_write && req_addr == ERRORS_ADDRESS;
+  // write one to clear, by field: data bit 0 clears [15:0], bit 16 clears [31:16]
+  assign clear_dropped = clear_errors && req_wdata[0];
+  assign clear_zero_reads = clear_errors && req_wdata[16];
 
   // read mux
   always_comb begin
@@ -105,7 +110,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dropped_count <= '0;
-    end else if (clear_errors) begin
+    end else if (clear_dropped) begin
       dropped_count <= {15'b0, write_dropped};
     end else if (write_dropped && dropped_count != 16'hFFFF) begin
       dropped_count <= dropped_count + 16'd1;
@@ -115,7 +120,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       zero_read_count <= '0;
-    end else if (clear_errors) begin
+    end else if (clear_zero_reads) begin
       zero_read_count <= {15'b0, read_error};
     end else if (read_error && zero_read_count != 16'hFFFF) begin
       zero_read_count <= zero_read_count + 16'd1;
diff -ru a/rtl/las_tap.sv b/rtl/las_tap.sv
--- a/rtl/las_tap.sv
+++ b/rtl/las_tap.sv
@@ -34,7 +34,7 @@
   localparam logic [3:0] CONTROL_INSTRUCTION = 4'b1000;
   localparam logic [3:0] STATUS_INSTRUCTION  = 4'b1001;
   localparam logic [3:0] IR_CAPTURE_VALUE    = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE       = 32'h14C4_1001;
+  localparam logic [31:0] IDCODE_VALUE       = 32'h24C4_1001;
 
   tap_state_t  state;
   tap_state_t  next_state;
