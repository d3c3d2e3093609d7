# -----------------------------------------------------------------------------
# tb.patch : reference model and bench of the STATUS.no_route revision
# -----------------------------------------------------------------------------
--- a/tb/rce_model.sv
+++ b/tb/rce_model.sv
@@ -11,7 +11,8 @@
   localparam int REGISTERS         = 16;
   localparam int SCAN_SLOT         = SLOTS;
 
-  localparam logic [31:0] ENGINE_ID_ORDERED = 32'h5243_0101;
+  localparam logic [31:0] ENGINE_ID_ORDERED  = 32'h5243_0101;
+  localparam logic [31:0] ENGINE_ID_NO_ROUTE = 32'h5243_0102;
 
   // Down-bit registers of the final drop, outside the base revision's map
   localparam int DOWN_LO_ADDRESS = 'h09;
@@ -398,7 +399,7 @@
   function automatic bit [31:0] register_mask(int address);
     case (address)
       REG_CTRL:        return 32'h0000_0001;
-      REG_STATUS:      return 32'h0000_0003;
+      REG_STATUS:      return 32'h0000_0007;
       REG_ENGINE:      return 32'h0000_0003;
       REG_LOCATION:    return 32'h001F_01FF;
       REG_TERMINAL:    return 32'h0000_003F;
@@ -416,7 +417,7 @@
   function automatic bit [31:0] register_reset(int address);
     case (address)
       REG_SEED: return SEED_RESET;
-      REG_ID:   return ENGINE_ID_ORDERED;
+      REG_ID:   return ENGINE_ID_NO_ROUTE;
       default:  return 32'h0;
     endcase
   endfunction
@@ -435,7 +436,7 @@
     endfunction
 
     // STATUS is kept apart: sweep_done is always 1 once packets are taken,
-    // and parity_error is tracked in time by the scoreboard.
+    // and parity_error and no_route are tracked in time by the scoreboard.
     function void write(int address, bit [31:0] data);
       if (address == REG_STATUS || address == REG_ID)
         return;
@@ -457,6 +458,51 @@
   endclass
 
   // ===========================================================================
+  // STATUS.no_route of the metal revision
+  // ===========================================================================
+
+  // The flag cycle by cycle. A no-route response that appears at its port in
+  // cycle r sets it at the edge that starts r. A STATUS write with data bit 2
+  // whose last word is accepted in cycle t clears it at the edge that starts
+  // t+4, and a no-route response of cycle t+4 wins over that clear. A reset
+  // clears it. must and may bound the flag where a response may or may not
+  // be the no-route answer.
+  class no_route_flag;
+    bit must;
+    bit may;
+    local int clears [$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      must   = 1'b0;
+      may    = 1'b0;
+      clears = {};
+    endfunction
+
+    // A clearing write whose last word is accepted in cycle t
+    function void write(int t);
+      clears.push_back(t + 4);
+    endfunction
+
+    // The flag in cycle c, from the responses that appear in c. Cycles are
+    // stepped in order.
+    function void step(int c, bit surely, bit possibly);
+      while (clears.size() > 0 && clears[0] <= c) begin
+        must = 1'b0;
+        may  = 1'b0;
+        void'(clears.pop_front());
+      end
+      if (surely)
+        must = 1'b1;
+      if (surely || possibly)
+        may = 1'b1;
+    endfunction
+  endclass
+
+  // ===========================================================================
   // Configuration packet decoder
   // ===========================================================================
 
@@ -564,10 +610,12 @@
     bit [3:0]      vp_mask [PIPES];
     bit [1:0]      rr_pointer [PIPES];
     bit            ordered_rules;
+    no_route_flag  no_route;
 
     function new();
       registers = new();
       decoder   = new();
+      no_route  = new();
       ordered_rules = 1'b1;
       reset();
     endfunction
@@ -576,6 +624,7 @@
     function void reset();
       registers.reset();
       decoder.reset();
+      no_route.reset();
       for (int g = 0; g < GROUPS; g++)
         route_table[g] = '0;
       for (int r = 0; r < ROUTERS; r++) begin
--- a/tb/rce_tb_pkg.sv
+++ b/tb/rce_tb_pkg.sv
@@ -117,6 +117,13 @@
   } down_check_t;
 
   typedef struct {
+    int at;
+    bit ready;
+    bit must;
+    bit may;
+  } no_route_read_t;
+
+  typedef struct {
     bit [31:0] value;
     bit [31:0] mask;
     bit        last;
@@ -313,6 +320,14 @@
     int          max_age;
     int          age_samples;
 
+    // STATUS.no_route
+    no_route_read_t no_route_reads [$];
+    int             no_route_responses [PIPES];
+    int             no_route_judged [2];
+    int             response_cycle [ENGINE_PORTS];
+    int             last_status_read;
+    int             last_status_write;
+
     function new();
       model          = new();
       errors         = 0;
@@ -339,6 +354,14 @@
       unchecked_routes = 0;
       for (int r = 0; r < 4; r++)
         packet_results[r] = 0;
+      for (int p = 0; p < PIPES; p++)
+        no_route_responses[p] = 0;
+      for (int i = 0; i < ENGINE_PORTS; i++)
+        response_cycle[i] = -1;
+      no_route_judged[0] = 0;
+      no_route_judged[1] = 0;
+      last_status_read   = -1;
+      last_status_write  = -1;
       clear_state();
     endfunction
 
@@ -358,6 +381,7 @@
       status_checks = {};
       down_checks   = {};
       down_writes   = {};
+      no_route_reads = {};
       answers       = {};
       hand_results  = {};
       seed_write    = -1;
@@ -509,12 +533,12 @@
         fail($sformatf("cfg_out_last %0d, expected %0d, on answer word %h", record.cfg_out_last, word.last, data));
 
       if (word.identity && !identity_known) begin
-        if (data == ENGINE_ID_ORDERED) begin
+        if (data == ENGINE_ID_NO_ROUTE) begin
           identity_known = 1'b1;
           identity_value = data;
           model.registers.value[REG_ID] = data;
         end else begin
-          fail($sformatf("ID reads %h, the final drop reports %h", data, ENGINE_ID_ORDERED));
+          fail($sformatf("ID reads %h, the metal revision reports %h", data, ENGINE_ID_NO_ROUTE));
         end
       end else if ((data & word.mask) != (word.value & word.mask)) begin
         fail($sformatf("answer word %h, expected %h (mask %h)", data, word.value, word.mask));
@@ -543,6 +567,7 @@
         check.first    = word.t + 1;
         check.last     = header_cycle;
         status_checks.push_back(check);
+        judge_no_route(data[2]);
       end
     endfunction
 
@@ -605,8 +630,15 @@
       case (packet.opcode)
         OP_REG_READ: begin
           if (address == REG_STATUS) begin
-            push_answer(32'h1, 32'hFFFF_FFFD, 1'b1, 1'b0, -1, -1);
+            no_route_read_t nr_read;
+            push_answer(32'h1, 32'hFFFF_FFF9, 1'b1, 1'b0, -1, -1);
             answers[answers.size()-1].status_data = 1'b1;
+            nr_read.at    = cycle + 3;
+            nr_read.ready = 1'b0;
+            nr_read.must  = 1'b0;
+            nr_read.may   = 1'b0;
+            no_route_reads.push_back(nr_read);
+            last_status_read = cycle;
           end else if (address == DOWN_LO_ADDRESS || address == DOWN_HI_ADDRESS) begin
             push_answer(32'h0, 32'h0, 1'b1, 1'b0, -1, -1);
             answers[answers.size()-1].down_data = 1'b1;
@@ -642,6 +674,9 @@
       if (address == REG_STATUS) begin
         if (data[1])
           parity_clears.push_back(cycle);
+        if (data[2])
+          model.no_route.write(cycle);
+        last_status_write = cycle;
         return;
       end
 
@@ -816,6 +851,7 @@
       answer  = history[(g + RETURN_STAGES) % HISTORY];
       gap     = 1'b0;
       granted = 1'b0;
+      track_no_route(g, answer);
 
       for (int p = 0; p < PIPES; p++) begin
         int requesting [$];
@@ -1394,6 +1430,74 @@
     endfunction
 
     // =========================================================================
+    // STATUS.no_route of the metal revision
+    // =========================================================================
+
+    // Responses of cycle c = g+5, which every lookup granted in g answers in.
+    // A response is the no-route answer when it names the port's own switch
+    // port, which no route can take. Inside the window of an ENGINE write the
+    // own port may be either, and such a response may or may not be one.
+    function void track_no_route(int g, cycle_t answer);
+      settings_t possible [$];
+      bit        surely;
+      bit        possibly;
+      int        c;
+
+      c = g + RETURN_STAGES;
+      settings_at(g, possible);
+      surely   = 1'b0;
+      possibly = 1'b0;
+      for (int i = 0; i < ENGINE_PORTS; i++) begin
+        bit all_own;
+        bit any_own;
+        if (!answer.rsp_valid[i])
+          continue;
+        response_cycle[i] = c;
+        all_own = 1'b1;
+        any_own = 1'b0;
+        foreach (possible[n]) begin
+          bit own;
+          own     = answer.rsp_data[16*i +: 6] == {possible[n].engine_base, 4'(i)};
+          all_own &= own;
+          any_own |= own;
+        end
+        if (all_own)
+          no_route_responses[i / PORTS_PER_PIPE]++;
+        surely   |= all_own;
+        possibly |= any_own;
+      end
+      model.no_route.step(c, surely, possibly);
+
+      // A REG_READ whose last word came in cycle t returns the flag of t+3.
+      foreach (no_route_reads[n])
+        if (!no_route_reads[n].ready && no_route_reads[n].at <= c) begin
+          no_route_reads[n].ready = 1'b1;
+          no_route_reads[n].must  = model.no_route.must;
+          no_route_reads[n].may   = model.no_route.may;
+        end
+    endfunction
+
+    function void judge_no_route(bit observed);
+      no_route_read_t nr_read;
+      if (no_route_reads.size() == 0) begin
+        fail("STATUS answer without its read");
+        return;
+      end
+      nr_read = no_route_reads.pop_front();
+      if (!nr_read.ready) begin
+        fail($sformatf("STATUS answer before cycle %0d, whose flag it returns", nr_read.at));
+        return;
+      end
+      no_route_judged[observed]++;
+      if (observed && !nr_read.may)
+        fail($sformatf("STATUS.no_route reads 1 for cycle %0d, with no no-route response since the last clear or reset",
+                       nr_read.at));
+      if (!observed && nr_read.must)
+        fail($sformatf("STATUS.no_route reads 0 for cycle %0d, after a no-route response that no clear has taken",
+                       nr_read.at));
+    endfunction
+
+    // =========================================================================
     // Queries for the tests
     // =========================================================================
 
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -920,7 +920,7 @@
     reg_read(REG_ID, RESULT_OK);
     wait_config(0);
     identity = sb.answer_log[sb.answer_log.size() - 1];
-    if (identity != ENGINE_ID_ORDERED)
+    if (identity != ENGINE_ID_NO_ROUTE)
       sb.fail($sformatf("ID reads %h", identity));
 
     // Every writable register, all ones and then a random value
@@ -967,18 +967,20 @@
     end
     wait_config();
 
-    // W1C: a parity error sets the flag, a write of 0 keeps it, a write of 1 clears it
+    // W1C: a parity error sets the flag, a write of 0 keeps it, a write of 1
+    // clears it. Its answer is no route, which sets bit 2 as well, and a
+    // write of bit 1 leaves that.
     reg_write(REG_CTRL, 1);
     route_write(9, spoil_parity(random_entry()));
     wait_config();
     status_all(1'b1, 0, 7);
     expect_no_route("parity error", 0, request_word(9, 0, 0, 0));
     wait_quiet();
-    expect_register("parity flag set", REG_STATUS, 32'h3);
+    expect_register("parity flag set", REG_STATUS, 32'h7);
     reg_write(REG_STATUS, 32'h1, RESULT_OK);
-    expect_register("parity flag kept by a write of 0", REG_STATUS, 32'h3);
+    expect_register("parity flag kept by a write of 0", REG_STATUS, 32'h7);
     reg_write(REG_STATUS, 32'h2, RESULT_OK);
-    expect_register("parity flag cleared", REG_STATUS, 32'h1);
+    expect_register("parity flag cleared", REG_STATUS, 32'h5);
 
     // Malformed packets, with traffic so that a stray table access shows
     entry = random_entry();
@@ -1447,16 +1449,19 @@
     route_write(201, spoil_parity(entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                                            exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3), 1'b0)));
     wait_config();
+    // Every parity error is a no-route answer and sets bit 2, which only a
+    // write of bit 2 clears. Before the first, bit 2 holds the no-route
+    // answers above and is left to the scoreboard.
     expect_entry("bad parity is stored", 200, 1, entry);
-    expect_register("no parity error yet", REG_STATUS, 32'h1);
+    expect_register("no parity error yet", REG_STATUS, 32'h1, 32'hFFFF_FFFB);
     expect_no_route("bad parity", 3, request_word(200, 0, 0, 0));
     wait_quiet();
-    expect_register("parity error flagged", REG_STATUS, 32'h3);
+    expect_register("parity error flagged", REG_STATUS, 32'h7);
     reg_write(REG_STATUS, 32'h2);
-    expect_register("parity error cleared", REG_STATUS, 32'h1);
+    expect_register("parity error cleared", REG_STATUS, 32'h5);
     expect_no_route("bad parity, invalid", 4, request_word(201, 0, 0, 0));
     wait_quiet();
-    expect_register("parity error flagged on an invalid entry", REG_STATUS, 32'h3);
+    expect_register("parity error flagged on an invalid entry", REG_STATUS, 32'h7);
     reg_write(REG_STATUS, 32'h2);
     entry = entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                      exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3));
@@ -1465,7 +1470,7 @@
     wait_config();
     expect_no_route("reserved bit covered by parity", 5, request_word(202, 0, 0, 1));
     wait_quiet();
-    expect_register("parity error from a reserved bit", REG_STATUS, 32'h3);
+    expect_register("parity error from a reserved bit", REG_STATUS, 32'h7);
 
     // Parity errors keep arriving while the flag is cleared
     for (int i = 0; i < ENGINE_PORTS; i++)
@@ -1474,7 +1479,7 @@
     wait_cycles(20);
     reg_write(REG_STATUS, 32'h2);
     wait_quiet();
-    expect_register("parity errors during the clear", REG_STATUS, 32'h3);
+    expect_register("parity errors during the clear", REG_STATUS, 32'h7);
     reg_write(REG_STATUS, 32'h2);
     wait_config();
 
@@ -1684,6 +1689,12 @@
   // Run: long random mix
   // ===========================================================================
 
+  // STATUS writes of the mix, taken in turn rather than drawn, so that the
+  // mix draws the same numbers as in the final drop: parity_error alone,
+  // both flags, and no_route alone
+  bit [31:0] status_clears [3] = '{32'h2, 32'h6, 32'h4};
+  int        status_writes = 0;
+
   // One packet of the mix, good or malformed
   function automatic void random_packet();
     int        choice;
@@ -1731,7 +1742,10 @@
         address = rng.below(16);
         reg_read(address);
       end
-      7:  reg_write(REG_STATUS, 32'h2);
+      7: begin
+        reg_write(REG_STATUS, status_clears[status_writes % 3]);
+        status_writes++;
+      end
       8: begin
         value = rng.next();
         reg_write(REG_ROUTING, value);
@@ -2660,6 +2674,295 @@
   endtask
 
   // ===========================================================================
+  // Run: no-route flag of the metal revision
+  // ===========================================================================
+
+  // The run's groups, away from the configured ones, are one that always
+  // routes and one for each cause of a no-route answer that reads a route
+  // entry. The local entry of NO_ROUTE_ROUTER is invalid.
+  localparam int NO_ROUTE_CAUSES = 5;
+  localparam int NO_ROUTE_ROUTER = 29;
+
+  int no_route_groups [4];
+
+  function automatic string no_route_cause(int cause);
+    case (cause)
+      0:       return "no eligible slot";
+      1:       return "invalid route entry";
+      2:       return "invalid local entry";
+      3:       return "parity error";
+      default: return "ordered, no eligible slot";
+    endcase
+  endfunction
+
+  // No eligible slot: the minimal exits are closed in the table, and at
+  // cur_vc 2 there is no detour although both non-minimal exits are usable,
+  // for an unordered and for an ordered request.
+  function automatic bit [39:0] no_route_request(int cause);
+    int router;
+    int endpoint;
+    router   = rng.below(32);
+    endpoint = rng.below(16);
+    case (cause)
+      0:       return request_word(no_route_groups[1], router, endpoint, 2);
+      1:       return request_word(no_route_groups[2], router, endpoint, 0);
+      2:       return request_word(home_group, NO_ROUTE_ROUTER, endpoint, 1);
+      3:       return request_word(no_route_groups[3], router, endpoint, 1);
+      default: return request_word(no_route_groups[1], router, endpoint, 2, 1'b0, 0, 1'b1);
+    endcase
+  endfunction
+
+  function automatic bit [39:0] routed_request();
+    int router;
+    int endpoint;
+    int cur_vc;
+    router   = rng.below(32);
+    endpoint = rng.below(16);
+    cur_vc   = rng.below(2);
+    return request_word(no_route_groups[0], router, endpoint, cur_vc);
+  endfunction
+
+  task automatic expect_status(string name, bit [31:0] value);
+    cases++;
+    expect_register({"no_route ", name}, REG_STATUS, value);
+  endtask
+
+  task automatic expect_identity(string name);
+    bit [31:0] identity;
+    reg_read(REG_ID, RESULT_OK);
+    wait_config(0);
+    identity = sb.answer_log[sb.answer_log.size() - 1];
+    cases++;
+    if (identity != ENGINE_ID_NO_ROUTE)
+      sb.fail($sformatf("no_route %s: ID reads %h, the metal revision reports %h", name, identity,
+                        ENGINE_ID_NO_ROUTE));
+  endtask
+
+  // The last lookup of every pipe finds a route, so that a response that
+  // took another pipe's route_found would show.
+  task automatic route_every_pipe();
+    for (int p = 0; p < PIPES; p++) begin
+      int port;
+      port = 4 * p + rng.below(4);
+      tile_queue[port].push_back(routed_request());
+    end
+    wait_quiet();
+  endtask
+
+  task automatic run_no_route();
+    string     name;
+    int        port;
+    int        counts [PIPES];
+    int        addresses [$];
+    bit [31:0] values [$];
+    bit [31:0] flagged;
+    bit [31:0] data;
+    int        read_cycle;
+    int        clear_cycle;
+    int        response;
+    int        on_cycle;
+    int        cycle_before;
+    int        judged [2];
+    int        accepted;
+    int        answered;
+    int        group;
+
+    default_assignment();
+    manager_gap_percent  = 0;
+    answer_ready_percent = 100;
+    standard_setup();
+    status_all(1'b1, 0, 7);
+    group = 140;
+    for (int n = 0; n < 4; n++) begin
+      while (is_configured(group))
+        group++;
+      no_route_groups[n] = group++;
+    end
+    route_write(no_route_groups[0], entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
+                                             exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3)));
+    route_write(no_route_groups[1], entry_of(exit_field(40, 0, 1), exit_field(41, 0, 1), exit_field(42, 0, 1),
+                                             exit_field(43, 0, 1), exit_field(44, 1, 3), exit_field(45, 1, 3)));
+    route_write(no_route_groups[2], entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
+                                             exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3), 1'b0));
+    route_write(no_route_groups[3], spoil_parity(entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1),
+                                                          exit_field(42, 1, 1), exit_field(43, 1, 1),
+                                                          exit_field(44, 1, 3), exit_field(45, 1, 3))));
+    local_write(NO_ROUTE_ROUTER, {1'b0, 6'd35});
+    wait_config();
+    expect_identity("after bring-up");
+    expect_status("after bring-up", 32'h1);
+
+    // Each cause in each pipe sets the flag from 0, and only that pipe
+    // answers no route. Routed responses leave it set, and so do writes
+    // whose bit 2 is clear, writes of bit 2 to other registers and a STATUS
+    // write of bit 2 with a bad length. A write of bit 2 clears it, apart
+    // from parity_error: in pipe 0 the parity error is cleared after bit 2
+    // and in pipe 3 before it.
+    for (int p = 0; p < PIPES; p++)
+      for (int cause = 0; cause < NO_ROUTE_CAUSES; cause++) begin
+        name = $sformatf("pipe %0d, %s", p, no_route_cause(cause));
+        port = 4 * p + (p + cause) % 4;
+        route_every_pipe();
+        expect_status({name, ", routed responses leave the flag 0"}, 32'h1);
+        counts = sb.no_route_responses;
+        expect_no_route(name, port, no_route_request(cause));
+        wait_quiet();
+        for (int q = 0; q < PIPES; q++)
+          if (sb.no_route_responses[q] - counts[q] != ((q == p) ? 1 : 0))
+            sb.fail($sformatf("no_route %s: %0d no-route responses in pipe %0d, the case makes one in pipe %0d", name,
+                              sb.no_route_responses[q] - counts[q], q, p));
+        flagged = (cause == 3) ? 32'h7 : 32'h5;
+        expect_status({name, ", set"}, flagged);
+
+        for (int i = 0; i < ENGINE_PORTS; i++)
+          tile_queue[i].push_back(routed_request());
+        wait_quiet();
+        expect_status({name, ", held across routed responses"}, flagged);
+
+        if (cause == 3 && p == 0) begin
+          addresses = '{REG_STATUS, REG_STATUS};
+          values    = '{32'h4, 32'h2};
+        end else if (cause == p) begin
+          send_words('{header(OP_REG_WRITE, REG_STATUS), 32'h4, 32'h4}, '{0, 0, 1}, RESULT_BAD_LENGTH);
+          expect_status({name, ", after a STATUS write of bit 2 with a bad length"}, flagged);
+          addresses = '{REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_ROUTING, REG_CTRL, REG_STATUS};
+          values    = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFFB, {22'd0, 2'(random_hops), 2'd0, 6'(nonmin_bias)},
+                        32'h5, 32'h4};
+        end else begin
+          addresses = '{REG_STATUS};
+          values    = '{32'h6};
+        end
+        foreach (addresses[n]) begin
+          reg_write(addresses[n], values[n], RESULT_OK);
+          if (addresses[n] == REG_STATUS)
+            flagged &= ~(values[n] & 32'h6);
+          expect_status($sformatf("%s, after %h written to register %0d", name, values[n], addresses[n]), flagged);
+        end
+      end
+
+    // The flag is 1 in the cycle in which the response appears, and a read
+    // whose last word comes in cycle t returns the flag of cycle t+3. Reads
+    // are moved a cycle at a time across the response.
+    for (int p = 0; p < PIPES; p++) begin
+      on_cycle     = 0;
+      cycle_before = 0;
+      for (int d = 0; d < 7; d++) begin
+        port = 4 * p + d % 4;
+        reg_write(REG_STATUS, 32'h6, RESULT_OK);
+        wait_config();
+        tile_queue[port].push_back(no_route_request(d % NO_ROUTE_CAUSES));
+        wait_cycles(d);
+        reg_read(REG_STATUS, RESULT_OK);
+        wait_quiet();
+        data       = sb.answer_log[sb.answer_log.size() - 1];
+        read_cycle = sb.last_status_read + 3;
+        response   = sb.response_cycle[port];
+        cases++;
+        if (data[2] != (read_cycle >= response))
+          sb.fail($sformatf("no_route pipe %0d: STATUS of cycle %0d reads no_route %0d, the no-route response came in cycle %0d",
+                            p, read_cycle, data[2], response));
+        on_cycle     += (read_cycle == response);
+        cycle_before += (read_cycle == response - 1);
+      end
+      if (on_cycle == 0 || cycle_before == 0)
+        sb.fail($sformatf("no_route pipe %0d: %0d reads of the response's cycle and %0d of the cycle before, the case wants both",
+                          p, on_cycle, cycle_before));
+    end
+
+    // A write of bit 2 whose last word comes in cycle t clears the flag at
+    // the edge that starts cycle t+4. A no-route response of that cycle
+    // leaves it set, one of cycle t+3 is cleared. The flag is set before
+    // each write.
+    for (int p = 0; p < PIPES; p++) begin
+      on_cycle     = 0;
+      cycle_before = 0;
+      for (int d = 0; d < 5; d++) begin
+        port = 4 * p + (d + 2) % 4;
+        expect_no_route($sformatf("pipe %0d, before a clear", p), port, no_route_request((d + 1) % NO_ROUTE_CAUSES));
+        tile_queue[port].push_back(no_route_request(d % NO_ROUTE_CAUSES));
+        wait_cycles(d);
+        reg_write(REG_STATUS, 32'h6, RESULT_OK);
+        wait_quiet();
+        reg_read(REG_STATUS, RESULT_OK);
+        wait_config(0);
+        data        = sb.answer_log[sb.answer_log.size() - 1];
+        clear_cycle = sb.last_status_write + 4;
+        response    = sb.response_cycle[port];
+        cases++;
+        if (data[2] != (response >= clear_cycle))
+          sb.fail($sformatf("no_route pipe %0d: STATUS.no_route reads %0d after a clear in cycle %0d and a no-route response in cycle %0d",
+                            p, data[2], clear_cycle, response));
+        on_cycle     += (response == clear_cycle);
+        cycle_before += (response == clear_cycle - 1);
+      end
+      if (on_cycle == 0 || cycle_before == 0)
+        sb.fail($sformatf("no_route pipe %0d: %0d responses in the cycle of the clear and %0d in the cycle before, the case wants both",
+                          p, on_cycle, cycle_before));
+    end
+
+    // Routed traffic with loads that change every cycle and a few no-route
+    // requests, while STATUS is read and cleared. The scoreboard judges
+    // every read by the model, and the run wants reads of both values.
+    judged = sb.no_route_judged;
+    for (int n = 0; n < 1000; n++) begin
+      for (int i = 0; i < ENGINE_PORTS; i++)
+        if (tile_queue[i].size() < 2 && rng.percent(30))
+          tile_queue[i].push_back(routed_request());
+      if (rng.percent(3)) begin
+        int cause;
+        port  = rng.below(ENGINE_PORTS);
+        cause = rng.below(NO_ROUTE_CAUSES);
+        tile_queue[port].push_back(no_route_request(cause));
+      end
+      for (int k = 0; k < 4; k++) begin
+        int j;
+        j = 40 + rng.below(16);
+        random_load(j, 1'b1);
+      end
+      if (manager_queue.size() == 0 && !manager_offering && sb.config_idle() && rng.percent(50)) begin
+        int choice;
+        choice = rng.below(10);
+        if (choice < 6)
+          reg_read(REG_STATUS);
+        else
+          reg_write(REG_STATUS, status_clears[choice % 3]);
+      end
+      @(tick);
+    end
+    wait_quiet();
+    cases++;
+    $display("INFO no_route traffic: %0d reads of 0 and %0d of 1 judged", sb.no_route_judged[0] - judged[0],
+             sb.no_route_judged[1] - judged[1]);
+    if (sb.no_route_judged[0] - judged[0] < 10 || sb.no_route_judged[1] - judged[1] < 10)
+      sb.fail($sformatf("no_route traffic: %0d reads of 0 and %0d of 1, too few to judge",
+                        sb.no_route_judged[0] - judged[0], sb.no_route_judged[1] - judged[1]));
+    status_all(1'b1, 0, 7);
+
+    // A reset clears the flag, and no-route responses that a reset drops
+    // in flight leave it 0. After the reset the tables are clear, so every
+    // request gets no route.
+    expect_no_route("pipe 1, before a reset", 5, no_route_request(1));
+    apply_reset(3);
+    expect_status("after a reset", 32'h1);
+    expect_identity("after a reset");
+    reg_write(REG_CTRL, 1);
+    wait_config();
+    answered = sb.total_responses;
+    for (int i = 0; i < ENGINE_PORTS; i++)
+      tile_queue[i].push_back(request_word(no_route_groups[1], 0, 0, 0));
+    wait_cycles(2);
+    accepted = 0;
+    for (int i = 0; i < ENGINE_PORTS; i++)
+      accepted += (tile_queue[i].size() == 0);
+    apply_reset(3);
+    cases++;
+    if (accepted == 0 || sb.total_responses != answered)
+      sb.fail($sformatf("no_route: %0d requests accepted and %0d answered before the reset, the case wants them in flight",
+                        accepted, sb.total_responses - answered));
+    expect_status("after a reset that dropped no-route responses", 32'h1);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -2718,7 +3021,10 @@
     rst_n_next = 1'b1;
     wait_cycles(3);
 
+    // A bench built with RCE_TB_ECO_RUNS holds only the runs of the final
+    // drop and the metal revision, and builds in a fraction of the time.
     case (test_name)
+`ifndef RCE_TB_ECO_RUNS
       "workload":        run_workload();
       "latency":         run_latency();
       "status_age":      run_status_age();
@@ -2729,9 +3035,11 @@
       "random":          run_random();
       "mix":             run_mix();
       "local_hop":       run_local_hop();
+`endif
       "ordered":         run_ordered();
       "ordered_detour":  run_ordered_detour();
       "ordered_recover": run_ordered_recover();
+      "no_route":        run_no_route();
       default:           sb.fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
