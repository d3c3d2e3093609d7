# -----------------------------------------------------------------------------
# rtl.patch : ordered-delivery class of the final drop
# -----------------------------------------------------------------------------
--- a/rtl/rce.sv
+++ b/rtl/rce.sv
@@ -44,6 +44,12 @@
   logic                                seed_load;
   logic                                parity_error;
 
+  // Down latch
+  logic [SWITCH_PORTS-1:0]             port_alive;
+  logic [SWITCH_PORTS-1:0]             down_ports;
+  logic [PIPES-1:0]                    pipe_reroute_valid;
+  logic [PIPES*PORT_BITS-1:0]          pipe_reroute_port;
+
   // Table bus
   logic                                table_request;
   logic                                table_write;
@@ -107,6 +113,10 @@
     .seed                (seed),
     .seed_load           (seed_load),
     .parity_error        (parity_error),
+    .port_alive          (port_alive),
+    .reroute_valid       (pipe_reroute_valid),
+    .reroute_port        (pipe_reroute_port),
+    .down_ports          (down_ports),
     .table_request       (table_request),
     .table_write         (table_write),
     .table_local         (table_local),
@@ -121,6 +131,10 @@
   assign table_read_data = pipe_table_read_data[table_pipe];
   assign parity_error    = |pipe_parity_error;
 
+  for (genvar j = 0; j < SWITCH_PORTS; j++) begin : g_port_alive
+    assign port_alive[j] = status_bus[STATUS_BITS*j + STATUS_ALIVE];
+  end
+
   // ---------------------------------------------------------------------------
   // Ports
   // ---------------------------------------------------------------------------
@@ -186,7 +200,10 @@
     .table_address     (table_address),
     .table_write_data  (table_write_data),
     .table_read_data   (pipe_table_read_data[0]),
-    .parity_error      (pipe_parity_error[0])
+    .parity_error      (pipe_parity_error[0]),
+    .down_ports        (down_ports),
+    .reroute_valid     (pipe_reroute_valid[0]),
+    .reroute_port      (pipe_reroute_port[5:0])
   );
 
   rce_pipe #(
@@ -220,7 +237,10 @@
     .table_address     (table_address),
     .table_write_data  (table_write_data),
     .table_read_data   (pipe_table_read_data[1]),
-    .parity_error      (pipe_parity_error[1])
+    .parity_error      (pipe_parity_error[1]),
+    .down_ports        (down_ports),
+    .reroute_valid     (pipe_reroute_valid[1]),
+    .reroute_port      (pipe_reroute_port[11:6])
   );
 
   rce_pipe #(
@@ -254,7 +274,10 @@
     .table_address     (table_address),
     .table_write_data  (table_write_data),
     .table_read_data   (pipe_table_read_data[2]),
-    .parity_error      (pipe_parity_error[2])
+    .parity_error      (pipe_parity_error[2]),
+    .down_ports        (down_ports),
+    .reroute_valid     (pipe_reroute_valid[2]),
+    .reroute_port      (pipe_reroute_port[17:12])
   );
 
   rce_pipe #(
@@ -288,7 +311,10 @@
     .table_address     (table_address),
     .table_write_data  (table_write_data),
     .table_read_data   (pipe_table_read_data[3]),
-    .parity_error      (pipe_parity_error[3])
+    .parity_error      (pipe_parity_error[3]),
+    .down_ports        (down_ports),
+    .reroute_valid     (pipe_reroute_valid[3]),
+    .reroute_port      (pipe_reroute_port[23:18])
   );
 
 endmodule
--- a/rtl/rce_config.sv
+++ b/rtl/rce_config.sv
@@ -31,6 +31,12 @@
   output logic        seed_load,
   input  logic        parity_error,
 
+  // Down latch
+  input  logic [63:0] port_alive,
+  input  logic [3:0]  reroute_valid,
+  input  logic [23:0] reroute_port,
+  output logic [63:0] down_ports,
+
   // Table bus
   output logic        table_request,
   output logic        table_write,
@@ -125,6 +131,14 @@
   logic        ctrl_enable_next;
   logic        parity_flag;
 
+  // Down latch
+  logic        down_low_write;
+  logic        down_high_write;
+  logic [2:0]  low_clear_pending;
+  logic [2:0]  high_clear_pending;
+  logic [63:0] down_clear;
+  logic [63:0] down_set;
+
   // Sweep
   logic        sweep_active;
   logic [7:0]  sweep_next_address;
@@ -240,6 +254,8 @@
       {8'h00, REG_GLOBAL_HI},
       {8'h00, REG_ROUTING},
       {8'h00, REG_SEED},
+      {8'h00, REG_DOWN_LO},
+      {8'h00, REG_DOWN_HI},
       {8'h00, REG_ID}: register_mapped = 1'b1;
       default:         register_mapped = 1'b0;
     endcase
@@ -395,6 +411,8 @@
   assign routing_write     = register_write & (address[7:0] == REG_ROUTING);
   assign seed_write        = register_write & (address[7:0] == REG_SEED);
   assign status_clear      = register_write & (address[7:0] == REG_STATUS) & packet_low[1];
+  assign down_low_write    = register_write & (address[7:0] == REG_DOWN_LO);
+  assign down_high_write   = register_write & (address[7:0] == REG_DOWN_HI);
 
   // CTRL
   rce_clock_gate u_ctrl_gate (
@@ -540,6 +558,42 @@
     end
   end
 
+  // DOWN_LO and DOWN_HI
+  // A clear is applied three cycles after the commit, in cycle t+6 of a write
+  // whose data word came in cycle t, so that it takes effect inside the
+  // register-write window. packet_low still holds the mask in that cycle,
+  // because the next packet's data word comes in cycle t+6 at the earliest.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      low_clear_pending  <= '0;
+      high_clear_pending <= '0;
+    end else begin
+      low_clear_pending  <= {low_clear_pending[1:0], down_low_write};
+      high_clear_pending <= {high_clear_pending[1:0], down_high_write};
+    end
+  end
+
+  assign down_clear = {high_clear_pending[2] ? packet_low : 32'd0, low_clear_pending[2] ? packet_low : 32'd0};
+
+  // Ports dead in the status, and the dead port of every granted re-issue.
+  // Both come a cycle after their event, so a lookup sees in its table
+  // stage exactly the events of the cycles before its grant.
+  always_comb begin
+    down_set = ~port_alive;
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      down_set = down_set | (reroute_valid[pipe] ? 64'd1 << reroute_port[PORT_BITS*pipe +: PORT_BITS] : 64'd0);
+    end
+  end
+
+  // A port set in the cycle of a clear stays down.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      down_ports <= '0;
+    end else begin
+      down_ports <= down_set | (down_ports & ~down_clear);
+    end
+  end
+
   // Read mux
   always_comb begin
     case (address[7:0])
@@ -552,6 +606,8 @@
       REG_GLOBAL_HI: register_value = global_high;
       REG_ROUTING:   register_value = {22'd0, random_hops, 2'd0, nonmin_bias};
       REG_SEED:      register_value = seed;
+      REG_DOWN_LO:   register_value = down_ports[31:0];
+      REG_DOWN_HI:   register_value = down_ports[63:32];
       REG_ID:        register_value = ENGINE_ID;
       default:       register_value = '0;
     endcase
--- a/rtl/rce_intake.sv
+++ b/rtl/rce_intake.sv
@@ -36,6 +36,7 @@
   output logic [4:0]                lookup_dst_router,
   output logic [3:0]                lookup_dst_endpoint,
   output logic [1:0]                lookup_cur_vc,
+  output logic                      lookup_ordered,
   output logic                      lookup_reroute,
   output logic [PORT_BITS-1:0]      lookup_dead_port,
   output logic [7:0]                lookup_tag
@@ -164,6 +165,7 @@
     lookup_dst_router   <= request[REQ_DST_ROUTER_LSB +: 5];
     lookup_dst_endpoint <= request[REQ_DST_ENDPOINT_LSB +: 4];
     lookup_cur_vc       <= request[REQ_CUR_VC_LSB +: 2];
+    lookup_ordered      <= request[REQ_ORDERED];
     lookup_reroute      <= request[REQ_REROUTE];
     lookup_dead_port    <= request[REQ_DEAD_PORT_LSB +: PORT_BITS];
     lookup_tag          <= request[REQ_TAG_LSB +: 8];
--- a/rtl/rce_pipe.sv
+++ b/rtl/rce_pipe.sv
@@ -34,12 +34,15 @@
   input  logic [8:0]   table_address,
   input  logic [63:0]  table_write_data,
   output logic [63:0]  table_read_data,
-  output logic         parity_error
+  output logic         parity_error,
+  input  logic [63:0]  down_ports,
+  output logic         reroute_valid,
+  output logic [5:0]   reroute_port
 );
 
-  localparam int SLOTS      = MINIMAL_EXITS + NONMIN_CANDIDATES;
   localparam int DRAWS      = NONMIN_CANDIDATES - 2;
   localparam int DRAW_SLOTS = (DRAWS > 0) ? DRAWS : 1;
+  localparam int SLOTS      = EXITS + DRAW_SLOTS;
 
   // Table port
   logic [1:0]                              bank_enable;
@@ -61,14 +64,26 @@
   logic [4:0]                              lookup_dst_router;
   logic [3:0]                              lookup_dst_endpoint;
   logic [1:0]                              lookup_cur_vc;
+  logic                                    lookup_ordered;
   logic                                    lookup_reroute;
   logic [PORT_BITS-1:0]                    lookup_dead_port;
   logic [7:0]                              lookup_tag;
+  logic [3:0]                              engine_port;
+  logic [1:0]                              group_fold;
+  logic [1:0]                              router_fold;
+  logic [1:0]                              endpoint_fold;
+  logic [1:0]                              port_fold;
+  logic [1:0]                              flow_hash;
+  logic [PORT_BITS-1:0]                    flow_start;
+  logic                                    lookup_in_group;
+  logic [SWITCH_PORTS-1:0]                 lookup_down;
 
   // Gather stage
   logic                                    gather_valid;
   logic [1:0]                              gather_port;
   logic [1:0]                              gather_cur_vc;
+  logic                                    gather_ordered;
+  logic [1:0]                              gather_hash;
   logic                                    gather_reroute;
   logic [PORT_BITS-1:0]                    gather_dead_port;
   logic [7:0]                              gather_tag;
@@ -86,6 +101,8 @@
   logic                                    select_valid;
   logic [1:0]                              select_port;
   logic [1:0]                              select_cur_vc;
+  logic                                    select_ordered;
+  logic [1:0]                              select_hash;
   logic [7:0]                              select_tag;
   logic                                    select_in_group;
   logic                                    select_source;
@@ -127,6 +144,7 @@
     .lookup_dst_router   (lookup_dst_router),
     .lookup_dst_endpoint (lookup_dst_endpoint),
     .lookup_cur_vc       (lookup_cur_vc),
+    .lookup_ordered      (lookup_ordered),
     .lookup_reroute      (lookup_reroute),
     .lookup_dead_port    (lookup_dead_port),
     .lookup_tag          (lookup_tag)
@@ -167,6 +185,29 @@
     .candidate_port      (candidate_port)
   );
 
+  // Ordered-flow hash of destination and engine port
+  // It is formed in the table stage and carried as two bits, so that the
+  // select stage does not wait for it.
+  assign engine_port   = {2'(PIPE), lookup_port};
+  assign group_fold    = lookup_dst_group[1:0] ^ lookup_dst_group[3:2] ^ lookup_dst_group[5:4]
+                       ^ lookup_dst_group[7:6] ^ {1'b0, lookup_dst_group[8]};
+  assign router_fold   = lookup_dst_router[1:0] ^ lookup_dst_router[3:2] ^ {1'b0, lookup_dst_router[4]};
+  assign endpoint_fold = lookup_dst_endpoint[1:0] ^ lookup_dst_endpoint[3:2];
+  assign port_fold     = engine_port[1:0] ^ engine_port[3:2];
+  assign flow_hash     = group_fold ^ router_fold ^ endpoint_fold ^ port_fold;
+
+  // Start of the ordered port scan
+  assign flow_start = lookup_dst_group[5:0] ^ {lookup_dst_group[8:6], lookup_dst_router[4:2]}
+                    ^ {lookup_dst_router[1:0], lookup_dst_endpoint} ^ {engine_port, 2'b00};
+
+  // Down ports barred to an ordered lookup in another group
+  assign lookup_in_group = lookup_dst_group == my_group;
+  assign lookup_down     = (lookup_ordered & ~lookup_in_group) ? down_ports : '0;
+
+  // Down-latch events of the granted lookup
+  assign reroute_valid = lookup_valid & lookup_reroute;
+  assign reroute_port  = lookup_dead_port;
+
   // Request in the table stage
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -180,10 +221,12 @@
   always_ff @(posedge clk) begin
     gather_port      <= lookup_port;
     gather_cur_vc    <= lookup_cur_vc;
+    gather_ordered   <= lookup_ordered;
+    gather_hash      <= flow_hash;
     gather_reroute   <= lookup_reroute;
     gather_dead_port <= lookup_dead_port;
     gather_tag       <= lookup_tag;
-    gather_in_group  <= lookup_dst_group == my_group;
+    gather_in_group  <= lookup_in_group;
   end
 
   // Random exits
@@ -197,6 +240,8 @@
     .seed       (seed),
     .seed_load  (seed_load),
     .step       (gather_valid),
+    .scan_load  (lookup_valid & lookup_ordered),
+    .scan_start (flow_start),
     .qualify    (qualify),
     .cost_plane (cost_plane),
     .draw_found (draw_found),
@@ -221,9 +266,12 @@
     .intake_port      (lookup_port),
     .intake_reroute   (lookup_reroute),
     .intake_dead_port (lookup_dead_port),
+    .intake_down      (lookup_down),
     .lookup_valid     (gather_valid),
     .lookup_port      (gather_port),
     .lookup_cur_vc    (gather_cur_vc),
+    .lookup_ordered   (gather_ordered),
+    .lookup_hash      (gather_hash),
     .lookup_reroute   (gather_reroute),
     .lookup_dead_port (gather_dead_port),
     .lookup_tag       (gather_tag),
@@ -239,6 +287,8 @@
     .select_valid     (select_valid),
     .select_port      (select_port),
     .select_cur_vc    (select_cur_vc),
+    .select_ordered   (select_ordered),
+    .select_hash      (select_hash),
     .select_tag       (select_tag),
     .select_in_group  (select_in_group),
     .select_source    (select_source),
@@ -261,6 +311,8 @@
     .select_valid     (select_valid),
     .select_port      (select_port),
     .select_cur_vc    (select_cur_vc),
+    .select_ordered   (select_ordered),
+    .select_hash      (select_hash),
     .select_tag       (select_tag),
     .select_source    (select_source),
     .select_usable    (select_usable),
@@ -280,6 +332,7 @@
     .rst             (rst),
     .select_valid    (select_valid),
     .select_in_group (select_in_group),
+    .select_ordered  (select_ordered),
     .select_cur_vc   (select_cur_vc),
     .route_found     (route_found),
     .chosen_global   (chosen_global),
--- a/rtl/rce_pkg.sv
+++ b/rtl/rce_pkg.sv
@@ -83,10 +83,12 @@
   localparam logic [7:0] REG_GLOBAL_HI  = 8'h06;
   localparam logic [7:0] REG_ROUTING    = 8'h07;
   localparam logic [7:0] REG_SEED       = 8'h08;
+  localparam logic [7:0] REG_DOWN_LO    = 8'h09;
+  localparam logic [7:0] REG_DOWN_HI    = 8'h0A;
   localparam logic [7:0] REG_ID         = 8'h0F;
 
   localparam logic [31:0] SEED_RESET    = 32'h0000_0001;
-  localparam logic [31:0] ENGINE_ID     = 32'h5243_0100;
+  localparam logic [31:0] ENGINE_ID     = 32'h5243_0101;
   localparam logic [31:0] LFSR_TAPS     = 32'h8020_0003;
 
 endpackage
--- a/rtl/rce_random_exit.sv
+++ b/rtl/rce_random_exit.sv
@@ -14,6 +14,8 @@
   input  logic [31:0]                              seed,
   input  logic                                     seed_load,
   input  logic                                     step,
+  input  logic                                     scan_load,
+  input  logic [PORT_BITS-1:0]                     scan_start,
   input  logic [SWITCH_PORTS-1:0]                  qualify,
   input  logic [COST_BITS-1:0][SWITCH_PORTS-1:0]   cost_plane,
   output logic                                     draw_found,
@@ -81,7 +83,11 @@
     logic [31:0]                                lfsr;
     logic [31:0]                                lfsr_next;
     logic                                       seed_reload;
+    logic                                       lfsr_load;
     logic                                       lfsr_clock;
+    logic [PORT_BITS*DRAWS-1:0]                 lfsr_after;
+    logic [DRAWS-1:0][PORT_BITS-1:0]            start;
+    logic                                       start_clock;
     logic [DRAWS-1:0][GROUP-2:0]                later_offset;
     logic [DRAWS-1:0][GROUP-1:0]                start_group;
     logic [DRAWS-1:0][GROUP-1:1]                later_group;
@@ -105,9 +111,11 @@
     end
 
     // LFSR, one step per lookup in the gather stage
+    assign lfsr_load = rst | seed_reload | step;
+
     rce_clock_gate u_lfsr_gate (
       .clk         (clk),
-      .enable      (rst | seed_reload | step),
+      .enable      (lfsr_load),
       .test_enable (scan_en),
       .gated_clock (lfsr_clock)
     );
@@ -124,17 +132,40 @@
       end
     end
 
-    // Start points, registered with the LFSR in predecoded form
+    always_ff @(posedge lfsr_clock) begin
+      lfsr <= lfsr_next;
+    end
+
+    // Start points of the lookup in the table stage
+    // An ordered lookup scans from its hash start with the first draw's
+    // finder and leaves the LFSR alone. Its step in the gather stage loads
+    // the LFSR's start points again for the next lookup.
+    assign lfsr_after = lfsr_load ? lfsr_next[PORT_BITS*DRAWS-1:0] : lfsr[PORT_BITS*DRAWS-1:0];
+
+    always_comb begin
+      start = lfsr_after;
+      if (scan_load & ~rst) begin
+        start[0] = scan_start;
+      end
+    end
+
+    rce_clock_gate u_start_gate (
+      .clk         (clk),
+      .enable      (lfsr_load | scan_load),
+      .test_enable (scan_en),
+      .gated_clock (start_clock)
+    );
+
+    // Start points, registered in predecoded form
     // Each start point is kept as the group that holds it, the groups after
     // it and the offsets at or after it within its group, which takes the
     // decode and its fan-out off the draw path. Offset 7 is always at or
     // after the start and group 0 never after it, so neither is stored.
-    always_ff @(posedge lfsr_clock) begin
-      lfsr <= lfsr_next;
+    always_ff @(posedge start_clock) begin
       for (int draw = 0; draw < DRAWS; draw++) begin
-        later_offset[draw] <= (GROUP-1)'({GROUP{1'b1}} << lfsr_next[PORT_BITS*draw +: 3]);
-        start_group[draw]  <= GROUP'(1) << lfsr_next[PORT_BITS*draw + 3 +: 3];
-        later_group[draw]  <= (GROUP-1)'({GROUP{1'b1}} << lfsr_next[PORT_BITS*draw + 3 +: 3]);
+        later_offset[draw] <= (GROUP-1)'({GROUP{1'b1}} << start[draw][2:0]);
+        start_group[draw]  <= GROUP'(1) << start[draw][5:3];
+        later_group[draw]  <= (GROUP-1)'({GROUP{1'b1}} << start[draw][5:3]);
       end
     end
 
@@ -180,10 +211,55 @@
       assign {draw_port[draw], draw_cost[draw]} = |later_any ? first_later : first_any;
     end
   end
-  else begin : g_no_draws
-    assign draw_found = 1'b0;
-    assign draw_port  = '0;
-    assign draw_cost  = '0;
+  else begin : g_scan
+    logic [GROUP-2:0]               later_offset;
+    logic [GROUP-1:0]               start_group;
+    logic [GROUP-1:1]               later_group;
+    logic [GROUP-1:0]               group_any;
+    logic [GROUP-1:0][PICK-1:0]     group_pick;
+    logic [GROUP-1:0]               masked_any;
+    logic [GROUP-1:0][PICK-1:0]     masked_pick;
+    logic [GROUP-1:0]               any_first_group;
+    logic [GROUP-1:0]               later_any;
+    logic [GROUP-1:0]               later_first_group;
+    logic [PORT_BITS+COST_BITS-1:0] first_any;
+    logic [PORT_BITS+COST_BITS-1:0] first_later;
+
+    // Start point of the ordered port scan
+    // With no draw the scan has a finder and start registers of its own, in
+    // the predecoded form of a draw. They load the hash start of the lookup
+    // in the table stage every cycle, as the other gather-stage registers
+    // do, so they need neither an enable nor a clock gate.
+    always_ff @(posedge clk) begin
+      later_offset <= (GROUP-1)'({GROUP{1'b1}} << scan_start[2:0]);
+      start_group  <= GROUP'(1) << scan_start[5:3];
+      later_group  <= (GROUP-1)'({GROUP{1'b1}} << scan_start[5:3]);
+    end
+
+    // First qualifying port at or after the start, cyclic, without cost
+    for (genvar group = 0; group < GROUP; group++) begin : g_group
+      logic [GROUP-1:0] ports;
+      logic [GROUP-1:0] masked;
+
+      assign ports              = qualify[GROUP*group +: GROUP];
+      assign masked             = ports & {1'b1, later_offset};
+      assign group_any[group]   = |ports;
+      assign masked_any[group]  = |masked;
+      assign group_pick[group]  = first_in_group(ports, '0);
+      assign masked_pick[group] = first_in_group(masked, '0);
+    end
+
+    assign any_first_group   = first_of_eight(group_any);
+    assign first_any         = {encode_eight(any_first_group), select_entry(any_first_group, group_pick)};
+    assign later_any         = ({later_group, 1'b0} & group_any) | (start_group & masked_any);
+    assign later_first_group = first_of_eight(later_any);
+    assign first_later       = {encode_eight(later_first_group),
+                                select_entry(later_first_group & start_group, masked_pick)
+                                | select_entry(later_first_group & ~start_group, group_pick)};
+
+    assign draw_found   = |group_any;
+    assign draw_port[0] = |later_any ? first_later[COST_BITS +: PORT_BITS] : first_any[COST_BITS +: PORT_BITS];
+    assign draw_cost    = '0;
   end
 
 endmodule
--- a/rtl/rce_select.sv
+++ b/rtl/rce_select.sv
@@ -1,12 +1,15 @@
 // -----------------------------------------------------------------------------
-// rce_select.sv : minimum-score candidate select
+// rce_select.sv : minimum-score and ordered-flow candidate select
 // -----------------------------------------------------------------------------
 module rce_select
   import rce_pkg::*;
 #(
   parameter  int NONMIN_CANDIDATES = 4,
   parameter  int PIPE              = 0,
-  localparam int SLOTS             = MINIMAL_EXITS + NONMIN_CANDIDATES
+  // A build with no draw keeps one more slot, unscored, for the ordered
+  // port scan.
+  localparam int SCORED            = MINIMAL_EXITS + NONMIN_CANDIDATES,
+  localparam int SLOTS             = (NONMIN_CANDIDATES > 2) ? SCORED : EXITS + 1
 ) (
   input  logic                             clk,
   input  logic                             rst,
@@ -16,6 +19,8 @@
   input  logic                             select_valid,
   input  logic [1:0]                       select_port,
   input  logic [1:0]                       select_cur_vc,
+  input  logic                             select_ordered,
+  input  logic [1:0]                       select_hash,
   input  logic [7:0]                       select_tag,
   input  logic                             select_source,
   input  logic [SLOTS-1:0]                 select_usable,
@@ -32,20 +37,25 @@
   output logic [RSP_BITS-1:0]              response_word
 );
 
-  logic                        any_minimal;
-  logic                        nonmin_on;
-  logic [SLOTS-1:0]            eligible;
-  logic [SLOTS-1:0]            slot_global;
-  logic [SLOTS-1:0][SLOTS-1:0] beaten;
-  logic [SLOTS-1:0]            winner;
-  logic [PORT_BITS-1:0]        chosen_port;
-  logic [PORT_BITS-1:0]        own_port;
-  logic [PORT_BITS-1:0]        out_port;
-  logic                        response_clock;
+  logic                          any_minimal;
+  logic                          nonmin_on;
+  logic [SLOTS-1:0]              eligible;
+  logic [SLOTS-1:0]              slot_global;
+  logic [SCORED-1:0][SCORED-1:0] beaten;
+  logic [SLOTS-1:0]              winner;
+  logic [MINIMAL_EXITS-1:0]      minimal_eligible;
+  logic [MINIMAL_EXITS-1:0]      from_hash;
+  logic [MINIMAL_EXITS-1:0]      first_from_hash;
+  logic [MINIMAL_EXITS-1:0]      hash_winner;
+  logic [SLOTS-1:MINIMAL_EXITS]  detour_winner;
+  logic [PORT_BITS-1:0]          chosen_port;
+  logic [PORT_BITS-1:0]          own_port;
+  logic [PORT_BITS-1:0]          out_port;
+  logic                          response_clock;
 
-  // Non-minimal routing
+  // Non-minimal routing, weighed by load only for unordered requests
   assign any_minimal = |select_usable[MINIMAL_EXITS-1:0];
-  assign nonmin_on   = select_source | (~any_minimal & (select_cur_vc <= 2'd1));
+  assign nonmin_on   = (select_source & ~select_ordered) | (~any_minimal & (select_cur_vc <= 2'd1));
 
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
     if (slot < MINIMAL_EXITS) begin : g_minimal
@@ -65,9 +75,9 @@
 
   // Pairwise compare, ties to the lower slot
   // beaten[a][b] is set when eligible slot b takes precedence over slot a.
-  for (genvar low = 0; low < SLOTS; low++) begin : g_low
+  for (genvar low = 0; low < SCORED; low++) begin : g_low
     assign beaten[low][low] = 1'b0;
-    for (genvar high = low + 1; high < SLOTS; high++) begin : g_high
+    for (genvar high = low + 1; high < SCORED; high++) begin : g_high
       logic high_lower;
 
       assign high_lower        = select_score[high] < select_score[low];
@@ -76,8 +86,49 @@
     end
   end
 
+  // Ordered-flow choice
+  // The hash slot h is taken when eligible, else the first eligible slot of
+  // h+1, h+2 and h+3 mod 4.
+  assign minimal_eligible = eligible[MINIMAL_EXITS-1:0];
+
+  for (genvar step = 0; step < MINIMAL_EXITS; step++) begin : g_from_hash
+    assign from_hash[step] = minimal_eligible[2'(step) + select_hash];
+  end
+
+  assign first_from_hash = from_hash & ~{|from_hash[2:0], |from_hash[1:0], from_hash[0], 1'b0};
+
+  for (genvar slot = 0; slot < MINIMAL_EXITS; slot++) begin : g_hash_winner
+    assign hash_winner[slot] = first_from_hash[2'(slot) - select_hash];
+  end
+
+  // Ordered detour
+  // Table slot 4+h[0] comes first, then 5-h[0], then the port scan from the
+  // hash start in slot 6. The first draw runs the scan, or with no draw a
+  // finder of its own. Every draw slot is usable exactly when the scan slot
+  // is, so a found route always has a winner.
+  assign detour_winner[MINIMAL_EXITS]   = eligible[MINIMAL_EXITS] & ~(select_hash[0] & eligible[MINIMAL_EXITS+1]);
+  assign detour_winner[MINIMAL_EXITS+1] = eligible[MINIMAL_EXITS+1] & ~(~select_hash[0] & eligible[MINIMAL_EXITS]);
+
+  for (genvar slot = EXITS; slot < SLOTS; slot++) begin : g_detour
+    if (slot == EXITS) begin : g_scan
+      assign detour_winner[slot] = eligible[slot] & ~|eligible[EXITS-1:MINIMAL_EXITS];
+    end
+    else begin : g_draw
+      assign detour_winner[slot] = 1'b0;
+    end
+  end
+
+  // Hash choice for an ordered request, lowest score otherwise
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_winner
-    assign winner[slot] = eligible[slot] & ~|beaten[slot];
+    if (slot < MINIMAL_EXITS) begin : g_minimal
+      assign winner[slot] = (select_ordered & hash_winner[slot]) | (~select_ordered & eligible[slot] & ~|beaten[slot]);
+    end
+    else if (slot < SCORED) begin : g_nonminimal
+      assign winner[slot] = (select_ordered & detour_winner[slot]) | (~select_ordered & eligible[slot] & ~|beaten[slot]);
+    end
+    else begin : g_scan
+      assign winner[slot] = select_ordered & detour_winner[slot];
+    end
   end
 
   // Chosen exit
--- a/rtl/rce_status_gather.sv
+++ b/rtl/rce_status_gather.sv
@@ -6,9 +6,10 @@
 #(
   parameter  int NONMIN_CANDIDATES = 4,
   parameter  int PIPE              = 0,
-  localparam int SLOTS             = MINIMAL_EXITS + NONMIN_CANDIDATES,
   localparam int DRAWS             = NONMIN_CANDIDATES - 2,
-  localparam int DRAW_SLOTS        = (DRAWS > 0) ? DRAWS : 1
+  localparam int DRAW_SLOTS        = (DRAWS > 0) ? DRAWS : 1,
+  localparam int SLOTS             = EXITS + DRAW_SLOTS,
+  localparam int SCORED            = MINIMAL_EXITS + NONMIN_CANDIDATES
 ) (
   input  logic                                    clk,
   input  logic                                    rst,
@@ -24,10 +25,13 @@
   input  logic [1:0]                              intake_port,
   input  logic                                    intake_reroute,
   input  logic [PORT_BITS-1:0]                    intake_dead_port,
+  input  logic [SWITCH_PORTS-1:0]                 intake_down,
 
   input  logic                                    lookup_valid,
   input  logic [1:0]                              lookup_port,
   input  logic [1:0]                              lookup_cur_vc,
+  input  logic                                    lookup_ordered,
+  input  logic [1:0]                              lookup_hash,
   input  logic                                    lookup_reroute,
   input  logic [PORT_BITS-1:0]                    lookup_dead_port,
   input  logic [7:0]                              lookup_tag,
@@ -45,6 +49,8 @@
   output logic                                    select_valid,
   output logic [1:0]                              select_port,
   output logic [1:0]                              select_cur_vc,
+  output logic                                    select_ordered,
+  output logic [1:0]                              select_hash,
   output logic [7:0]                              select_tag,
   output logic                                    select_in_group,
   output logic                                    select_source,
@@ -57,6 +63,8 @@
 
   logic [STATUS_BUS_BITS-1:0]              status_copy;
   logic [SWITCH_PORTS-1:0]                 alive;
+  logic [SWITCH_PORTS-1:0]                 down;
+  logic [SWITCH_PORTS-1:0]                 alive_up;
   logic [PORT_BITS-1:0]                    intake_own;
   logic [SWITCH_PORTS-1:0]                 intake_own_hit;
   logic [SWITCH_PORTS-1:0]                 intake_dead_hit;
@@ -69,7 +77,7 @@
   logic                                    local_in;
   logic                                    source;
   logic [SLOTS-1:0]                        slot_usable;
-  logic [SLOTS-1:0][SCORE_BITS-1:0]        slot_score;
+  logic [SCORED-1:0][SCORE_BITS-1:0]       slot_score;
   logic [SLOTS-1:0][PORT_BITS-1:0]         slot_port;
   logic [EXITS-1:0]                        slot_global;
   logic                                    stage_clock;
@@ -111,11 +119,16 @@
   assign intake_own_hit  = SWITCH_PORTS'(1) << intake_own;
   assign intake_dead_hit = intake_reroute ? SWITCH_PORTS'(1) << intake_dead_port : '0;
 
+  // The down ports of an ordered lookup are registered with it, both in
+  // the draw mask and on their own for the table slots, so that the down
+  // latch adds one gate to the alive gather and none to the draw path.
   always_ff @(posedge clk) begin
-    draw_allowed <= global_mask & ~intake_own_hit & ~intake_dead_hit;
+    draw_allowed <= global_mask & ~intake_own_hit & ~intake_dead_hit & ~intake_down;
+    down         <= intake_down;
   end
 
   assign qualify  = alive & draw_allowed;
+  assign alive_up = alive & ~down;
   assign own_port = {engine_base, 2'(PIPE), lookup_port};
 
   // Entry checks
@@ -154,7 +167,7 @@
 
     // One-hot gather
     assign onehot      = SWITCH_PORTS'(1) << port;
-    assign port_alive  = |(onehot & alive);
+    assign port_alive  = |(onehot & alive_up);
     assign port_global = |(onehot & global_mask);
     for (genvar position = 0; position < COST_BITS; position++) begin : g_cost
       assign cost[position] = |(onehot & cost_plane[position]);
@@ -197,6 +210,15 @@
     assign slot_port[EXITS+draw]   = draw_port[draw];
   end
 
+  // Ordered scan slot of a build with no draw
+  // The slot follows the table slots, is usable only for an ordered lookup
+  // and carries no score, since the select stage never weighs it.
+  if (DRAWS == 0) begin : g_scan
+    assign slot_usable[EXITS]  = route_on & draw_found & (random_hops != 2'd0) & lookup_ordered;
+    assign slot_port[EXITS]    = draw_port[0];
+    assign select_score[EXITS] = '0;
+  end
+
   // Gather register
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -219,6 +241,8 @@
   always_ff @(posedge stage_clock) begin
     select_port      <= lookup_port;
     select_cur_vc    <= lookup_cur_vc;
+    select_ordered   <= lookup_ordered;
+    select_hash      <= lookup_hash;
     select_tag       <= lookup_tag;
     select_in_group  <= lookup_in_group;
     select_source    <= source;
@@ -228,7 +252,7 @@
   end
 
   // Score registers, a minimal score taking one bit less
-  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_score
+  for (genvar slot = 0; slot < SCORED; slot++) begin : g_score
     localparam int WIDTH = (slot < MINIMAL_EXITS) ? SCORE_BITS - 1 : SCORE_BITS;
 
     logic [WIDTH-1:0] stored;
--- a/rtl/rce_vc_assign.sv
+++ b/rtl/rce_vc_assign.sv
@@ -6,6 +6,7 @@
   input  logic       rst,
   input  logic       select_valid,
   input  logic       select_in_group,
+  input  logic       select_ordered,
   input  logic [1:0] select_cur_vc,
   input  logic       route_found,
   input  logic       chosen_global,
@@ -33,6 +34,9 @@
     if (!route_found) begin
       vc = select_cur_vc;
     end
+    else if (select_in_group & select_ordered) begin
+      vc = select_cur_vc;
+    end
     else if (select_in_group) begin
       vc = rotated;
     end
@@ -41,12 +45,12 @@
     end
   end
 
-  // Pointer, advanced by each eligible in-group lookup
+  // Pointer, advanced by each eligible unordered in-group lookup
   always_ff @(posedge clk) begin
     if (rst) begin
       pointer <= 2'd0;
     end
-    else if (select_valid & select_in_group & route_found) begin
+    else if (select_valid & select_in_group & ~select_ordered & route_found) begin
       pointer <= pointer + 2'd1;
     end
   end
