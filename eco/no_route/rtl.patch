# -----------------------------------------------------------------------------
# rtl.patch : STATUS.no_route and ID 0x5243_0102, a metal change of the final drop
# -----------------------------------------------------------------------------
--- a/rtl/rce.sv
+++ b/rtl/rce.sv
@@ -66,6 +66,8 @@
   logic [ENGINE_PORTS-1:0]             grant;
   logic [ENGINE_PORTS-1:0]             port_response_valid;
   logic [PIPES-1:0]                    pipe_response_valid;
+  logic [PIPES-1:0]                    pipe_response_found;
+  logic                                no_route;
   logic [PIPES-1:0][1:0]               pipe_response_port;
   logic [PIPES-1:0][RSP_BITS-1:0]      pipe_response_word;
   logic [PIPES-1:0][63:0]              pipe_table_read_data;
@@ -113,6 +115,7 @@
     .seed                (seed),
     .seed_load           (seed_load),
     .parity_error        (parity_error),
+    .no_route            (no_route),
     .port_alive          (port_alive),
     .reroute_valid       (pipe_reroute_valid),
     .reroute_port        (pipe_reroute_port),
@@ -130,6 +133,7 @@
   // Read data of the copy named in the packet
   assign table_read_data = pipe_table_read_data[table_pipe];
   assign parity_error    = |pipe_parity_error;
+  assign no_route        = |(pipe_response_valid & ~pipe_response_found);
 
   for (genvar j = 0; j < SWITCH_PORTS; j++) begin : g_port_alive
     assign port_alive[j] = status_bus[STATUS_BITS*j + STATUS_ALIVE];
@@ -181,6 +185,7 @@
     .port_request      (request_word[159:0]),
     .port_grant        (grant[3:0]),
     .response_valid    (pipe_response_valid[0]),
+    .response_found    (pipe_response_found[0]),
     .response_port     (pipe_response_port[0]),
     .response_word     (pipe_response_word[0]),
     .status_bus        (status_bus),
@@ -218,6 +223,7 @@
     .port_request      (request_word[319:160]),
     .port_grant        (grant[7:4]),
     .response_valid    (pipe_response_valid[1]),
+    .response_found    (pipe_response_found[1]),
     .response_port     (pipe_response_port[1]),
     .response_word     (pipe_response_word[1]),
     .status_bus        (status_bus),
@@ -255,6 +261,7 @@
     .port_request      (request_word[479:320]),
     .port_grant        (grant[11:8]),
     .response_valid    (pipe_response_valid[2]),
+    .response_found    (pipe_response_found[2]),
     .response_port     (pipe_response_port[2]),
     .response_word     (pipe_response_word[2]),
     .status_bus        (status_bus),
@@ -292,6 +299,7 @@
     .port_request      (request_word[639:480]),
     .port_grant        (grant[15:12]),
     .response_valid    (pipe_response_valid[3]),
+    .response_found    (pipe_response_found[3]),
     .response_port     (pipe_response_port[3]),
     .response_word     (pipe_response_word[3]),
     .status_bus        (status_bus),
--- a/rtl/rce_config.sv
+++ b/rtl/rce_config.sv
@@ -30,6 +30,7 @@
   output logic [31:0] seed,
   output logic        seed_load,
   input  logic        parity_error,
+  input  logic        no_route,
 
   // Down latch
   input  logic [63:0] port_alive,
@@ -117,6 +118,7 @@
   logic        routing_write;
   logic        seed_write;
   logic        status_clear;
+  logic        no_route_clear;
   logic        ctrl_clock;
   logic        engine_clock;
   logic        location_clock;
@@ -130,6 +132,7 @@
   logic [31:0] global_high;
   logic        ctrl_enable_next;
   logic        parity_flag;
+  logic        no_route_flag;
 
   // Down latch
   logic        down_low_write;
@@ -411,6 +414,7 @@
   assign routing_write     = register_write & (address[7:0] == REG_ROUTING);
   assign seed_write        = register_write & (address[7:0] == REG_SEED);
   assign status_clear      = register_write & (address[7:0] == REG_STATUS) & packet_low[1];
+  assign no_route_clear    = register_write & (address[7:0] == REG_STATUS) & packet_low[2];
   assign down_low_write    = register_write & (address[7:0] == REG_DOWN_LO);
   assign down_high_write   = register_write & (address[7:0] == REG_DOWN_HI);
 
@@ -547,14 +551,17 @@
     end
   end
 
-  // STATUS flag and SEED reload. A new parity error wins over a clear.
+  // STATUS flags and SEED reload. A new parity error or no-route response
+  // wins over a clear.
   always_ff @(posedge clk) begin
     if (reset) begin
-      parity_flag <= 1'b0;
-      seed_load   <= 1'b0;
-    end else begin
-      parity_flag <= parity_error | (parity_flag & ~status_clear);
-      seed_load   <= seed_write;
+      parity_flag   <= 1'b0;
+      no_route_flag <= 1'b0;
+      seed_load     <= 1'b0;
+    end else begin
+      parity_flag   <= parity_error | (parity_flag & ~status_clear);
+      no_route_flag <= no_route | (no_route_flag & ~no_route_clear);
+      seed_load     <= seed_write;
     end
   end
 
@@ -598,7 +605,7 @@
   always_comb begin
     case (address[7:0])
       REG_CTRL:      register_value = {31'd0, ctrl_enable};
-      REG_STATUS:    register_value = {30'd0, parity_flag, sweep_done};
+      REG_STATUS:    register_value = {29'd0, no_route_flag, parity_flag, sweep_done};
       REG_ENGINE:    register_value = {30'd0, engine_base};
       REG_LOCATION:  register_value = {11'd0, my_router, 7'd0, my_group};
       REG_TERMINAL:  register_value = {26'd0, terminal_base};
--- a/rtl/rce_pipe.sv
+++ b/rtl/rce_pipe.sv
@@ -15,6 +15,7 @@
   input  logic [159:0] port_request,
   output logic [3:0]   port_grant,
   output logic         response_valid,
+  output logic         response_found,
   output logic [1:0]   response_port,
   output logic [15:0]  response_word,
   input  logic [319:0] status_bus,
@@ -323,6 +324,7 @@
     .chosen_global    (chosen_global),
     .vc               (vc),
     .response_valid   (response_valid),
+    .response_found   (response_found),
     .response_port    (response_port),
     .response_word    (response_word)
   );
--- a/rtl/rce_pkg.sv
+++ b/rtl/rce_pkg.sv
@@ -88,7 +88,7 @@
   localparam logic [7:0] REG_ID         = 8'h0F;
 
   localparam logic [31:0] SEED_RESET    = 32'h0000_0001;
-  localparam logic [31:0] ENGINE_ID     = 32'h5243_0101;
+  localparam logic [31:0] ENGINE_ID     = 32'h5243_0102;
   localparam logic [31:0] LFSR_TAPS     = 32'h8020_0003;
 
 endpackage
--- a/rtl/rce_select.sv
+++ b/rtl/rce_select.sv
@@ -33,6 +33,7 @@
   input  logic [1:0]                       vc,
 
   output logic                             response_valid,
+  output logic                             response_found,
   output logic [1:0]                       response_port,
   output logic [RSP_BITS-1:0]              response_word
 );
@@ -155,6 +156,13 @@
     end
   end
 
+  // Whether the response register holds a route, for STATUS.no_route. It
+  // loads in every cycle, has no reset and is read only beside
+  // response_valid.
+  always_ff @(posedge clk) begin
+    response_found <= route_found;
+  end
+
   rce_clock_gate u_response_gate (
     .clk         (clk),
     .enable      (select_valid),
