# -----------------------------------------------------------------------------
# reset_x.patch : STATUS read at the end of the metal revision's reset run
# -----------------------------------------------------------------------------
--- a/tb/rce_reset_x_tb.sv
+++ b/tb/rce_reset_x_tb.sv
@@ -363,6 +363,31 @@
     $display("INFO cycle %0d: %0d responses, ordered on ports %h", cycle, ENGINE_PORTS, ordered_ports);
   endtask
 
+  // STATUS after the requests. Only the no-route answer of the run without
+  // traffic sets no_route.
+  task automatic read_status();
+    logic [31:0] words [$];
+    logic [31:0] expected_status;
+
+    expected_status = {29'd0, !traffic_run, 1'b0, 1'b1};
+    send_packet('{{OP_REG_READ, 2'd0, 10'd0, 8'd0, REG_STATUS}});
+    accepted = last_accepted;
+    do begin
+      next_cycle();
+      if (cfg_out_valid)
+        words.push_back(cfg_out_data);
+      if (cycle - accepted > ANSWER_LIMIT)
+        fail("no answer to the STATUS read");
+    end while (!(cfg_out_valid && cfg_out_last));
+    if (words.size() != 2)
+      fail($sformatf("STATUS read answered in %0d words", words.size()));
+    if (words[0] !== {OP_REG_READ, 2'd0, 6'd0, RESULT_OK, 8'd0, REG_STATUS})
+      fail($sformatf("STATUS read answered %h", words[0]));
+    if (words[1] !== expected_status)
+      fail($sformatf("STATUS reads %h, expected %h", words[1], expected_status));
+    $display("INFO cycle %0d: STATUS reads %h", cycle, words[1]);
+  endtask
+
   initial begin
     rst_n           = 1'b0;
     req_valid       = '0;
@@ -421,6 +446,7 @@
       every_port();
     else
       one_request();
+    read_status();
 
     repeat (8)
       next_cycle();
