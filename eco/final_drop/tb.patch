# -----------------------------------------------------------------------------
# tb.patch : reference model and bench of the final drop
# -----------------------------------------------------------------------------
--- a/tb/rce_model.sv
+++ b/tb/rce_model.sv
@@ -364,7 +364,7 @@
   function automatic bit [31:0] register_reset(int address);
     case (address)
       REG_SEED: return SEED_RESET;
-      REG_ID:   return ENGINE_ID;
+      REG_ID:   return ENGINE_ID_ORDERED;
       default:  return 32'h0;
     endcase
   endfunction
@@ -516,7 +516,7 @@
     function new();
       registers = new();
       decoder   = new();
-      ordered_rules = 1'b0;
+      ordered_rules = 1'b1;
       reset();
     endfunction
 
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -790,7 +790,7 @@
     reg_read(REG_ID, RESULT_OK);
     wait_config(0);
     identity = sb.answer_log[sb.answer_log.size() - 1];
-    if (identity != ENGINE_ID && identity != ENGINE_ID_ORDERED)
+    if (identity != ENGINE_ID_ORDERED)
       sb.fail($sformatf("ID reads %h", identity));
 
     // Every writable register, all ones and then a random value
@@ -1756,6 +1756,310 @@
   endtask
 
   // ===========================================================================
+  // Run: ordered delivery
+  // ===========================================================================
+
+  typedef struct {
+    int group;
+    int router;
+    int endpoint;
+    int port;
+    int slot;
+  } flow_t;
+
+  int flow_groups [$];
+
+  // Minimal exits first to first+3 with hops 1, non-minimal exits 44 and 45
+  // with hops 3. A set bit of table_dead clears that minimal exit's alive bit.
+  function automatic bit [63:0] flow_entry(int first = 40, bit [3:0] table_dead = 4'b0000);
+    return entry_of(exit_field(first, !table_dead[0], 1), exit_field(first + 1, !table_dead[1], 1),
+                    exit_field(first + 2, !table_dead[2], 1), exit_field(first + 3, !table_dead[3], 1),
+                    exit_field(44, 1'b1, 3), exit_field(45, 1'b1, 3));
+  endfunction
+
+  function automatic bit [39:0] flow_request(flow_t flow, int cur_vc, bit ordered = 1'b1);
+    return request_word(flow.group, flow.router, flow.endpoint, cur_vc, 1'b0, 0, ordered);
+  endfunction
+
+  // Exit of 40 to 43 that an ordered flow with this hash slot takes
+  function automatic int ordered_exit(int slot, bit [3:0] alive);
+    for (int step = 0; step < MINIMAL_EXITS; step++)
+      if (alive[(slot + step) % MINIMAL_EXITS])
+        return 40 + (slot + step) % MINIMAL_EXITS;
+    return -1;
+  endfunction
+
+  function automatic bit is_flow_group(int group);
+    foreach (flow_groups[n])
+      if (flow_groups[n] == group)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Status of one port with a random load and credit count, drawn in a fixed
+  // order so that every simulator sees the same stimulus
+  function automatic void random_load(int port, bit alive);
+    int load;
+    int credits;
+    load    = rng.below(16);
+    credits = rng.below(8);
+    set_status(port, alive, load, credits);
+  endfunction
+
+  // R6 on one flow. Each other exit dies and revives without moving the flow.
+  // Its own exit dies and the flow takes the next eligible slot in cyclic
+  // order, then the exits revive one by one and the flow comes back.
+  task automatic ordered_flow_cases(flow_t flow, int cur_vc);
+    int own;
+    int vc;
+    own = 40 + flow.slot;
+    vc  = cur_vc + 1;
+    for (int j = 40; j < 46; j++)
+      random_load(j, 1'b1);
+    expect_route("R6 hash slot", flow.port, flow_request(flow, cur_vc), own, vc);
+
+    for (int other = 1; other < MINIMAL_EXITS; other++) begin
+      int victim;
+      victim = 40 + (flow.slot + other) % MINIMAL_EXITS;
+      random_load(victim, 1'b0);
+      expect_route("R6 another exit dies", flow.port, flow_request(flow, cur_vc), own, vc);
+      random_load(victim, 1'b1);
+      expect_route("R6 the other exit revives", flow.port, flow_request(flow, cur_vc), own, vc);
+    end
+
+    for (int other = 1; other < MINIMAL_EXITS; other++)
+      random_load(40 + (flow.slot + other) % MINIMAL_EXITS, 1'b0);
+    expect_route("R6 only its own exit alive", flow.port, flow_request(flow, cur_vc), own, vc);
+    for (int j = 40; j < 44; j++)
+      random_load(j, 1'b1);
+
+    for (int dead = 1; dead < MINIMAL_EXITS; dead++) begin
+      random_load(40 + (flow.slot + dead - 1) % MINIMAL_EXITS, 1'b0);
+      expect_route("R6 own exit dies", flow.port, flow_request(flow, cur_vc),
+                   40 + (flow.slot + dead) % MINIMAL_EXITS, vc);
+    end
+    for (int dead = MINIMAL_EXITS - 1; dead > 0; dead--) begin
+      random_load(40 + (flow.slot + dead - 1) % MINIMAL_EXITS, 1'b1);
+      expect_route("R6 exit revives", flow.port, flow_request(flow, cur_vc),
+                   40 + (flow.slot + dead - 1) % MINIMAL_EXITS, vc);
+    end
+  endtask
+
+  // Mixed traffic at line rate. Every port alternates between its ordered
+  // flow and random requests while the loads change every cycle. Halfway
+  // through, the exit named by change dies or revives. Each ordered response
+  // to a flow group is compared with the exit that its hash slot gives.
+  task automatic ordered_line_rate(flow_t flows [ENGINE_PORTS], int change, bit revive, ref bit [3:0] alive);
+    bit [3:0] alive_after;
+    string    action;
+    bit       flow_turn [ENGINE_PORTS];
+    int       first_grant;
+    int       before_log;
+    int       checked;
+    int       moved_before;
+    int       moved_after;
+
+    alive_after              = alive;
+    alive_after[change - 40] = revive;
+    action                   = revive ? "revives" : "dies";
+    before_log               = sb.log_count;
+    first_grant              = -1;
+    foreach (flow_turn[i])
+      flow_turn[i] = rng.percent(50);
+
+    for (int step = 0; step < 200; step++) begin
+      for (int i = 0; i < ENGINE_PORTS; i++)
+        if ((cycle + i) % 4 == 0) begin
+          tile_queue[i].push_back(flow_turn[i] ? flow_request(flows[i], (i / 4) % 2) : random_request());
+          flow_turn[i] = !flow_turn[i];
+        end
+      repeat (6) begin
+        int j;
+        j = rng.below(SWITCH_PORTS);
+        random_load(j, status_pins[8*j]);
+      end
+      if (step == 100) begin
+        random_load(change, revive);
+        first_grant = cycle + 1;
+      end
+      @(tick);
+    end
+    wait_quiet();
+
+    checked      = 0;
+    moved_before = 0;
+    moved_after  = 0;
+    for (int e = before_log; e < sb.log_count; e++) begin
+      response_log_t entry;
+      request_t      request;
+      int            slot;
+      int            expected;
+      int            previous;
+      entry   = sb.response_log[e % LOG_SIZE];
+      request = unpack_request(entry.request);
+      if (!request.ordered || request.reroute || request.cur_vc == 2'd3 || !is_flow_group(request.dst_group))
+        continue;
+      slot     = ordered_hash(request, entry.port);
+      previous = ordered_exit(slot, alive);
+      expected = (entry.grant < first_grant) ? previous : ordered_exit(slot, alive_after);
+      checked++;
+      if (entry.response[5:0] != 6'(expected))
+        sb.fail($sformatf("ordered line rate: port %0d grant %0d hash slot %0d answers port %0d, expected %0d (exit %0d %s in cycle %0d)",
+                          entry.port, entry.grant, slot, entry.response[5:0], expected, change, action,
+                          first_grant));
+      if (ordered_exit(slot, alive_after) != previous) begin
+        if (entry.grant < first_grant)
+          moved_before++;
+        else
+          moved_after++;
+      end
+    end
+    cases++;
+    $display("INFO ordered line rate: exit %0d %s in cycle %0d, %0d ordered responses judged, %0d and %0d of moving flows",
+             change, action, first_grant, checked, moved_before, moved_after);
+    if (checked < 150 || moved_before == 0 || moved_after == 0)
+      sb.fail($sformatf("ordered line rate: %0d ordered responses, %0d and %0d of flows that move, too few to judge",
+                        checked, moved_before, moved_after));
+    alive = alive_after;
+  endtask
+
+  task automatic run_ordered();
+    flow_t     hand [10];
+    flow_t     flows [ENGINE_PORTS];
+    bit [3:0]  alive;
+    int        v0;
+    int        vp;
+
+    // Flows and the hash slots worked out for them by hand
+    hand = '{'{100, 0, 0, 0, 2}, '{511, 22, 13, 2, 3}, '{256, 1, 2, 3, 1}, '{301, 17, 9, 6, 1},
+             '{170, 31, 15, 4, 0}, '{463, 8, 4, 9, 2}, '{37, 5, 7, 10, 0}, '{100, 12, 3, 11, 3},
+             '{37, 20, 10, 14, 3}, '{511, 22, 13, 12, 2}};
+    flow_groups = {100, 511, 256, 301, 170, 463, 37};
+
+    default_assignment();
+    standard_setup();
+    status_all(1'b1, 0, 7);
+    set_routing(0, 0);
+    foreach (flow_groups[n])
+      route_write(flow_groups[n], flow_entry());
+    wait_config();
+
+    // The hash slot, although it is the busiest exit
+    foreach (hand[n]) begin
+      if (ordered_hash(unpack_request(flow_request(hand[n], 1)), hand[n].port) != 2'(hand[n].slot))
+        sb.fail($sformatf("the model hashes flow %0d to slot %0d, worked out as %0d", n,
+                          ordered_hash(unpack_request(flow_request(hand[n], 1)), hand[n].port), hand[n].slot));
+      for (int j = 40; j < 44; j++)
+        set_status(j, 1'b1, (j == 40 + hand[n].slot) ? 15 : rng.below(4), 7);
+      expect_route("hash slot", hand[n].port, flow_request(hand[n], 1), 40 + hand[n].slot, 2);
+      expect_route("unordered by score", hand[n].port, flow_request(hand[n], 1, 1'b0), -1, 2);
+      if (sb.last_response[hand[n].port][5:0] == 6'(40 + hand[n].slot))
+        sb.fail($sformatf("unordered request of flow %0d takes the busiest exit %0d", n, 40 + hand[n].slot));
+    end
+
+    // R6 on a flow of every hash slot, at the source and in transit
+    ordered_flow_cases(hand[0], 0);
+    ordered_flow_cases(hand[1], 1);
+    ordered_flow_cases(hand[2], 0);
+    ordered_flow_cases(hand[3], 1);
+    ordered_flow_cases(hand[6], 0);
+
+    // At the source, non-minimal exits are weighed by load only for
+    // unordered requests
+    status_all(1'b1, 0, 7);
+    for (int j = 40; j < 44; j++)
+      set_status(j, 1'b1, 15, 7);
+    expect_route("source, unordered weighs non-minimal", hand[0].port, flow_request(hand[0], 0, 1'b0), 44, 1);
+    expect_route("source, ordered stays minimal", hand[0].port, flow_request(hand[0], 0), 40 + hand[0].slot, 1);
+    set_routing(0, 3);
+    expect_route("source, ordered with random candidates", hand[1].port, flow_request(hand[1], 0),
+                 40 + hand[1].slot, 1);
+    set_routing(0, 0);
+
+    // Detour by score when no minimal exit is eligible, only at cur_vc 0 and 1
+    for (int j = 40; j < 44; j++)
+      set_status(j, 1'b0, 0, 7);
+    set_status(44, 1'b1, 6, 7);
+    set_status(45, 1'b1, 1, 7);
+    expect_route("ordered detour at cur_vc 0", hand[2].port, flow_request(hand[2], 0), 45, 1);
+    expect_route("ordered detour at cur_vc 1", hand[2].port, flow_request(hand[2], 1), 45, 2);
+    set_status(44, 1'b1, 0, 7);
+    set_status(45, 1'b1, 9, 7);
+    expect_route("ordered detour by score", hand[2].port, flow_request(hand[2], 1), 44, 2);
+    expect_no_route("no ordered detour at cur_vc 2", hand[2].port, flow_request(hand[2], 2));
+    expect_no_route("no ordered detour at cur_vc 3", hand[2].port, flow_request(hand[2], 3));
+    status_all(1'b1, 0, 7);
+    expect_no_route("global minimal exits closed at cur_vc 3", hand[2].port, flow_request(hand[2], 3));
+
+    // Own exit out of use by its table alive bit, or as the dead port of a
+    // reroute
+    route_write(hand[3].group, flow_entry(40, 4'(1 << hand[3].slot)));
+    wait_config();
+    expect_route("own exit dead in the table", hand[3].port, flow_request(hand[3], 1),
+                 40 + (hand[3].slot + 1) % 4, 2);
+    route_write(hand[3].group, flow_entry());
+    wait_config();
+    expect_route("own exit alive in the table again", hand[3].port, flow_request(hand[3], 1), 40 + hand[3].slot, 2);
+    expect_route("reroute around its own exit", hand[3].port,
+                 request_word(hand[3].group, hand[3].router, hand[3].endpoint, 1, 1'b1, 40 + hand[3].slot, 1'b1),
+                 40 + (hand[3].slot + 1) % 4, 2);
+    expect_route("reroute around another exit", hand[3].port,
+                 request_word(hand[3].group, hand[3].router, hand[3].endpoint, 1, 1'b1, 40 + (hand[3].slot + 2) % 4,
+                              1'b1),
+                 40 + hand[3].slot, 2);
+
+    // Minimal exits that are not global keep cur_vc
+    route_write(hand[6].group, flow_entry(32));
+    wait_config();
+    expect_route("local minimal exit", hand[6].port, flow_request(hand[6], 1), 32 + hand[6].slot, 1);
+    set_status(32 + hand[6].slot, 1'b0, 0, 7);
+    expect_route("local minimal exit dies", hand[6].port, flow_request(hand[6], 2), 32 + (hand[6].slot + 1) % 4, 2);
+    status_all(1'b1, 0, 7);
+    route_write(hand[6].group, flow_entry());
+    wait_config();
+
+    // In the destination group the VC is cur_vc, and pipe 3's VC pointer
+    // stays where it was
+    local_write(7, {1'b1, 6'd34});
+    wait_config();
+    wait_quiet();
+    expect_route("VC pointer start", 12, request_word(home_group, 7, 0, 0), 34, -1);
+    v0 = sb.last_response[12][7:6];
+    vp = v0 + 1;
+    for (int n = 0; n < 8; n++) begin
+      expect_route("ordered in group keeps cur_vc", 13 + n % 3, request_word(home_group, 7, 0, n % 4, 1'b0, 0, 1'b1),
+                   34, n % 4);
+      expect_route("ordered terminal keeps cur_vc", 12 + n % 4,
+                   request_word(home_group, home_router, 5, 3 - n % 4, 1'b0, 0, 1'b1), 21, 3 - n % 4);
+    end
+    expect_route("VC pointer after ordered lookups", 15, request_word(home_group, 7, 0, 0), 34, vp % 4);
+    vp++;
+    expect_route("VC pointer moves on", 14, request_word(home_group, 7, 0, 0), 34, vp % 4);
+
+    // Mixed traffic at line rate, each port with a flow of its own. The
+    // endpoint is adjusted so that each pipe has a flow on every hash slot.
+    for (int i = 0; i < ENGINE_PORTS; i++) begin
+      int slot;
+      flows[i].group    = flow_groups[rng.below(flow_groups.size())];
+      flows[i].router   = rng.below(32);
+      flows[i].endpoint = rng.below(16);
+      flows[i].port     = i;
+      slot              = ordered_hash(unpack_request(flow_request(flows[i], 0)), i);
+      flows[i].endpoint = flows[i].endpoint ^ (slot ^ (i % 4));
+      flows[i].slot     = ordered_hash(unpack_request(flow_request(flows[i], 0)), i);
+      if (flows[i].slot != i % 4)
+        sb.fail($sformatf("flow of port %0d hashes to slot %0d, not %0d", i, flows[i].slot, i % 4));
+    end
+    set_routing(2, 2);
+    status_all(1'b1, 2, 5);
+    alive = 4'b1111;
+    ordered_line_rate(flows, 41, 1'b0, alive);
+    ordered_line_rate(flows, 42, 1'b0, alive);
+    ordered_line_rate(flows, 42, 1'b1, alive);
+    ordered_line_rate(flows, 41, 1'b1, alive);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1825,6 +2129,7 @@
       "random":     run_random();
       "mix":        run_mix();
       "local_hop":  run_local_hop();
+      "ordered":    run_ordered();
       default:      sb.fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
--- a/tb/rce_tb_pkg.sv
+++ b/tb/rce_tb_pkg.sv
@@ -374,13 +374,12 @@
         fail($sformatf("cfg_out_last %0d, expected %0d, on answer word %h", record.cfg_out_last, word.last, data));
 
       if (word.identity && !identity_known) begin
-        if (data == ENGINE_ID || data == ENGINE_ID_ORDERED) begin
+        if (data == ENGINE_ID_ORDERED) begin
           identity_known = 1'b1;
           identity_value = data;
-          model.ordered_rules = (data == ENGINE_ID_ORDERED);
           model.registers.value[REG_ID] = data;
         end else begin
-          fail($sformatf("ID reads %h", data));
+          fail($sformatf("ID reads %h, the final drop reports %h", data, ENGINE_ID_ORDERED));
         end
       end else if ((data & word.mask) != (word.value & word.mask)) begin
         fail($sformatf("answer word %h, expected %h (mask %h)", data, word.value, word.mask));
