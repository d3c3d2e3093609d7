# -----------------------------------------------------------------------------
# rtl.patch : ordered-delivery class of the final drop
# -----------------------------------------------------------------------------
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
@@ -61,14 +61,23 @@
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
 
   // Gather stage
   logic                                    gather_valid;
   logic [1:0]                              gather_port;
   logic [1:0]                              gather_cur_vc;
+  logic                                    gather_ordered;
+  logic [1:0]                              gather_hash;
   logic                                    gather_reroute;
   logic [PORT_BITS-1:0]                    gather_dead_port;
   logic [7:0]                              gather_tag;
@@ -86,6 +95,8 @@
   logic                                    select_valid;
   logic [1:0]                              select_port;
   logic [1:0]                              select_cur_vc;
+  logic                                    select_ordered;
+  logic [1:0]                              select_hash;
   logic [7:0]                              select_tag;
   logic                                    select_in_group;
   logic                                    select_source;
@@ -127,6 +138,7 @@
     .lookup_dst_router   (lookup_dst_router),
     .lookup_dst_endpoint (lookup_dst_endpoint),
     .lookup_cur_vc       (lookup_cur_vc),
+    .lookup_ordered      (lookup_ordered),
     .lookup_reroute      (lookup_reroute),
     .lookup_dead_port    (lookup_dead_port),
     .lookup_tag          (lookup_tag)
@@ -167,6 +179,17 @@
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
   // Request in the table stage
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -180,6 +203,8 @@
   always_ff @(posedge clk) begin
     gather_port      <= lookup_port;
     gather_cur_vc    <= lookup_cur_vc;
+    gather_ordered   <= lookup_ordered;
+    gather_hash      <= flow_hash;
     gather_reroute   <= lookup_reroute;
     gather_dead_port <= lookup_dead_port;
     gather_tag       <= lookup_tag;
@@ -224,6 +249,8 @@
     .lookup_valid     (gather_valid),
     .lookup_port      (gather_port),
     .lookup_cur_vc    (gather_cur_vc),
+    .lookup_ordered   (gather_ordered),
+    .lookup_hash      (gather_hash),
     .lookup_reroute   (gather_reroute),
     .lookup_dead_port (gather_dead_port),
     .lookup_tag       (gather_tag),
@@ -239,6 +266,8 @@
     .select_valid     (select_valid),
     .select_port      (select_port),
     .select_cur_vc    (select_cur_vc),
+    .select_ordered   (select_ordered),
+    .select_hash      (select_hash),
     .select_tag       (select_tag),
     .select_in_group  (select_in_group),
     .select_source    (select_source),
@@ -261,6 +290,8 @@
     .select_valid     (select_valid),
     .select_port      (select_port),
     .select_cur_vc    (select_cur_vc),
+    .select_ordered   (select_ordered),
+    .select_hash      (select_hash),
     .select_tag       (select_tag),
     .select_source    (select_source),
     .select_usable    (select_usable),
@@ -280,6 +311,7 @@
     .rst             (rst),
     .select_valid    (select_valid),
     .select_in_group (select_in_group),
+    .select_ordered  (select_ordered),
     .select_cur_vc   (select_cur_vc),
     .route_found     (route_found),
     .chosen_global   (chosen_global),
--- a/rtl/rce_pkg.sv
+++ b/rtl/rce_pkg.sv
@@ -86,7 +86,7 @@
   localparam logic [7:0] REG_ID         = 8'h0F;
 
   localparam logic [31:0] SEED_RESET    = 32'h0000_0001;
-  localparam logic [31:0] ENGINE_ID     = 32'h5243_0100;
+  localparam logic [31:0] ENGINE_ID     = 32'h5243_0101;
   localparam logic [31:0] LFSR_TAPS     = 32'h8020_0003;
 
 endpackage
--- a/rtl/rce_select.sv
+++ b/rtl/rce_select.sv
@@ -1,5 +1,5 @@
 // -----------------------------------------------------------------------------
-// rce_select.sv : minimum-score candidate select
+// rce_select.sv : minimum-score and ordered-flow candidate select
 // -----------------------------------------------------------------------------
 module rce_select
   import rce_pkg::*;
@@ -16,6 +16,8 @@
   input  logic                             select_valid,
   input  logic [1:0]                       select_port,
   input  logic [1:0]                       select_cur_vc,
+  input  logic                             select_ordered,
+  input  logic [1:0]                       select_hash,
   input  logic [7:0]                       select_tag,
   input  logic                             select_source,
   input  logic [SLOTS-1:0]                 select_usable,
@@ -38,14 +40,18 @@
   logic [SLOTS-1:0]            slot_global;
   logic [SLOTS-1:0][SLOTS-1:0] beaten;
   logic [SLOTS-1:0]            winner;
+  logic [MINIMAL_EXITS-1:0]    minimal_eligible;
+  logic [MINIMAL_EXITS-1:0]    from_hash;
+  logic [MINIMAL_EXITS-1:0]    first_from_hash;
+  logic [MINIMAL_EXITS-1:0]    hash_winner;
   logic [PORT_BITS-1:0]        chosen_port;
   logic [PORT_BITS-1:0]        own_port;
   logic [PORT_BITS-1:0]        out_port;
   logic                        response_clock;
 
-  // Non-minimal routing
+  // Non-minimal routing, weighed by load only for unordered requests
   assign any_minimal = |select_usable[MINIMAL_EXITS-1:0];
-  assign nonmin_on   = select_source | (~any_minimal & (select_cur_vc <= 2'd1));
+  assign nonmin_on   = (select_source & ~select_ordered) | (~any_minimal & (select_cur_vc <= 2'd1));
 
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
     if (slot < MINIMAL_EXITS) begin : g_minimal
@@ -76,8 +82,30 @@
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
+  // A non-minimal slot of an ordered request is eligible only when no
+  // minimal slot is, so the score decides there as for any request.
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_winner
-    assign winner[slot] = eligible[slot] & ~|beaten[slot];
+    if (slot < MINIMAL_EXITS) begin : g_minimal
+      assign winner[slot] = (select_ordered & hash_winner[slot]) | (~select_ordered & eligible[slot] & ~|beaten[slot]);
+    end
+    else begin : g_nonminimal
+      assign winner[slot] = eligible[slot] & ~|beaten[slot];
+    end
   end
 
   // Chosen exit
--- a/rtl/rce_status_gather.sv
+++ b/rtl/rce_status_gather.sv
@@ -28,6 +28,8 @@
   input  logic                                    lookup_valid,
   input  logic [1:0]                              lookup_port,
   input  logic [1:0]                              lookup_cur_vc,
+  input  logic                                    lookup_ordered,
+  input  logic [1:0]                              lookup_hash,
   input  logic                                    lookup_reroute,
   input  logic [PORT_BITS-1:0]                    lookup_dead_port,
   input  logic [7:0]                              lookup_tag,
@@ -45,6 +47,8 @@
   output logic                                    select_valid,
   output logic [1:0]                              select_port,
   output logic [1:0]                              select_cur_vc,
+  output logic                                    select_ordered,
+  output logic [1:0]                              select_hash,
   output logic [7:0]                              select_tag,
   output logic                                    select_in_group,
   output logic                                    select_source,
@@ -219,6 +223,8 @@
   always_ff @(posedge stage_clock) begin
     select_port      <= lookup_port;
     select_cur_vc    <= lookup_cur_vc;
+    select_ordered   <= lookup_ordered;
+    select_hash      <= lookup_hash;
     select_tag       <= lookup_tag;
     select_in_group  <= lookup_in_group;
     select_source    <= source;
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
