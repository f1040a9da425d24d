diff -ru a/tb/las_tb_pkg.sv b/tb/las_tb_pkg.sv
--- a/tb/las_tb_pkg.sv
+++ b/tb/las_tb_pkg.sv
@@ -12,8 +12,12 @@
   localparam logic [7:0] REG_COMPLETION_SELECT = 8'h20;
   localparam logic [7:0] REG_COMPLETION = 8'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5301;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_1001;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5302;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_1001;
+
+  // ERRORS is write one to clear, by field
+  localparam logic [31:0] CLEAR_DROPPED = 32'h0000_0001;
+  localparam logic [31:0] CLEAR_ZERO_READS = 32'h0001_0000;
 
   // result codes
   localparam int CODE_OK = 0;
diff -ru a/tb/las_tb.sv b/tb/las_tb.sv
--- a/tb/las_tb.sv
+++ b/tb/las_tb.sv
@@ -1319,8 +1319,10 @@
       if (address == REG_COMMAND)
         command_completed();
       else if (address == REG_ERRORS && !transaction_reset) begin
-        dropped_writes = 0;
-        zero_reads = 0;
+        if (data[0])
+          dropped_writes = 0;
+        if (data[16])
+          zero_reads = 0;
       end else if (address == REG_COMPLETION_SELECT && !transaction_reset)
         completion_select = data[5:0];
     end
@@ -2135,6 +2137,166 @@
     report_figures();
   endtask
 
+  // error events on wave 7 of handle 63, which is not open
+  function automatic beat_t stray_beat();
+    beat_t beat;
+    beat.handle = 6'd63;
+    beat.wave = 3'd7;
+    beat.slot = 5'($urandom);
+    beat.vertex_group = 1'($urandom);
+    beat.last = 1'($urandom);
+    beat.mask = 16'($urandom);
+    beat.data = random_lanes();
+    return beat;
+  endfunction
+
+  task automatic error_events(int beat_count, int read_count);
+    int unsigned first_cycle;
+    int unsigned last_cycle;
+    int unsigned read_first;
+    int unsigned read_last;
+    beat_t beats[$];
+    request_t requests[$];
+    if (handle_valid[63] && owner_page(63, 7) >= 0)
+      bench_fail("testbench needs wave 7 of handle 63 not open");
+    for (int index = 0; index < beat_count; index++)
+      beats.push_back(stray_beat());
+    for (int index = 0; index < read_count; index++)
+      requests.push_back(make_request(63, 7, $urandom % 32, $urandom % 32, $urandom % 4));
+    fork
+      send_beats(beats, first_cycle, last_cycle);
+      send_requests(requests, read_first, read_last);
+    join
+    end_streams();
+    drain_reads();
+    wait_core(4);
+  endtask
+
+  // ERRORS clears by field: bit 0 clears [15:0], bit 16 clears [31:16], other bits nothing
+  task automatic errors_clear_by_field();
+    logic [31:0] writes[$];
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    logic [31:0] expected;
+    writes = '{32'h0, 32'hFFFE_FFFE, CLEAR_DROPPED, CLEAR_ZERO_READS, 32'hFFFE_FFFF, 32'hFFFF_FFFE,
+               CLEAR_DROPPED | CLEAR_ZERO_READS, 32'h8000_8002};
+    foreach (writes[index]) begin
+      error_events(1 + index % 3, 1 + index % 2);
+      reg_read_access(REG_ERRORS, value_before);
+      if (value_before[15:0] == 0 || value_before[31:16] == 0)
+        bench_fail($sformatf("ERRORS reads %h before the write of %h, with a field at 0", value_before, writes[index]));
+      reg_write_access(REG_ERRORS, writes[index]);
+      reg_read_access(REG_ERRORS, value_after);
+      expected = value_before;
+      if (writes[index][0])
+        expected[15:0] = '0;
+      if (writes[index][16])
+        expected[31:16] = '0;
+      if (value_after !== expected)
+        bench_fail($sformatf("ERRORS %h, written with %h, reads %h, expected %h", value_before, writes[index],
+                             value_after, expected));
+    end
+  endtask
+
+  // one event of a field per access to ERRORS, accepted at an offset in core edges from the
+  // reg_clk edge that accepts the access (1: the first core edge after it); the boundary is
+  // the first offset whose event a read missed or a clear of the field kept
+  task automatic errors_event_offsets(bit zero_read, bit clear, output int boundary);
+    logic [31:0] value;
+    int count;
+    int field;
+    int other;
+    bit late;
+    bit last_late;
+    boundary = 99;
+    last_late = 1'b0;
+    for (int offset = -3; offset < 11; offset++) begin
+      real accept_ns;
+      error_events(1, 1);
+      count = zero_read ? zero_reads : dropped_writes;
+      // the idle port takes the access at the second reg_clk edge from here
+      wait_reg_port();
+      @(posedge reg_clk);
+      accept_ns = $realtime + 5.0;
+      fork
+        if (clear)
+          reg_write_access(REG_ERRORS, zero_read ? CLEAR_ZERO_READS : CLEAR_DROPPED);
+        else
+          reg_read_raw(REG_ERRORS, value);
+        begin
+          #(5.1);
+          if (!reg_in_flight)
+            bench_fail("ERRORS access not accepted at the second rising reg_clk edge");
+        end
+        begin
+          int unsigned first_cycle;
+          int unsigned last_cycle;
+          beat_t beats[$];
+          request_t requests[$];
+          @(posedge core_clk);
+          while ($realtime <= accept_ns + (offset - 2) * period_ns)
+            @(posedge core_clk);
+          if (zero_read) begin
+            requests.push_back(make_request(63, 7, 3, 17, (offset + 3) % 4));
+            send_requests(requests, first_cycle, last_cycle);
+          end else begin
+            beats.push_back(stray_beat());
+            send_beats(beats, first_cycle, last_cycle);
+          end
+          end_streams();
+        end
+      join
+      drain_reads();
+      wait_core(8);
+      if (clear) begin
+        reg_read_raw(REG_ERRORS, value);
+        field = zero_read ? value[31:16] : value[15:0];
+        other = zero_read ? value[15:0] : value[31:16];
+        if (other != (zero_read ? dropped_writes : zero_reads))
+          bench_fail($sformatf("ERRORS reads %h after a clear of the other field with an event at offset %0d", value,
+                               offset));
+        if (field > 1)
+          bench_fail($sformatf("ERRORS reads %h: field not cleared by a write with an event at offset %0d", value,
+                               offset));
+        late = field == 1;
+        // the model takes the field as read
+        if (zero_read)
+          zero_reads = field;
+        else
+          dropped_writes = field;
+      end else begin
+        field = zero_read ? value[31:16] : value[15:0];
+        if (field != count && field != count + 1)
+          bench_fail($sformatf("ERRORS reads %h with an event at offset %0d, field expected %0d or %0d", value,
+                               offset, count, count + 1));
+        late = field == count;
+        reg_check(REG_ERRORS);
+      end
+      if (!late && last_late)
+        bench_fail($sformatf("%s of ERRORS with an event at offset %0d: the event counts as early after a later one",
+                             clear ? "clear" : "read", offset));
+      if (late && boundary == 99)
+        boundary = offset;
+      last_late = late;
+    end
+    if (boundary <= -3 || boundary == 99)
+      bench_fail($sformatf("%s of ERRORS: the offsets of the event do not span the cycle of the access",
+                           clear ? "clear" : "read"));
+  endtask
+
+  // an event that a read would have missed came in the clearing cycle or later and is kept
+  task automatic errors_clear_with_event(bit zero_read);
+    int read_boundary;
+    int clear_boundary;
+    errors_event_offsets(zero_read, 1'b0, read_boundary);
+    errors_event_offsets(zero_read, 1'b1, clear_boundary);
+    $display("%s: read misses an event from offset %0d, clear keeps it from offset %0d",
+             zero_read ? "zero reads" : "dropped beats", read_boundary, clear_boundary);
+    if (clear_boundary != read_boundary)
+      bench_fail($sformatf("%s: the clear keeps events from offset %0d, a read misses them from offset %0d",
+                           zero_read ? "zero reads" : "dropped beats", clear_boundary, read_boundary));
+  endtask
+
   // handles, pages, status codes, retire with reads in flight and reuse of the page
   task automatic run_alloc_retire();
     int handle;
@@ -2203,6 +2365,13 @@
     reg_write_access(REG_ERRORS, 32'hFFFF_FFFF);
     reg_check(REG_ERRORS);
 
+    // ERRORS write one to clear, then an event in the clearing cycle of each field
+    errors_clear_by_field();
+    errors_clear_with_event(1'b0);
+    errors_clear_with_event(1'b1);
+    reg_check(REG_ERRORS);
+    reg_check(REG_ID);
+
     // wave 0 of handle 7 holds page 0: write it and release it
     command(enqueue_word(7, 33, 8'b1), CODE_OK);
     write_wave(7, 0, cycles);
@@ -2665,6 +2834,27 @@
       end
     join
     $display("ID read across a core reset returned %h", value);
+    if (value != ID_VALUE && value != 0)
+      bench_fail($sformatf("ID read across a core reset returned %h", value));
+
+    // a clear of [15:0] raised in a core reset runs as the core leaves it, before the events
+    // offered from the first cycle after the reset; the reset alone clears [31:16]
+    error_events(3, 2);
+    reg_check(REG_ERRORS);
+    wait_reg_port();
+    fork
+      pulse_core_reset(8);
+      begin
+        wait (!core_rst_n);
+        reg_write_access(REG_ERRORS, CLEAR_DROPPED);
+      end
+      begin
+        wait (!core_rst_n);
+        wait (core_rst_n);
+        error_events(2, 3);
+      end
+    join
+    reg_check(REG_ERRORS);
 
     // normal work on the cleared store
     alloc_handle(8'h00, 4, 8'h12, handle);
