// -----------------------------------------------------------------------------
// rce_tb_pkg.sv : scoreboard and random source of the testbench
// -----------------------------------------------------------------------------
package rce_tb_pkg;

  import rce_pkg::*;
  import rce_model::*;

  localparam int HISTORY        = 64;
  localparam int WINDOW         = 8;
  localparam int RETURN_STAGES  = 5;
  localparam int SWEEP_CYCLES   = 256;
  localparam int READY_AFTER    = 8;
  localparam int REQUEST_LIMIT  = 300;
  localparam int ANSWER_LIMIT   = 600;
  localparam int LOG_SIZE       = 1024;

  // ===========================================================================
  // Random source
  // ===========================================================================

  // A generator of its own keeps stimulus identical in every simulator.
  class random_source;
    local bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h5851_F42D_4C95_7F2D;
      if (state == 64'h0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   ^= state >> 12;
      state   ^= state << 25;
      state   ^= state >> 27;
      product  = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ===========================================================================
  // Records
  // ===========================================================================

  typedef struct {
    int         cycle;
    bit         in_reset;
    bit         unknown;
    bit [15:0]  req_valid;
    bit [639:0] req_data;
    bit [15:0]  req_ready;
    bit [15:0]  rsp_valid;
    bit [255:0] rsp_data;
    bit [511:0] status;
    bit         cfg_in_valid;
    bit         cfg_in_last;
    bit [31:0]  cfg_in_data;
    bit         cfg_in_ready;
    bit         cfg_out_valid;
    bit         cfg_out_last;
    bit [31:0]  cfg_out_data;
    bit         cfg_out_ready;
  } cycle_t;

  typedef struct {
    bit [39:0] data;
    int        accept;
    bit        reported;
  } accepted_t;

  typedef struct {
    int        id;
    int        t;
    bit        route;
    bit        write;
    int        index;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [7:0]  candidates;
  } table_op_t;

  typedef struct {
    int        t;
    settings_t old_settings;
    settings_t new_settings;
  } setting_change_t;

  typedef struct {
    int g;
    bit certain;
  } parity_set_t;

  typedef struct {
    bit observed;
    int first;
    int last;
  } status_check_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] mask;
    bit        last;
    bit        header;
    bit        status_data;
    bit        identity;
    int        op_id;
    int        t;
    int        hand_result;
    int        since;
    bit        seen;
    bit        reported;
  } answer_word_t;

  typedef struct {
    int        port;
    int        grant;
    bit [39:0] request;
    bit [15:0] response;
  } response_log_t;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  class scoreboard;

    engine_state model;
    int          errors;
    int          error_limit;
    int          cycle;
    bit          checking;
    cycle_t      history [HISTORY];
    status_t     reduced [HISTORY];
    cycle_t      previous;

    // Ports and lookups
    accepted_t     waiting [ENGINE_PORTS][$];
    int            responses [ENGINE_PORTS];
    bit [15:0]     last_response [ENGINE_PORTS];
    int            total_responses;
    int            checked_routes;
    int            unchecked_routes;
    int            max_latency;
    int            table_gaps;
    int            slot_wins [PIPES][SLOTS];
    response_log_t response_log [LOG_SIZE];
    int            log_count;
    int            local_hops;

    // Windows of configuration effects
    table_op_t       table_ops [$];
    int              next_op_id;
    setting_change_t changes [$];
    settings_t       base_settings;
    parity_set_t     parity_sets [$];
    int              parity_clears [$];
    status_check_t   status_checks [$];
    int              seed_write;
    int              seed_guard;

    // Reset and sweep
    bit          in_reset;
    int          process_from;
    int          sweep_from;
    int          resets;
    int          sweeps_checked;

    // Configuration streams
    answer_word_t answers [$];
    int           hand_results [$];
    int           header_cycle;
    int           packets;
    int           packet_results [4];
    bit           identity_known;
    bit [31:0]    identity_value;
    bit [31:0]    answer_log [$];

    // Status age
    bit          measure_age;
    int          max_age;
    int          age_samples;

    function new();
      model          = new();
      errors         = 0;
      error_limit    = 40;
      checking       = 1'b0;
      in_reset       = 1'b0;
      identity_known = 1'b0;
      measure_age    = 1'b0;
      max_age        = 0;
      age_samples    = 0;
      resets         = 0;
      sweeps_checked = 0;
      max_latency    = 0;
      table_gaps     = 0;
      next_op_id     = 0;
      packets        = 0;
      log_count      = 0;
      local_hops     = 0;
      total_responses  = 0;
      checked_routes   = 0;
      unchecked_routes = 0;
      for (int r = 0; r < 4; r++)
        packet_results[r] = 0;
      clear_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function void clear_state();
      for (int i = 0; i < ENGINE_PORTS; i++)
        waiting[i] = {};
      table_ops     = {};
      changes       = {};
      parity_sets   = {};
      parity_clears = {};
      status_checks = {};
      answers       = {};
      hand_results  = {};
      seed_write    = -1;
      seed_guard    = -1;
      sweep_from    = -1;
      process_from  = 1 << 30;
      model.reset();
      if (identity_known)
        model.registers.value[REG_ID] = identity_value;
      base_settings = model.registers.settings();
    endfunction

    // =========================================================================
    // One cycle
    // =========================================================================

    function void sample(cycle_t record);
      cycle = record.cycle;
      history[cycle % HISTORY] = record;
      reduced[cycle % HISTORY] = reduce_status(record.status);

      if (record.in_reset) begin
        if (!in_reset) begin
          in_reset = 1'b1;
          resets++;
          clear_state();
        end
        checking = 1'b1;
        check_reset_outputs(record);
        previous = record;
        return;
      end

      if (in_reset) begin
        in_reset     = 1'b0;
        sweep_from   = cycle;
        process_from = cycle - 1;
      end
      if (!checking) begin
        previous = record;
        return;
      end

      if (record.unknown)
        fail("a control output, or data under its valid, is unknown");
      check_sweep(record);
      check_config_in_ready(record);
      check_config_out(record);
      take_config_in(record);
      take_requests(record);
      if (cycle - RETURN_STAGES >= process_from)
        process_cycle(cycle - RETURN_STAGES);
      previous = record;
    endfunction

    function void check_reset_outputs(cycle_t record);
      if (record.req_ready != 16'h0)
        fail($sformatf("req_ready %h during reset", record.req_ready));
      if (record.rsp_valid != 16'h0)
        fail($sformatf("rsp_valid %h during reset", record.rsp_valid));
      if (record.cfg_in_ready)
        fail("cfg_in_ready high during reset");
      if (record.cfg_out_valid)
        fail("cfg_out_valid high during reset");
      if (record.unknown)
        fail("a control output is unknown during reset");
    endfunction

    // Clearing sweep: cfg_in_ready stays low for the sweep, then rises within
    // READY_AFTER cycles.
    function void check_sweep(cycle_t record);
      int elapsed;
      if (sweep_from < 0)
        return;
      elapsed = cycle - sweep_from + 1;
      if (record.cfg_in_ready) begin
        if (elapsed <= SWEEP_CYCLES)
          fail($sformatf("cfg_in_ready high in cycle %0d of the clearing sweep", elapsed));
        else
          $display("INFO cfg_in_ready rose in cycle %0d after reset", elapsed);
        sweep_from = -1;
        sweeps_checked++;
      end else if (elapsed > SWEEP_CYCLES + READY_AFTER) begin
        fail($sformatf("cfg_in_ready still low %0d cycles after reset", elapsed));
        sweep_from = -1;
      end
    endfunction

    // =========================================================================
    // Configuration streams
    // =========================================================================

    function void check_config_in_ready(cycle_t record);
      if (record.cfg_in_ready && answers.size() > 0)
        fail("cfg_in_ready high before the previous answer was sent");
    endfunction

    function void check_config_out(cycle_t record);
      answer_word_t word;

      if (previous.cfg_out_valid && !previous.cfg_out_ready && !previous.in_reset) begin
        if (!record.cfg_out_valid)
          fail("cfg_out_valid fell before cfg_out_ready took the word");
        else if (record.cfg_out_data != previous.cfg_out_data || record.cfg_out_last != previous.cfg_out_last)
          fail("answer word changed while waiting for cfg_out_ready");
      end

      if (answers.size() > 0 && !answers[0].reported && cycle - answers[0].since > ANSWER_LIMIT) begin
        fail($sformatf("no answer to the packet that ended in cycle %0d", answers[0].t));
        answers[0].reported = 1'b1;
      end

      if (!record.cfg_out_valid)
        return;
      if (answers.size() == 0) begin
        fail($sformatf("answer word %h without a packet", record.cfg_out_data));
        return;
      end

      word = answers[0];
      if (!word.seen) begin
        answers[0].seen = 1'b1;
        first_sight(word, record);
      end

      if (record.cfg_out_ready) begin
        answer_log.push_back(record.cfg_out_data);
        if (answer_log.size() > 64)
          void'(answer_log.pop_front());
        void'(answers.pop_front());
        if (answers.size() > 0)
          answers[0].since = cycle;
      end
    endfunction

    function void first_sight(answer_word_t word, cycle_t record);
      bit [31:0] data;
      data = record.cfg_out_data;

      if (record.cfg_out_last != word.last)
        fail($sformatf("cfg_out_last %0d, expected %0d, on answer word %h", record.cfg_out_last, word.last, data));

      if (word.identity && !identity_known) begin
        if (data == ENGINE_ID || data == ENGINE_ID_ORDERED) begin
          identity_known = 1'b1;
          identity_value = data;
          model.ordered_rules = (data == ENGINE_ID_ORDERED);
          model.registers.value[REG_ID] = data;
        end else begin
          fail($sformatf("ID reads %h", data));
        end
      end else if ((data & word.mask) != (word.value & word.mask)) begin
        fail($sformatf("answer word %h, expected %h (mask %h)", data, word.value, word.mask));
      end

      if (word.header) begin
        header_cycle = cycle;
        if (word.hand_result >= 0 && data[19:16] != 4'(word.hand_result))
          fail($sformatf("result code %0d, the case expects %0d", data[19:16], word.hand_result));
        if (word.op_id >= 0)
          limit_op(word.op_id, word.t + 1, cycle - 1, "its answer header");
      end

      if (word.status_data) begin
        status_check_t check;
        check.observed = data[1];
        check.first    = word.t + 1;
        check.last     = header_cycle;
        status_checks.push_back(check);
      end
    endfunction

    function void take_config_in(cycle_t record);
      packet_t packet;
      if (!(record.cfg_in_valid && record.cfg_in_ready))
        return;
      if (model.decoder.push(record.cfg_in_data, record.cfg_in_last, packet))
        complete_packet(packet);
    endfunction

    function void push_answer(bit [31:0] value, bit [31:0] mask, bit last, bit header, int op_id, int hand);
      answer_word_t word;
      word.value       = value;
      word.mask        = mask;
      word.last        = last;
      word.header      = header;
      word.status_data = 1'b0;
      word.identity    = 1'b0;
      word.op_id       = op_id;
      word.t           = cycle;
      word.hand_result = hand;
      word.since       = cycle;
      word.seen        = 1'b0;
      word.reported    = 1'b0;
      answers.push_back(word);
    endfunction

    function void complete_packet(packet_t packet);
      int  op_id;
      int  hand;
      bit  read;
      int  address;

      packets++;
      packet_results[packet.result[1:0]]++;
      hand    = (hand_results.size() > 0) ? hand_results.pop_front() : -1;
      op_id   = -1;
      address = packet.address;
      read    = (packet.result == RESULT_OK)
                && (packet.opcode == OP_REG_READ || packet.opcode == OP_ROUTE_READ || packet.opcode == OP_LOCAL_READ);

      if (packet.result == RESULT_OK) begin
        case (packet.opcode)
          OP_REG_WRITE:   register_write(address, packet.words[1]);
          OP_ROUTE_WRITE: op_id = add_table_op(1'b1, 1'b1, address, {packet.words[2], packet.words[1]});
          OP_ROUTE_READ:  op_id = add_table_op(1'b1, 1'b0, address, 64'h0);
          OP_LOCAL_WRITE: op_id = add_table_op(1'b0, 1'b1, address, 64'(packet.words[1][6:0]));
          OP_LOCAL_READ:  op_id = add_table_op(1'b0, 1'b0, address, 64'h0);
          default: ;
        endcase
      end

      push_answer(answer_header(packet), 32'hFFFF_FFFF, !read, 1'b1, op_id, hand);
      if (!read)
        return;

      case (packet.opcode)
        OP_REG_READ: begin
          if (address == REG_STATUS) begin
            push_answer(32'h1, 32'hFFFF_FFFD, 1'b1, 1'b0, -1, -1);
            answers[answers.size()-1].status_data = 1'b1;
          end else begin
            push_answer(model.registers.value[address], 32'hFFFF_FFFF, 1'b1, 1'b0, -1, -1);
            if (address == REG_ID)
              answers[answers.size()-1].identity = 1'b1;
          end
        end
        OP_ROUTE_READ: begin
          push_answer(model.route_table[address][31:0], 32'hFFFF_FFFF, 1'b0, 1'b0, -1, -1);
          push_answer(model.route_table[address][63:32], 32'hFFFF_FFFF, 1'b1, 1'b0, -1, -1);
        end
        default: begin
          push_answer(32'(model.local_table[address]), {25'h1FF_FFFF, model.local_read_mask(address)},
                      1'b1, 1'b0, -1, -1);
        end
      endcase
    endfunction

    function void register_write(int address, bit [31:0] data);
      settings_t earlier;
      settings_t after;
      setting_change_t change;

      if (address == REG_STATUS) begin
        if (data[1])
          parity_clears.push_back(cycle);
        return;
      end

      earlier = model.registers.settings();
      model.registers.write(address, data);
      after = model.registers.settings();
      if (address == REG_SEED)
        seed_write = cycle;
      if (after != earlier) begin
        change.t            = cycle;
        change.old_settings = earlier;
        change.new_settings = after;
        changes.push_back(change);
      end
    endfunction

    // =========================================================================
    // Table accesses
    // =========================================================================

    function int add_table_op(bit route, bit write, int index, bit [63:0] value);
      table_op_t op;

      // The previous access happened before this packet's last word.
      foreach (table_ops[n])
        limit_op(table_ops[n].id, table_ops[n].t + 1, cycle - 1, "a later table packet");

      op.id         = next_op_id++;
      op.t          = cycle;
      op.route      = route;
      op.write      = write;
      op.index      = index;
      op.candidates = 8'hFF;
      op.old_value  = route ? model.route_table[index] : 64'(model.local_table[index]);
      op.new_value  = value;
      if (write) begin
        if (route)
          model.route_table[index] = value;
        else
          model.write_local(index, value[6:0]);
      end
      table_ops.push_back(op);
      return op.id;
    endfunction

    // Keep the access cycles of an operation within [first, last]
    function void limit_op(int id, int first, int last, string reason);
      foreach (table_ops[n]) begin
        bit [7:0] allowed;
        if (table_ops[n].id != id)
          continue;
        allowed = '0;
        for (int k = 0; k < WINDOW; k++) begin
          int a;
          a = table_ops[n].t + 1 + k;
          allowed[k] = (a >= first) && (a <= last);
        end
        if ((table_ops[n].candidates & allowed) == 8'h0) begin
          fail($sformatf("no access cycle in %0d..%0d fits the table packet that ended in cycle %0d (limited by %s, still open %b)",
                         table_ops[n].t + 1, table_ops[n].t + WINDOW, table_ops[n].t, reason, table_ops[n].candidates));
          table_ops[n].candidates = allowed;
        end else begin
          table_ops[n].candidates &= allowed;
        end
      end
    endfunction

    function bit op_may_be(table_op_t op, int g, bit done);
      for (int k = 0; k < WINDOW; k++) begin
        int a;
        a = op.t + 1 + k;
        if (op.candidates[k] && (done ? (a < g) : (a > g)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Values that a lookup granted in cycle g may read from one entry. Value j
    // follows the first j pending writes to that entry, and allowed[j] tells
    // whether the access cycles still left permit it.
    function void entry_values(bit route, int index, int g, ref bit [63:0] values [$], ref int ops [$],
                               ref bit allowed [$]);
      values  = {};
      ops     = {};
      allowed = {};
      foreach (table_ops[n])
        if (table_ops[n].write && table_ops[n].route == route && table_ops[n].index == index) begin
          ops.push_back(n);
          values.push_back(table_ops[n].old_value);
        end
      values.push_back(route ? model.route_table[index] : 64'(model.local_table[index]));

      for (int j = 0; j <= ops.size(); j++) begin
        bit fits;
        fits = 1'b1;
        for (int m = 0; m < ops.size(); m++)
          fits &= op_may_be(table_ops[ops[m]], g, m < j);
        allowed.push_back(fits);
      end
    endfunction

    // =========================================================================
    // Settings in time
    // =========================================================================

    function void settings_at(int g, ref settings_t possible [$]);
      possible = {base_settings};
      foreach (changes[n]) begin
        if (g >= changes[n].t + WINDOW + 1) begin
          possible = {changes[n].new_settings};
        end else if (g > changes[n].t) begin
          bit present;
          present = 1'b0;
          foreach (possible[m])
            present |= (possible[m] == changes[n].new_settings);
          if (!present)
            possible.push_back(changes[n].new_settings);
        end
      end
    endfunction

    function void retire(int g);
      while (changes.size() > 0 && changes[0].t + WINDOW + 1 < g) begin
        base_settings = changes[0].new_settings;
        void'(changes.pop_front());
      end
      while (table_ops.size() > 0 && table_ops[0].t + WINDOW < g)
        void'(table_ops.pop_front());
    endfunction

    // =========================================================================
    // Requests, grants and responses
    // =========================================================================

    function void take_requests(cycle_t record);
      for (int i = 0; i < ENGINE_PORTS; i++) begin
        if (record.req_valid[i] && record.req_ready[i]) begin
          accepted_t entry;
          entry.data     = record.req_data[40*i +: 40];
          entry.accept   = cycle;
          entry.reported = 1'b0;
          waiting[i].push_back(entry);
        end
        if (waiting[i].size() > 0 && !waiting[i][0].reported && cycle - waiting[i][0].accept > REQUEST_LIMIT) begin
          fail($sformatf("port %0d: request accepted in cycle %0d never answered", i, waiting[i][0].accept));
          waiting[i][0].reported = 1'b1;
        end
      end
    endfunction

    // Grant decisions of cycle g, seen in the responses of cycle g+5
    function void process_cycle(int g);
      cycle_t    answer;
      bit        gap;
      bit        granted;
      int        grants [$];

      retire(g);
      if (seed_write >= 0 && g > seed_write) begin
        model.reload_lfsr();
        seed_guard = seed_write + WINDOW;
        seed_write = -1;
      end

      answer  = history[(g + RETURN_STAGES) % HISTORY];
      gap     = 1'b0;
      granted = 1'b0;

      for (int p = 0; p < PIPES; p++) begin
        int requesting [$];
        int observed [$];
        int expected;
        for (int k = 0; k < PORTS_PER_PIPE; k++) begin
          int i;
          i = PORTS_PER_PIPE * p + k;
          if (waiting[i].size() > 0 && waiting[i][0].accept <= g - 1)
            requesting.push_back(k);
          if (answer.rsp_valid[i])
            observed.push_back(k);
        end

        if (observed.size() > 1)
          fail($sformatf("pipe %0d answers %0d ports for grant cycle %0d", p, observed.size(), g));
        if (requesting.size() == 0) begin
          if (observed.size() > 0)
            fail($sformatf("port %0d responds without an accepted request", PORTS_PER_PIPE * p + observed[0]));
          continue;
        end

        expected = -1;
        for (int step = 0; step < PORTS_PER_PIPE && expected < 0; step++) begin
          int k;
          k = (model.rr_pointer[p] + step) % PORTS_PER_PIPE;
          foreach (requesting[n])
            if (requesting[n] == k)
              expected = k;
        end

        if (observed.size() == 0) begin
          gap = 1'b1;
          continue;
        end
        if (observed[0] != expected) begin
          bit known;
          known = 1'b0;
          foreach (requesting[n])
            known |= (requesting[n] == observed[0]);
          fail($sformatf("pipe %0d grants port %0d in cycle %0d, round robin expects port %0d",
                         p, PORTS_PER_PIPE * p + observed[0], g, PORTS_PER_PIPE * p + expected));
          if (!known)
            continue;
        end
        granted = 1'b1;
        model.rr_pointer[p] = 2'(observed[0] + 1);
        grants.push_back(PORTS_PER_PIPE * p + observed[0]);
      end

      // A cycle without any grant while ports request is a table access
      if (gap) begin
        int chosen;
        chosen = -1;
        if (granted)
          fail($sformatf("some pipes grant in cycle %0d while others with requests do not", g));
        foreach (table_ops[n])
          if (table_ops[n].t < g && g <= table_ops[n].t + WINDOW && table_ops[n].candidates[g - table_ops[n].t - 1])
            chosen = n;
        if (chosen < 0)
          fail($sformatf("no grant in cycle %0d although ports request and no table access is due", g));
        else begin
          limit_op(table_ops[chosen].id, g, g, "a cycle without grants");
          table_gaps++;
        end
      end else if (granted) begin
        foreach (table_ops[n])
          if (table_ops[n].t < g && g <= table_ops[n].t + WINDOW) begin
            bit [7:0] mask;
            mask = ~(8'h1 << (g - table_ops[n].t - 1));
            if ((table_ops[n].candidates & mask) == 8'h0)
              fail($sformatf("grant in cycle %0d, the only cycle left for the table packet that ended in cycle %0d",
                             g, table_ops[n].t));
            else
              table_ops[n].candidates &= mask;
          end
      end

      foreach (grants[n]) begin
        accepted_t entry;
        int        i;
        i     = grants[n];
        entry = waiting[i].pop_front();
        evaluate(i, entry, g, answer.rsp_data[16*i +: 16]);
      end

      check_ready(g + 1, g);

      while (status_checks.size() > 0 && status_checks[0].last <= g) begin
        judge_parity(status_checks[0]);
        void'(status_checks.pop_front());
      end
    endfunction

    // req_ready in cycle c, after the grants of cycle g = c-1
    function void check_ready(int c, int g);
      cycle_t    record;
      settings_t possible [$];
      bit        may_enable;
      bit        may_disable;

      record = history[c % HISTORY];
      if (record.in_reset || record.cycle != c)
        return;
      settings_at(c, possible);
      may_enable  = 1'b0;
      may_disable = 1'b0;
      foreach (possible[n]) begin
        may_enable  |= possible[n].enable;
        may_disable |= !possible[n].enable;
      end

      for (int i = 0; i < ENGINE_PORTS; i++) begin
        bit full;
        full = (waiting[i].size() > 0) && (waiting[i][0].accept <= g);
        if (full && record.req_ready[i])
          fail($sformatf("port %0d: req_ready high in cycle %0d with the holding register full", i, c));
        else if (!full && !may_disable && !record.req_ready[i])
          fail($sformatf("port %0d: req_ready low in cycle %0d with the holding register empty and enable set", i, c));
        else if (!full && !may_enable && record.req_ready[i])
          fail($sformatf("port %0d: req_ready high in cycle %0d while CTRL.enable is 0", i, c));
      end
    endfunction

    // =========================================================================
    // One lookup against the model
    // =========================================================================

    function void evaluate(int port, accepted_t entry, int g, bit [15:0] observed);
      request_t  request;
      settings_t possible [$];
      status_t   status;
      int        pipe;
      int        latency;

      request = unpack_request(entry.data);
      pipe    = port / PORTS_PER_PIPE;
      latency = g + RETURN_STAGES - entry.accept;
      if (latency > max_latency)
        max_latency = latency;

      responses[port]++;
      total_responses++;
      last_response[port] = observed;
      response_log[log_count % LOG_SIZE] = '{port, g, entry.data, observed};
      log_count++;

      if (observed[15:8] != request.tag)
        fail($sformatf("port %0d: tag %h, expected %h", port, observed[15:8], request.tag));
      if (g <= seed_guard)
        fail($sformatf("port %0d: lookup in cycle %0d falls inside a SEED reload window, which the bench must avoid", port, g));

      settings_at(g, possible);
      status = reduced[g % HISTORY];
      check_local_hop(port, g, request, possible, observed);

      if (possible.size() == 1)
        judge_lookup(port, pipe, request, possible[0], status, g, observed);
      else
        pass_unchecked(pipe, request, possible, g);

      model.step_lfsr(pipe);
    endfunction

    function void judge_lookup(int port, int pipe, request_t request, settings_t settings, status_t status,
                               int g, bit [15:0] observed);
      bit        is_local;
      bit        uses_table;
      bit [63:0] values [$];
      int        ops [$];
      bit        allowed [$];
      bit        matched [$];
      int        hits;
      int        hit_value;
      int        hit_pointer;
      int        hit_slot;
      bit        parity_all;
      bit        parity_any;
      bit [3:0]  mask;
      outcome_t  expected;
      bit        expected_set;

      is_local   = (request.dst_group == settings.group);
      uses_table = !is_local || (request.dst_router != settings.router);
      if (uses_table)
        entry_values(!is_local, is_local ? int'(request.dst_router) : int'(request.dst_group), g, values, ops, allowed);
      else begin
        values  = {64'h0};
        ops     = {};
        allowed = {1'b1};
      end

      mask         = 4'h0;
      hits         = 0;
      hit_value    = 0;
      hit_pointer  = 0;
      parity_all   = 1'b1;
      parity_any   = 1'b0;
      expected_set = 1'b0;
      matched      = {};
      foreach (values[j]) begin
        bit hit;
        hit = 1'b0;
        for (int v = 0; v < 4 && allowed[j]; v++) begin
          outcome_t outcome;
          if (!model.vp_mask[pipe][v])
            continue;
          outcome = route(request, port, settings, status, status, values[j], values[j][6:0],
                          model.lfsr[pipe], 2'(v), model.ordered_rules);
          if (!expected_set) begin
            expected     = outcome;
            expected_set = 1'b1;
          end
          if (response_word(request.tag, outcome) == observed) begin
            hit         = 1'b1;
            hits++;
            hit_value   = j;
            hit_pointer = v;
            hit_slot    = outcome.slot;
            mask[(v + (outcome.vp_advance ? 1 : 0)) % 4] = 1'b1;
            parity_all &= outcome.parity_error;
            parity_any |= outcome.parity_error;
          end
        end
        matched.push_back(hit);
      end

      // The age is measured on mismatches too, where the lookup is otherwise
      // determined, so that an older status shows in the figure.
      if (measure_age) begin
        int possible_values;
        possible_values = 0;
        foreach (allowed[j])
          if (allowed[j]) begin
            possible_values++;
            if (hits == 0)
              hit_value = j;
          end
        if (hits == 0 && possible_values == 1 && $countones(model.vp_mask[pipe]) == 1) begin
          for (int v = 0; v < 4; v++)
            if (model.vp_mask[pipe][v])
              hit_pointer = v;
          measure_status_age(port, pipe, request, settings, g, observed, values[hit_value], 2'(hit_pointer));
        end else if (hits == 1) begin
          measure_status_age(port, pipe, request, settings, g, observed, values[hit_value], 2'(hit_pointer));
        end
      end

      if (hits == 0) begin
        fail($sformatf("port %0d grant %0d request %h: response port %0d vc %0d, expected port %0d vc %0d (slot %0d)",
                       port, g, pack_request(request), observed[5:0], observed[7:6],
                       expected.out_port, expected.vc, expected.slot));
        return;
      end
      checked_routes++;
      if (hits == 1 && hit_slot >= 0 && !is_local)
        slot_wins[pipe][hit_slot]++;
      if (parity_any)
        record_parity(g, parity_all);

      // Writes that the response places before or after the lookup
      foreach (ops[m]) begin
        bit write_later;
        bit write_earlier;
        write_later   = 1'b1;
        write_earlier = 1'b1;
        foreach (matched[j])
          if (matched[j]) begin
            if (j > m)
              write_later = 1'b0;
            else
              write_earlier = 1'b0;
          end
        if (write_later)
          limit_op(table_ops[ops[m]].id, g + 1, table_ops[ops[m]].t + WINDOW, "a lookup that saw the old entry");
        else if (write_earlier)
          limit_op(table_ops[ops[m]].id, table_ops[ops[m]].t + 1, g - 1, "a lookup that saw the new entry");
      end

      model.vp_mask[pipe] = mask;
    endfunction

    // Inside a register-write window only the tag is judged. The VC pointer
    // may or may not have moved, and later lookups narrow it again.
    function void pass_unchecked(int pipe, request_t request, settings_t possible [$], int g);
      bit maybe_local;
      bit maybe_remote;
      unchecked_routes++;
      maybe_local  = 1'b0;
      maybe_remote = 1'b0;
      foreach (possible[n]) begin
        maybe_local  |= (request.dst_group == possible[n].group);
        maybe_remote |= (request.dst_group != possible[n].group);
      end
      if (maybe_local)
        model.vp_mask[pipe] |= {model.vp_mask[pipe][2:0], model.vp_mask[pipe][3]};
      if (maybe_remote && !entry_parity_ok(model.route_table[request.dst_group]))
        record_parity(g, 1'b0);
    endfunction

    // =========================================================================
    // Status age
    // =========================================================================

    // The youngest age with which the response can be explained, trying the
    // status of cycles g-5 to g+1 for the gather and for the draw apart.
    function void measure_status_age(int port, int pipe, request_t request, settings_t settings, int g,
                                     bit [15:0] observed, bit [63:0] entry, bit [1:0] vp);
      int youngest;
      youngest = -1;
      for (int age = 2; age <= 8 && youngest < 0; age++) begin
        int oldest;
        oldest = g + 3 - age;
        for (int other = oldest; other <= g + 1 && youngest < 0; other++) begin
          for (int side = 0; side < 2 && youngest < 0; side++) begin
            int       gather_cycle;
            int       draw_cycle;
            outcome_t outcome;
            gather_cycle = side ? other : oldest;
            draw_cycle   = side ? oldest : other;
            outcome = route(request, port, settings, reduced[gather_cycle % HISTORY],
                            reduced[draw_cycle % HISTORY], entry, entry[6:0], model.lfsr[pipe], vp,
                            model.ordered_rules);
            if (response_word(request.tag, outcome) == observed)
              youngest = age;
          end
        end
      end

      if (youngest < 0) begin
        fail($sformatf("port %0d grant %0d: response %h fits no status of cycles %0d to %0d",
                       port, g, observed, g - 5, g + 1));
        return;
      end
      age_samples++;
      if (youngest > max_age)
        max_age = youngest;
    endfunction

    // =========================================================================
    // One local hop per group
    // =========================================================================

    // A request that came from another router of the group, outside its
    // destination group, leaves on a global port or gets no route. Inside a
    // register window it is judged only when every possible setting agrees.
    function void check_local_hop(int port, int g, request_t request, settings_t possible [$], bit [15:0] observed);
      bit [5:0] out_port;
      bit [5:0] own;
      out_port = observed[5:0];
      foreach (possible[n]) begin
        bit terminal_in;
        own         = {possible[n].engine_base, 4'(port)};
        terminal_in = 6'(own - possible[n].terminal_base) < 6'd16;
        if (possible[n].global_ports[own] || terminal_in || request.dst_group == possible[n].group)
          return;
      end
      local_hops++;
      foreach (possible[n]) begin
        own = {possible[n].engine_base, 4'(port)};
        if (out_port == own || possible[n].global_ports[out_port])
          return;
      end
      fail($sformatf("port %0d grant %0d: request %h came from another router of the group and leaves for group %0d on port %0d, which is not global",
                     port, g, pack_request(request), request.dst_group, out_port));
    endfunction

    // =========================================================================
    // Sticky parity flag
    // =========================================================================

    // A lookup granted in cycle g sets the flag between g+1 and g+8; a W1C
    // write whose data word ends in cycle t clears it between t+1 and t+8.
    function void record_parity(int g, bit certain);
      parity_set_t set;
      set.g       = g;
      set.certain = certain;
      parity_sets.push_back(set);
    endfunction

    function void judge_parity(status_check_t check);
      bit may_be_set;
      bit must_be_set;
      may_be_set  = 1'b0;
      must_be_set = 1'b0;
      foreach (parity_sets[n]) begin
        parity_set_t set;
        set = parity_sets[n];
        if (set.g + 1 <= check.last) begin
          bit cleared;
          cleared = 1'b0;
          foreach (parity_clears[m])
            cleared |= (parity_clears[m] + 1 > set.g + WINDOW) && (parity_clears[m] + WINDOW < check.first);
          if (!cleared)
            may_be_set = 1'b1;
        end
        if (set.certain && set.g + WINDOW <= check.first) begin
          bit maybe_cleared;
          maybe_cleared = 1'b0;
          foreach (parity_clears[m])
            maybe_cleared |= (parity_clears[m] + WINDOW >= set.g + 1) && (parity_clears[m] + 1 <= check.last);
          if (!maybe_cleared)
            must_be_set = 1'b1;
        end
      end
      if (check.observed && !may_be_set)
        fail("STATUS.parity_error reads 1 without a parity error since the last clear");
      if (!check.observed && must_be_set)
        fail("STATUS.parity_error reads 0 after a parity error");
    endfunction

    // =========================================================================
    // Queries for the tests
    // =========================================================================

    function bit quiet();
      for (int i = 0; i < ENGINE_PORTS; i++)
        if (waiting[i].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit config_idle();
      return answers.size() == 0 && model.decoder.idle();
    endfunction

  endclass

endpackage
