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
@@ -1756,6 +1756,655 @@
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
+  // Down bits
+  // ===========================================================================
+
+  // A DOWN clear takes effect at an unstated cycle of its window, so the
+  // pipes are kept idle around it.
+  task automatic quiet_down_clear(bit [63:0] ports);
+    tiles_paused = 1'b1;
+    wait_pipes_idle();
+    reg_write(DOWN_LO_ADDRESS, ports[31:0], RESULT_OK);
+    reg_write(DOWN_HI_ADDRESS, ports[63:32], RESULT_OK);
+    wait_config(12);
+    tiles_paused = 1'b0;
+  endtask
+
+  task automatic expect_down(string name, bit [63:0] value);
+    expect_register({name, ", DOWN_LO"}, DOWN_LO_ADDRESS, value[31:0]);
+    expect_register({name, ", DOWN_HI"}, DOWN_HI_ADDRESS, value[63:32]);
+  endtask
+
+  // ===========================================================================
+  // Run: ordered detour
+  // ===========================================================================
+
+  typedef struct {
+    int group;
+    int router;
+    int endpoint;
+    int port;
+    int slot;
+    int start;
+  } detour_t;
+
+  localparam int GATEWAY_GROUP = 300;
+
+  function automatic bit [39:0] detour_request(detour_t flow, int cur_vc, bit ordered = 1'b1, bit reroute = 1'b0,
+                                               int dead = 0);
+    return request_word(flow.group, flow.router, flow.endpoint, cur_vc, reroute, dead, ordered);
+  endfunction
+
+  function automatic int first_open(int start, bit [63:0] open);
+    for (int step = 0; step < SWITCH_PORTS; step++)
+      if (open[(start + step) % SWITCH_PORTS])
+        return (start + step) % SWITCH_PORTS;
+    return -1;
+  endfunction
+
+  // Exit of an ordered flow to the gateway group once its only minimal exit
+  // is closed: table exit 44 or 45 by the low hash bit, then the first open
+  // global port from the flow's start
+  function automatic int detour_exit(detour_t flow, bit [63:0] open, bit scan_on);
+    int first;
+    int second;
+    int found;
+    first  = flow.slot[0] ? 45 : 44;
+    second = flow.slot[0] ? 44 : 45;
+    if (open[first])
+      return first;
+    if (open[second])
+      return second;
+    found = scan_on ? first_open(flow.start, open & global_ports & ~(64'h1 << own_port(flow.port))) : -1;
+    return (found < 0) ? own_port(flow.port) : found;
+  endfunction
+
+  // Each flow's port alternates its ordered request with the same request
+  // unordered, while the load of every global port changes each cycle. Every
+  // ordered response must name the exit that the hash gives.
+  task automatic detour_traffic(string name, detour_t flows [8], bit [63:0] open, bit scan_on = 1'b1);
+    int before_log;
+    int checked;
+    bit ordered_turn [8];
+    before_log = sb.log_count;
+    foreach (ordered_turn[n])
+      ordered_turn[n] = 1'b1;
+    for (int step = 0; step < 160; step++) begin
+      foreach (flows[n])
+        if ((cycle + n) % 4 == 0) begin
+          tile_queue[flows[n].port].push_back(detour_request(flows[n], (step / 4 + n) % 2, ordered_turn[n]));
+          ordered_turn[n] = !ordered_turn[n];
+        end
+      for (int j = 0; j < SWITCH_PORTS; j++)
+        if (global_ports[j])
+          set_status(j, status_pins[8*j], rng.below(16), rng.below(8));
+      @(tick);
+    end
+    wait_quiet();
+
+    checked = 0;
+    for (int e = before_log; e < sb.log_count; e++) begin
+      response_log_t entry;
+      request_t      request;
+      entry   = sb.response_log[e % LOG_SIZE];
+      request = unpack_request(entry.request);
+      if (!request.ordered || request.dst_group != GATEWAY_GROUP)
+        continue;
+      foreach (flows[n])
+        if (flows[n].port == entry.port) begin
+          int expected;
+          expected = detour_exit(flows[n], open, scan_on);
+          checked++;
+          if (entry.response[5:0] != 6'(expected))
+            sb.fail($sformatf("%s: port %0d grant %0d (hash %0d, start %0d) answers port %0d, the hash gives %0d",
+                              name, entry.port, entry.grant, flows[n].slot, flows[n].start, entry.response[5:0],
+                              expected));
+        end
+    end
+    cases++;
+    if (checked < 140)
+      sb.fail($sformatf("%s: only %0d ordered responses judged", name, checked));
+  endtask
+
+  // R9: a gateway's only minimal exit to group 300 is its own global link.
+  // When the link dies, every packet of an ordered flow must take the same
+  // detour, whatever the loads.
+  task automatic run_ordered_detour();
+    detour_t   flows [8];
+    bit [63:0] alive;
+    bit [63:0] down;
+
+    // Hash slots and scan starts worked out by hand
+    flows = '{'{300, 0, 0, 0, 0, 12}, '{300, 4, 9, 1, 3, 0}, '{300, 17, 3, 5, 3, 15}, '{300, 30, 12, 8, 1, 7},
+              '{300, 9, 6, 13, 2, 44}, '{300, 22, 15, 2, 0, 46}, '{300, 2, 1, 6, 0, 53}, '{300, 11, 7, 11, 2, 21}};
+    default_assignment();
+    nonmin_bias = 0;
+    random_hops = 2;
+    standard_setup();
+    status_all(1'b1, 0, 7);
+    route_write(GATEWAY_GROUP, entry_of(exit_field(40, 1'b1, 1), '0, '0, '0, exit_field(44, 1'b1, 3),
+                                        exit_field(45, 1'b1, 3)));
+    wait_config();
+    alive = '1;
+    down  = '0;
+    foreach (flows[n])
+      expect_route("gateway link alive", flows[n].port, detour_request(flows[n], 1), 40, 2);
+
+    // The gateway link dies, then the table detours one by one
+    set_status(40, 1'b0, 0, 7);
+    alive[40] = 1'b0;
+    down[40]  = 1'b1;
+    detour_traffic("gateway link dead", flows, alive & ~down);
+    set_status(44, 1'b0, 0, 7);
+    alive[44] = 1'b0;
+    down[44]  = 1'b1;
+    detour_traffic("table detour 44 dead", flows, alive & ~down);
+    set_status(45, 1'b0, 0, 7);
+    alive[45] = 1'b0;
+    down[45]  = 1'b1;
+    detour_traffic("both table detours dead", flows, alive & ~down);
+
+    // Port 41 dies for a few cycles and stays out of the scan until cleared
+    set_status(41, 1'b0, 0, 7);
+    wait_cycles(4);
+    set_status(41, 1'b1, 0, 7);
+    down[41] = 1'b1;
+    detour_traffic("port 41 down", flows, alive & ~down);
+    quiet_down_clear(64'h1 << 41);
+    down[41] = 1'b0;
+    detour_traffic("port 41 cleared", flows, alive & ~down);
+
+    // The dead port of a reroute is passed over, and stays down
+    expect_route("reroute past the scanned port", flows[0].port, detour_request(flows[0], 1, 1'b1, 1'b1, 41), 42, 2);
+    expect_route("dead port of a reroute stays down", flows[0].port, detour_request(flows[0], 0), 42, 1);
+    quiet_down_clear(64'h1 << 41);
+    expect_route("dead port of a reroute cleared", flows[0].port, detour_request(flows[0], 0), 41, 1);
+
+    // No scan without random hops, and no detour above cur_vc 1
+    set_routing(0, 0);
+    foreach (flows[n])
+      expect_no_route("no scan with random_hops 0", flows[n].port, detour_request(flows[n], 1));
+    set_routing(0, 2);
+    expect_no_route("no detour at cur_vc 2", flows[1].port, detour_request(flows[1], 2));
+    expect_no_route("no detour at cur_vc 3", flows[1].port, detour_request(flows[1], 3));
+
+    // A table detour that comes back is taken only once cleared
+    set_status(45, 1'b1, 0, 7);
+    alive[45] = 1'b1;
+    detour_traffic("table detour 45 back, still down", flows, alive & ~down);
+    quiet_down_clear(64'h1 << 45);
+    down[45] = 1'b0;
+    detour_traffic("table detour 45 cleared", flows, alive & ~down);
+
+    // From a local port a local table detour is passed over
+    route_write(GATEWAY_GROUP, entry_of(exit_field(40, 1'b1, 1), '0, '0, '0, exit_field(33, 1'b1, 2),
+                                        exit_field(47, 1'b1, 3)));
+    wait_config();
+    expect_route("terminal port takes the local detour", flows[0].port, detour_request(flows[0], 1), 33, 1);
+    set_terminal(48);
+    expect_route("local port passes over the local detour", flows[0].port, detour_request(flows[0], 1), 47, 2);
+    expect_route("local port, detour by the other hash bit", flows[1].port, detour_request(flows[1], 1), 47, 2);
+    set_terminal(16);
+  endtask
+
+  // ===========================================================================
+  // Run: ordered recovery
+  // ===========================================================================
+
+  localparam int RECOVER_GROUP = 310;
+
+  // Group 310 folds to 1, and an endpoint equal to the engine port cancels
+  // the port's fold, so every such flow hashes to slot 1.
+  function automatic bit [39:0] recover_request(int port, int cur_vc = 1, bit ordered = 1'b1);
+    return request_word(RECOVER_GROUP, 0, port, cur_vc, 1'b0, 0, ordered);
+  endfunction
+
+  // Ports of pipes 1 to 3 send their flows, two per pipe so that every pipe
+  // grants in every cycle. Returns the responses' first log entry.
+  task automatic recover_traffic(int steps, int event_step, int kind, output int event_cycle, output int first_log);
+    int senders [6] = '{4, 5, 8, 9, 12, 13};
+    first_log   = sb.log_count;
+    event_cycle = -1;
+    for (int step = 0; step < steps; step++) begin
+      foreach (senders[n])
+        if (tile_queue[senders[n]].size() < 2)
+          tile_queue[senders[n]].push_back(recover_request(senders[n], step % 2));
+      if (step == event_step && kind == 0) begin
+        set_status(41, 1'b0, rng.below(16), rng.below(8));
+        event_cycle = cycle + 1;
+      end
+      if (step == event_step + 1 && kind == 0)
+        set_status(41, 1'b1, 0, 7);
+      if (step == event_step && kind == 1)
+        tile_queue[0].push_back(request_word(home_group, 7, 0, 1, 1'b1, 41));
+      @(tick);
+    end
+    wait_quiet();
+  endtask
+
+  // Lookups of the flows granted before cycle first keep port 41, those
+  // granted from first on take 42
+  function automatic void judge_switch(string name, int first_log, int first);
+    int earlier;
+    int later;
+    earlier = 0;
+    later   = 0;
+    for (int e = first_log; e < sb.log_count; e++) begin
+      response_log_t entry;
+      int            expected;
+      entry = sb.response_log[e % LOG_SIZE];
+      if (entry.request[8:0] != 9'(RECOVER_GROUP))
+        continue;
+      expected = (entry.grant < first) ? 41 : 42;
+      if (entry.response[5:0] != 6'(expected))
+        sb.fail($sformatf("%s: port %0d grant %0d answers port %0d, expected %0d from cycle %0d on", name,
+                          entry.port, entry.grant, entry.response[5:0], expected, first));
+      earlier += (entry.grant == first - 1);
+      later   += (entry.grant == first);
+    end
+    cases++;
+    if (earlier < 3 || later < 3)
+      sb.fail($sformatf("%s: %0d and %0d lookups granted right before and at cycle %0d", name, earlier, later, first));
+  endfunction
+
+  // R10: an ordered flow on slot 1 moves to slot 2 when slot 1's exit dies.
+  // The exit comes back, and the flow must stay on slot 2 until software
+  // clears the exit's down bit.
+  task automatic run_ordered_recover();
+    int event_cycle;
+    int first_log;
+    int granted;
+
+    default_assignment();
+    nonmin_bias = 0;
+    random_hops = 0;
+    standard_setup();
+    status_all(1'b1, 0, 7);
+    route_write(RECOVER_GROUP, flow_entry());
+    wait_config();
+    expect_down("after bring-up", '0);
+
+    // The case
+    expect_route("flow on its hash slot", 0, recover_request(0), 41, 2);
+    set_status(41, 1'b0, 0, 7);
+    expect_route("hash slot dead", 0, recover_request(0), 42, 2);
+    set_status(41, 1'b1, 0, 7);
+    for (int n = 0; n < 8; n++) begin
+      for (int j = 40; j < 44; j++)
+        set_status(j, 1'b1, rng.below(16), rng.below(8));
+      expect_route("hash slot back but down", 0, recover_request(0, n % 2), 42, 1 + n % 2);
+    end
+    status_all(1'b1, 0, 7);
+    expect_down("port 41 down", 64'h1 << 41);
+    reg_write(DOWN_HI_ADDRESS, ~(32'h1 << 9), RESULT_OK);
+    wait_config();
+    expect_down("port 41 written with 0", 64'h1 << 41);
+    expect_route("still down", 0, recover_request(0), 42, 2);
+    quiet_down_clear(64'h1 << 41);
+    expect_down("port 41 cleared", '0);
+    expect_route("flow back once cleared", 0, recover_request(0), 41, 2);
+
+    // A clear while the port is dead leaves the bit set
+    set_status(41, 1'b0, 0, 7);
+    expect_route("hash slot dead again", 0, recover_request(0), 42, 2);
+    quiet_down_clear(64'h1 << 41);
+    expect_down("cleared while dead", 64'h1 << 41);
+    set_status(41, 1'b1, 0, 7);
+    expect_route("back after a clear while dead", 0, recover_request(0), 42, 2);
+
+    // Unordered requests ignore the down bits
+    for (int j = 40; j < 44; j++)
+      set_status(j, 1'b1, (j == 41) ? 0 : 9, 7);
+    expect_route("unordered takes the down exit", 1, recover_request(1, 1, 1'b0), 41, 2);
+    status_all(1'b1, 0, 7);
+    quiet_down_clear(64'h1 << 41);
+    expect_route("cleared after it came back", 0, recover_request(0), 41, 2);
+
+    // A reroute in another pipe, to the own group and unordered, sets the bit
+    expect_route("reroute names port 41", 14, request_word(home_group, 7, 0, 1, 1'b1, 41), -1, -1);
+    expect_down("set by a reroute", 64'h1 << 41);
+    expect_route("flow leaves the rerouted exit", 0, recover_request(0), 42, 2);
+    quiet_down_clear(64'h1 << 41);
+
+    // DOWN_LO, with minimal exits 8 to 11 that are not global
+    route_write(RECOVER_GROUP, flow_entry(8));
+    wait_config();
+    expect_route("low exit", 0, recover_request(0), 9, 1);
+    set_status(9, 1'b0, 0, 7);
+    wait_cycles(3);
+    set_status(9, 1'b1, 0, 7);
+    expect_route("low exit down", 0, recover_request(0), 10, 1);
+    expect_down("port 9 down", 64'h1 << 9);
+    quiet_down_clear(64'h1 << 9);
+    expect_route("low exit cleared", 0, recover_request(0), 9, 1);
+    route_write(RECOVER_GROUP, flow_entry());
+    wait_config();
+
+    // Visibility by grant cycle: port 41 dead in the status of one cycle,
+    // then named by one reroute lookup of pipe 0
+    recover_traffic(60, 30, 0, event_cycle, first_log);
+    judge_switch("one cycle dead", first_log, event_cycle);
+    quiet_down_clear(64'h1 << 41);
+    recover_traffic(60, 30, 1, event_cycle, first_log);
+    granted = -1;
+    for (int e = first_log; e < sb.log_count; e++)
+      if (sb.response_log[e % LOG_SIZE].port == 0)
+        granted = sb.response_log[e % LOG_SIZE].grant;
+    if (granted < 0)
+      sb.fail("the reroute of pipe 0 was not answered");
+    else
+      judge_switch("reroute of pipe 0", first_log, granted + 1);
+
+    // Reset clears every bit
+    apply_reset(3);
+    expect_down("after reset", '0);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1815,17 +2464,20 @@
     wait_cycles(3);
 
     case (test_name)
-      "workload":   run_workload();
-      "latency":    run_latency();
-      "status_age": run_status_age();
-      "config":     run_config();
-      "reset":      run_reset();
-      "routing":    run_routing();
-      "tables":     run_tables();
-      "random":     run_random();
-      "mix":        run_mix();
-      "local_hop":  run_local_hop();
-      default:      sb.fail($sformatf("unknown test %s", test_name));
+      "workload":        run_workload();
+      "latency":         run_latency();
+      "status_age":      run_status_age();
+      "config":          run_config();
+      "reset":           run_reset();
+      "routing":         run_routing();
+      "tables":          run_tables();
+      "random":          run_random();
+      "mix":             run_mix();
+      "local_hop":       run_local_hop();
+      "ordered":         run_ordered();
+      "ordered_detour":  run_ordered_detour();
+      "ordered_recover": run_ordered_recover();
+      default:           sb.fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
     finish_run();
--- a/tb/rce_tb_pkg.sv
+++ b/tb/rce_tb_pkg.sv
@@ -14,6 +14,8 @@
   localparam int REQUEST_LIMIT  = 300;
   localparam int ANSWER_LIMIT   = 600;
   localparam int LOG_SIZE       = 1024;
+  localparam int EFFECT_FIRST   = 4;
+  localparam int RESET_MARGIN   = 3;
 
   // ===========================================================================
   // Random source
@@ -130,6 +132,105 @@
   } response_log_t;
 
   // ===========================================================================
+  // Port history
+  // ===========================================================================
+
+  typedef struct {
+    int first;
+    int last;
+  } run_t;
+
+  // What the pins showed of each switch port since the last reset: the
+  // cycles in which it was dead, the lookups that named it as the dead port
+  // of a reroute, and the DOWN writes that cleared its bit. A run of dead
+  // cycles that starts within RESET_MARGIN cycles of the end of a reset is
+  // kept apart as unsure, because the engine may not have seen it.
+  class port_history;
+    run_t dead [SWITCH_PORTS][$];
+    int   reroutes [SWITCH_PORTS][$];
+    int   clears [SWITCH_PORTS][$];
+    int   sure_from;
+
+    function new();
+      reset(0);
+    endfunction
+
+    function void reset(int from);
+      for (int j = 0; j < SWITCH_PORTS; j++) begin
+        dead[j]     = {};
+        reroutes[j] = {};
+        clears[j]   = {};
+      end
+      sure_from = from;
+    endfunction
+
+    function void status(int s, bit [63:0] alive);
+      for (int j = 0; j < SWITCH_PORTS; j++) begin
+        int n;
+        if (alive[j])
+          continue;
+        n = dead[j].size();
+        if (n > 0 && dead[j][n-1].last == s - 1 && (dead[j][n-1].first >= sure_from) == (s >= sure_from))
+          dead[j][n-1].last = s;
+        else
+          dead[j].push_back('{s, s});
+      end
+    endfunction
+
+    function void reroute(int g, bit [5:0] port);
+      reroutes[port].push_back(g);
+    endfunction
+
+    function void clear(int t, bit [63:0] ports);
+      for (int j = 0; j < SWITCH_PORTS; j++)
+        if (ports[j])
+          clears[j].push_back(t);
+    endfunction
+
+    // Seen dead in some cycle after first and up to last
+    function bit dead_between(int port, int first, int last);
+      for (int n = dead[port].size() - 1; n >= 0; n--) begin
+        if (dead[port][n].last <= first)
+          return 1'b0;
+        if (dead[port][n].first <= last)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // Named by a lookup granted from first to limit - 1
+    function bit rerouted_between(int port, int first, int limit);
+      for (int n = reroutes[port].size() - 1; n >= 0; n--) begin
+        if (reroutes[port][n] < first)
+          return 1'b0;
+        if (reroutes[port][n] < limit)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // Latest cycle before g in which the port was seen dead or a lookup
+    // named it, or -1
+    function int latest_event(int port, int g, bit sure_only);
+      int latest;
+      latest = -1;
+      for (int n = dead[port].size() - 1; n >= 0; n--) begin
+        if (dead[port][n].first >= g || (sure_only && dead[port][n].first < sure_from))
+          continue;
+        latest = (dead[port][n].last < g) ? dead[port][n].last : g - 1;
+        break;
+      end
+      for (int n = reroutes[port].size() - 1; n >= 0; n--)
+        if (reroutes[port][n] < g) begin
+          if (reroutes[port][n] > latest)
+            latest = reroutes[port][n];
+          break;
+        end
+      return latest;
+    endfunction
+  endclass
+
+  // ===========================================================================
   // Scoreboard
   // ===========================================================================
 
@@ -188,6 +289,16 @@
 
     // Status age
     bit          measure_age;
+
+    // Ordered flows
+    port_history seen;
+    int          flows [bit [23:0]];
+    int          flow_grants [bit [23:0]];
+    int          setting_marks [$];
+    int          route_marks [int][$];
+    int          local_marks [int][$];
+    int          flow_checks;
+    int          flow_moves;
     int          max_age;
     int          age_samples;
 
@@ -199,6 +310,9 @@
       in_reset       = 1'b0;
       identity_known = 1'b0;
       measure_age    = 1'b0;
+      seen           = new();
+      flow_checks    = 0;
+      flow_moves     = 0;
       max_age        = 0;
       age_samples    = 0;
       resets         = 0;
@@ -238,6 +352,12 @@
       sweep_from    = -1;
       process_from  = 1 << 30;
       model.reset();
+      seen.reset(cycle + RESET_MARGIN);
+      flows.delete();
+      flow_grants.delete();
+      setting_marks = {};
+      route_marks.delete();
+      local_marks.delete();
       if (identity_known)
         model.registers.value[REG_ID] = identity_value;
       base_settings = model.registers.settings();
@@ -268,7 +388,9 @@
         in_reset     = 1'b0;
         sweep_from   = cycle;
         process_from = cycle - 1;
+        seen.sure_from = cycle + RESET_MARGIN;
       end
+      seen.status(cycle, reduced[cycle % HISTORY].alive);
       if (!checking) begin
         previous = record;
         return;
@@ -374,13 +496,12 @@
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
@@ -484,6 +605,11 @@
       settings_t after;
       setting_change_t change;
 
+      if (address == DOWN_LO_ADDRESS || address == DOWN_HI_ADDRESS) begin
+        seen.clear(cycle, (address == DOWN_HI_ADDRESS) ? {data, 32'h0} : {32'h0, data});
+        return;
+      end
+
       if (address == REG_STATUS) begin
         if (data[1])
           parity_clears.push_back(cycle);
@@ -496,6 +622,7 @@
       if (address == REG_SEED)
         seed_write = cycle;
       if (after != earlier) begin
+        setting_marks.push_back(cycle);
         change.t            = cycle;
         change.old_settings = earlier;
         change.new_settings = after;
@@ -524,6 +651,10 @@
       op.new_value  = value;
       if (write) begin
         if (route)
+          route_marks[index].push_back(cycle);
+        else
+          local_marks[index].push_back(cycle);
+        if (route)
           model.route_table[index] = value;
         else
           model.write_local(index, value[6:0]);
@@ -809,6 +940,7 @@
       settings_at(g, possible);
       status = reduced[g % HISTORY];
       check_local_hop(port, g, request, possible, observed);
+      check_ordered_flow(port, g, request, possible, observed);
 
       if (possible.size() == 1)
         judge_lookup(port, pipe, request, possible[0], status, g, observed);
@@ -816,6 +948,8 @@
         pass_unchecked(pipe, request, possible, g);
 
       model.step_lfsr(pipe);
+      if (request.reroute)
+        seen.reroute(g, request.dead_port);
     endfunction
 
     function void judge_lookup(int port, int pipe, request_t request, settings_t settings, status_t status,
@@ -1022,6 +1156,96 @@
     endfunction
 
     // =========================================================================
+    // Ordered flows
+    // =========================================================================
+
+    // A flow is the ordered requests of one port to one destination. At
+    // cur_vc 3 the global exits are closed, so those requests make a flow of
+    // their own.
+    function bit [23:0] flow_key(int port, request_t request);
+      return {request.cur_vc == 2'd3, 4'(port), request.dst_group, request.dst_router, request.dst_endpoint};
+    endfunction
+
+    // A register or table write that may have taken effect between the
+    // lookups granted in cycles first and g
+    function bit written_between(int first, int g, request_t request);
+      int marks [$];
+      marks = setting_marks;
+      if (route_marks.exists(request.dst_group))
+        marks = {marks, route_marks[request.dst_group]};
+      if (local_marks.exists(request.dst_router))
+        marks = {marks, local_marks[request.dst_router]};
+      foreach (marks[n])
+        if (marks[n] + WINDOW >= first && marks[n] < g)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // A DOWN write whose clear of the port may fall between the lookups
+    // granted in cycles first and g
+    function bit cleared_between(int port, int first, int g);
+      for (int n = 0; n < seen.clears[port].size(); n++)
+        if (seen.clears[port][n] + EFFECT_FIRST < g && seen.clears[port][n] + WINDOW >= first)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Seen dead, or named as a dead port, before g, with no DOWN write since
+    // that could have cleared it for a lookup granted in g
+    function bit surely_down(int port, int g);
+      int latest;
+      latest = seen.latest_event(port, g, 1'b1);
+      if (latest < 0)
+        return 1'b0;
+      for (int n = 0; n < seen.clears[port].size(); n++)
+        if (seen.clears[port][n] + WINDOW > latest && seen.clears[port][n] + EFFECT_FIRST < g)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    // An ordered flow keeps its exit until that exit is seen dead in the
+    // status or named as the dead port of a reroute, and takes no exit that
+    // is down. It may return to an exit once a DOWN write has cleared it.
+    // No-route answers are not exits.
+    function void check_ordered_flow(int port, int g, request_t request, settings_t possible [$], bit [15:0] observed);
+      bit [23:0] key;
+      bit [5:0]  exit_port;
+      bit        remote;
+      exit_port = observed[5:0];
+      remote    = 1'b1;
+      if (!request.ordered)
+        return;
+      foreach (possible[n]) begin
+        if (exit_port == {possible[n].engine_base, 4'(port)})
+          return;
+        remote &= (request.dst_group != possible[n].group);
+      end
+      flow_checks++;
+
+      if (remote && surely_down(exit_port, g))
+        fail($sformatf("port %0d grant %0d: ordered request %h leaves on port %0d, which is down and not cleared",
+                       port, g, pack_request(request), exit_port));
+
+      key = flow_key(port, request);
+      if (flows.exists(key) && flows[key] != int'(exit_port)) begin
+        int previous;
+        int since;
+        previous = flows[key];
+        since    = flow_grants[key];
+        if (seen.dead_between(previous, since, g) || seen.rerouted_between(previous, since, g)
+            || (request.reroute && request.dead_port == 6'(previous))
+            || cleared_between(exit_port, since, g) || written_between(since, g, request))
+          flow_moves++;
+        else
+          fail($sformatf("port %0d grant %0d: ordered flow to %0d/%0d/%0d moves from port %0d to %0d, but port %0d was neither seen dead nor named dead since grant %0d, and no down bit was cleared",
+                         port, g, request.dst_group, request.dst_router, request.dst_endpoint, previous, exit_port,
+                         previous, since));
+      end
+      flows[key]       = exit_port;
+      flow_grants[key] = g;
+    endfunction
+
+    // =========================================================================
     // Sticky parity flag
     // =========================================================================
 
