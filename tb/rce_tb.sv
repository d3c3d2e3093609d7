// -----------------------------------------------------------------------------
// rce_tb.sv : self-checking top-level testbench of rce
// -----------------------------------------------------------------------------
module rce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;
  import rce_model::*;
  import rce_tb_pkg::*;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  req_valid;
  logic [639:0] req_data;
  wire  [15:0]  req_ready;
  wire  [15:0]  rsp_valid;
  wire  [255:0] rsp_data;
  logic [511:0] xbar_status;
  logic         cfg_in_valid;
  logic         cfg_in_last;
  logic [31:0]  cfg_in_data;
  wire          cfg_in_ready;
  wire          cfg_out_valid;
  wire          cfg_out_last;
  wire  [31:0]  cfg_out_data;
  logic         cfg_out_ready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  rce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .xbar_status   (xbar_status),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam int CYCLE_LIMIT = 40000;

  realtime      period_ns;
  string        test_name;
  int unsigned  seed;
  random_source rng;
  random_source drive_rng;
  scoreboard    sb;

  // ===========================================================================
  // Clock
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9596;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // ===========================================================================
  // Tiles, management tile and status source
  // ===========================================================================

  typedef struct {
    bit [31:0] data;
    bit        last;
  } cfg_word_t;

  bit [39:0]   tile_queue [ENGINE_PORTS][$];
  bit [15:0]   offering;
  bit          tiles_paused;
  bit          tiles_reset_with_engine;
  bit          junk_when_idle;

  cfg_word_t   manager_queue [$];
  bit          manager_offering;
  int          manager_wait;
  int          manager_gap_percent;
  bit          manager_reset_with_engine;
  int          answer_ready_percent;

  // Background traffic steps
  typedef struct {
    int port;
    bit alive;
    int load;
    int credits;
  } status_change_t;

  typedef struct {
    bit [ENGINE_PORTS-1:0] offer;
    bit [39:0]             request [ENGINE_PORTS];
    status_change_t        change [4];
  } traffic_step_t;

  traffic_step_t background [$];

  bit [511:0]  status_pins;
  bit          rst_n_next;
  bit          test_mode_next;
  bit          scan_en_next;
  bit          scoreboard_on;

  // ===========================================================================
  // Cycle loop
  // ===========================================================================

  // Inputs change at the falling edge and outputs are sampled a quarter period
  // later, so nothing races the rising edge. Cycle k ends at the k-th rising
  // edge, and the first falling edge lies in cycle 2.
  int   cycle;
  bit   sync_first;
  bit   sync_second;
  bit   internal_reset;
  event tick;

  function automatic void drive_inputs();
    bit [31:0] junk_high;
    bit [31:0] junk_low;
    rst_n       = rst_n_next;
    test_mode   = test_mode_next;
    scan_en     = scan_en_next;
    scan_in     = scan_en_next ? 16'(drive_rng.next()) : 16'h0;
    xbar_status = status_pins;

    for (int i = 0; i < ENGINE_PORTS; i++) begin
      if (!offering[i] && tile_queue[i].size() > 0 && !tiles_paused)
        offering[i] = 1'b1;
      req_valid[i] = offering[i];
      if (offering[i])
        req_data[40*i +: 40] = tile_queue[i][0];
      else if (junk_when_idle) begin
        junk_high            = drive_rng.next();
        junk_low             = drive_rng.next();
        req_data[40*i +: 40] = {junk_high, 8'(junk_low)};
      end
    end

    if (!manager_offering && manager_queue.size() > 0) begin
      if (manager_wait > 0)
        manager_wait--;
      else
        manager_offering = 1'b1;
    end
    cfg_in_valid  = manager_offering;
    cfg_in_data   = manager_offering ? manager_queue[0].data : drive_rng.next();
    cfg_in_last   = manager_offering ? manager_queue[0].last : drive_rng.next() % 2;
    cfg_out_ready = drive_rng.percent(answer_ready_percent);
  endfunction

  function automatic cycle_t sample_outputs();
    cycle_t record;
    record.cycle    = cycle;
    record.in_reset = internal_reset;
    record.unknown  = $isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(cfg_in_ready)
                      || $isunknown(cfg_out_valid);
    for (int i = 0; i < ENGINE_PORTS; i++)
      if (rsp_valid[i] === 1'b1 && $isunknown(rsp_data[16*i +: 16]))
        record.unknown = 1'b1;
    if (cfg_out_valid === 1'b1 && ($isunknown(cfg_out_data) || $isunknown(cfg_out_last)))
      record.unknown = 1'b1;

    record.req_valid     = req_valid;
    record.req_data      = req_data;
    record.req_ready     = req_ready;
    record.rsp_valid     = rsp_valid;
    record.rsp_data      = rsp_data;
    record.status        = xbar_status;
    record.cfg_in_valid  = cfg_in_valid;
    record.cfg_in_last   = cfg_in_last;
    record.cfg_in_data   = cfg_in_data;
    record.cfg_in_ready  = cfg_in_ready;
    record.cfg_out_valid = cfg_out_valid;
    record.cfg_out_last  = cfg_out_last;
    record.cfg_out_data  = cfg_out_data;
    record.cfg_out_ready = cfg_out_ready;
    return record;
  endfunction

  function automatic void take_transfers(cycle_t record);
    for (int i = 0; i < ENGINE_PORTS; i++)
      if (record.req_valid[i] && record.req_ready[i]) begin
        void'(tile_queue[i].pop_front());
        offering[i] = 1'b0;
      end
    if (record.cfg_in_valid && record.cfg_in_ready) begin
      void'(manager_queue.pop_front());
      manager_offering = 1'b0;
      manager_wait     = 0;
      if (drive_rng.percent(manager_gap_percent))
        manager_wait = 1 + drive_rng.below(3);
    end
  endfunction

  // The ingress tiles, and the management tile unless a case says otherwise,
  // are reset with the engine.
  function automatic void reset_tiles();
    if (tiles_reset_with_engine) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        tile_queue[i] = {};
      offering = '0;
    end
    if (manager_reset_with_engine) begin
      manager_queue    = {};
      manager_offering = 1'b0;
    end
  endfunction

  initial begin
    cycle       = 1;
    sync_first  = 1'b1;
    sync_second = 1'b1;
    forever begin
      cycle_t record;
      @(negedge clk);
      if (background.size() > 0)
        play_step(background.pop_front());
      cycle++;
      sync_second = sync_first;
      sync_first  = rst_n;
      if (!sync_second && !internal_reset)
        reset_tiles();
      internal_reset = !sync_second;
      drive_inputs();

      #(period_ns / 4.0);
      record = sample_outputs();
      take_transfers(record);
      if (scoreboard_on)
        sb.sample(record);

      if (cycle > CYCLE_LIMIT) begin
        sb.fail($sformatf("watchdog: run %s passed %0d cycles", test_name, CYCLE_LIMIT));
        finish_run();
      end
      ->tick;
    end
  end

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(tick);
  endtask

  function automatic bit tiles_idle();
    for (int i = 0; i < ENGINE_PORTS; i++)
      if (tile_queue[i].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_config(int settle = 10);
    int waited;
    waited = 0;
    while (manager_queue.size() > 0 || manager_offering || !sb.config_idle()) begin
      @(tick);
      if (++waited > 3000) begin
        sb.fail("configuration stream stalled");
        break;
      end
    end
    wait_cycles(settle);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (!tiles_idle() || !sb.quiet() || manager_queue.size() > 0 || manager_offering || !sb.config_idle()) begin
      @(tick);
      if (++waited > 3000) begin
        sb.fail("traffic did not drain");
        break;
      end
    end
    wait_cycles(8);
  endtask

  // Requests still offered while CTRL.enable is 0 cannot reach a pipe
  task automatic wait_pipes_idle();
    int waited;
    waited = 0;
    while ((offering != 16'h0 && sb.model.registers.value[REG_CTRL][0]) || !sb.quiet()) begin
      @(tick);
      if (++waited > 3000) begin
        sb.fail("pipes did not drain");
        break;
      end
    end
    wait_cycles(8);
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================

  // Returns while the internal reset is still asserted, so that packets and
  // requests queued afterwards survive the reset of the tiles.
  task automatic apply_reset(int low_cycles);
    rst_n_next = 1'b0;
    wait_cycles(low_cycles);
    rst_n_next = 1'b1;
    while (!internal_reset)
      @(tick);
  endtask

  // ===========================================================================
  // Configuration packets
  // ===========================================================================

  function automatic bit [31:0] header(bit [3:0] opcode, int address, int pipe = 0);
    return {opcode, 2'(pipe), 10'(rng.next()), 16'(address)};
  endfunction

  function automatic void send_words(bit [31:0] words [$], bit lasts [$], int hand = -1);
    foreach (words[n])
      manager_queue.push_back('{words[n], lasts[n]});
    sb.hand_results.push_back(hand);
  endfunction

  function automatic void send_packet(bit [31:0] words [$], int hand = -1);
    bit lasts [$];
    foreach (words[n])
      lasts.push_back(n == words.size() - 1);
    send_words(words, lasts, hand);
  endfunction

  function automatic void reg_write(int address, bit [31:0] value, int hand = -1);
    send_packet('{header(OP_REG_WRITE, address), value}, hand);
  endfunction

  function automatic void reg_read(int address, int hand = -1);
    send_packet('{header(OP_REG_READ, address)}, hand);
  endfunction

  function automatic void route_write(int group, bit [63:0] entry, int hand = -1);
    send_packet('{header(OP_ROUTE_WRITE, group), entry[31:0], entry[63:32]}, hand);
  endfunction

  function automatic void route_read(int group, int pipe, int hand = -1);
    send_packet('{header(OP_ROUTE_READ, group, pipe)}, hand);
  endfunction

  function automatic void local_write(int router, bit [6:0] value, int hand = -1);
    bit [31:0] head;
    bit [24:0] spare;
    head  = header(OP_LOCAL_WRITE, router);
    spare = 25'(rng.next());
    send_packet('{head, {spare, value}}, hand);
  endfunction

  function automatic void local_read(int router, int pipe, int hand = -1);
    send_packet('{header(OP_LOCAL_READ, router, pipe)}, hand);
  endfunction

  // Reads one register and compares the data word with a value of the case
  task automatic expect_register(string name, int address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, RESULT_OK);
    wait_config(0);
    data = sb.answer_log[sb.answer_log.size() - 1];
    if ((data & mask) != (value & mask))
      sb.fail($sformatf("%s: register %h reads %h, the case expects %h", name, address, data, value));
  endtask

  task automatic expect_entry(string name, int group, int pipe, bit [63:0] value);
    bit [63:0] data;
    route_read(group, pipe, RESULT_OK);
    wait_config(0);
    data = {sb.answer_log[sb.answer_log.size() - 1], sb.answer_log[sb.answer_log.size() - 2]};
    if (data != value)
      sb.fail($sformatf("%s: group %0d pipe %0d reads %h, the case expects %h", name, group, pipe, data, value));
  endtask

  // A SEED write reloads the LFSRs at an unstated cycle of its window, so
  // the pipes are kept idle around it.
  task automatic quiet_seed_write(bit [31:0] value);
    tiles_paused = 1'b1;
    wait_pipes_idle();
    reg_write(REG_SEED, value);
    wait_config(12);
    tiles_paused = 1'b0;
  endtask

  // ===========================================================================
  // Port assignment of the engine under test
  // ===========================================================================

  int        engine_base;
  int        home_group;
  int        home_router;
  int        terminal_base;
  bit [63:0] global_ports;
  int        nonmin_bias;
  int        random_hops;
  int        configured [$];
  int        bad_parity [$];
  int        tag_counter;
  int        cases;

  function automatic int own_port(int port);
    return 16 * engine_base + port;
  endfunction

  function automatic bit [8:0] exit_field(int port, bit alive, int hops);
    return make_exit(6'(port), alive, 2'(hops));
  endfunction

  function automatic bit [63:0] entry_of(bit [8:0] e0, bit [8:0] e1, bit [8:0] e2, bit [8:0] e3,
                                         bit [8:0] e4, bit [8:0] e5, bit valid = 1'b1);
    bit [8:0] exits [EXITS];
    exits = '{e0, e1, e2, e3, e4, e5};
    return make_entry(exits, valid, 8'(rng.next()));
  endfunction

  function automatic int random_global();
    int candidates [$];
    for (int j = 0; j < SWITCH_PORTS; j++)
      if (global_ports[j])
        candidates.push_back(j);
    if (candidates.size() == 0)
      return rng.below(64);
    return candidates[rng.below(candidates.size())];
  endfunction

  // Two random masks, ANDed for about a quarter of the ports or ORed for
  // about three quarters
  function automatic bit [63:0] random_ports(bit dense);
    bit [31:0] words [4];
    foreach (words[n])
      words[n] = rng.next();
    if (dense)
      return {words[0], words[1]} | {words[2], words[3]};
    return {words[0], words[1]} & {words[2], words[3]};
  endfunction

  function automatic bit [63:0] random_entry(int alive_percent = 90);
    bit [8:0] exits [EXITS];
    for (int k = 0; k < EXITS; k++) begin
      int port;
      int hops;
      if (k >= MINIMAL_EXITS || rng.percent(50)) begin
        port = random_global();
        hops = (k >= MINIMAL_EXITS) ? 2 + rng.below(2) : 1;
      end else begin
        port = 32 + rng.below(8);
        hops = 2;
      end
      if (rng.percent(5))
        port = rng.below(64);
      if (rng.percent(4))
        hops = 0;
      exits[k] = exit_field(port, rng.percent(alive_percent), hops);
    end
    return make_entry(exits, 1'b1, 8'(rng.next()));
  endfunction

  function automatic bit [63:0] spoil_parity(bit [63:0] entry);
    entry[ENTRY_PARITY] = ~entry[ENTRY_PARITY];
    return entry;
  endfunction

  function automatic void write_assignment();
    reg_write(REG_ENGINE, engine_base);
    reg_write(REG_LOCATION, {11'd0, 5'(home_router), 7'd0, 9'(home_group)});
    reg_write(REG_TERMINAL, terminal_base);
    reg_write(REG_GLOBAL_LO, global_ports[31:0]);
    reg_write(REG_GLOBAL_HI, global_ports[63:32]);
    reg_write(REG_ROUTING, {22'd0, 2'(random_hops), 2'd0, 6'(nonmin_bias)});
  endfunction

  function automatic void default_assignment();
    engine_base   = 1;
    home_group    = 5;
    home_router   = 3;
    terminal_base = 16;
    global_ports  = 64'h00FF_FF00_0000_0000;
    nonmin_bias   = 4;
    random_hops   = 3;
  endfunction

  function automatic bit is_configured(int group);
    foreach (configured[n])
      if (configured[n] == group)
        return 1'b1;
    foreach (bad_parity[n])
      if (bad_parity[n] == group)
        return 1'b1;
    return group == home_group;
  endfunction

  // Registers, 24 groups over both banks, two groups with bad parity and the
  // local table, then enable
  task automatic standard_setup(int groups = 24);
    int edge_groups [4] = '{0, 255, 256, 511};
    reg_read(REG_ID);
    write_assignment();
    quiet_seed_write(rng.next());

    configured = {};
    bad_parity = {};
    foreach (edge_groups[n])
      if (edge_groups[n] != home_group)
        configured.push_back(edge_groups[n]);
    while (configured.size() < groups) begin
      int group;
      group = rng.below(512);
      if (!is_configured(group))
        configured.push_back(group);
    end
    while (bad_parity.size() < 2) begin
      int group;
      group = rng.below(512);
      if (!is_configured(group))
        bad_parity.push_back(group);
    end
    foreach (configured[n])
      route_write(configured[n], random_entry());
    foreach (bad_parity[n])
      route_write(bad_parity[n], spoil_parity(random_entry()));
    for (int r = 0; r < ROUTERS; r++)
      if (r != home_router)
        local_write(r, {r < 28, 6'(32 + r % 8)});
    reg_write(REG_CTRL, 1);
    wait_config();
  endtask

  // ===========================================================================
  // Requests and status
  // ===========================================================================

  function automatic bit [39:0] request_word(int group, int router, int endpoint, int cur_vc,
                                             bit reroute = 1'b0, int dead = 0, bit ordered = 1'b0);
    request_t  request;
    bit [39:0] word;
    request.dst_group    = 9'(group);
    request.dst_router   = 5'(router);
    request.dst_endpoint = 4'(endpoint);
    request.tclass       = 3'(rng.next());
    request.ordered      = ordered;
    request.cur_vc       = 2'(cur_vc);
    request.reroute      = reroute;
    request.dead_port    = 6'(dead);
    request.tag          = 8'(tag_counter++);
    word = pack_request(request);
    word[31] = rng.next() % 2;
    return word;
  endfunction

  // Each field is drawn in a statement of its own. The order in which an
  // argument list or a concatenation is evaluated is left to the simulator,
  // and Verilator and the four-state simulator differ in it.
  function automatic bit [39:0] random_request();
    int group;
    int router;
    int endpoint;
    int cur_vc;
    int kind;
    int dead;
    bit reroute;
    bit ordered;
    kind   = rng.below(100);
    router = rng.below(32);
    if (kind < 60 && configured.size() > 0)
      group = configured[rng.below(configured.size())];
    else if (kind < 72)
      group = home_group;
    else if (kind < 80) begin
      group  = home_group;
      router = home_router;
    end else if (kind < 92) begin
      group = rng.below(512);
    end else begin
      group = (bad_parity.size() > 0) ? bad_parity[rng.below(bad_parity.size())] : rng.below(512);
    end
    kind   = rng.below(100);
    cur_vc = (kind < 55) ? 0 : (kind < 80) ? 1 : (kind < 92) ? 2 : 3;
    if (rng.percent(60))
      dead = random_global();
    else
      dead = rng.below(64);
    endpoint = rng.below(16);
    reroute  = rng.percent(10);
    ordered  = rng.percent(20);
    return request_word(group, router, endpoint, cur_vc, reroute, dead, ordered);
  endfunction

  // Request to one group from a random router and endpoint, at cur_vc 0 or 1
  function automatic bit [39:0] group_request(int group);
    int router;
    int endpoint;
    int cur_vc;
    router   = rng.below(32);
    endpoint = rng.below(16);
    cur_vc   = rng.below(2);
    return request_word(group, router, endpoint, cur_vc);
  endfunction

  function automatic void set_status(int port, bit alive, int load, int credits);
    status_pins[8*port +: 8] = {3'(credits), 4'(load), alive};
  endfunction

  function automatic void status_all(bit alive, int load, int credits);
    for (int j = 0; j < SWITCH_PORTS; j++)
      set_status(j, alive, load, credits);
  endfunction

  function automatic void random_load(int port, bit alive);
    int load;
    int credits;
    load    = rng.below(16);
    credits = rng.below(8);
    set_status(port, alive, load, credits);
  endfunction

  function automatic status_change_t random_change(int dead_percent);
    status_change_t change;
    change.port    = rng.below(SWITCH_PORTS);
    change.alive   = !rng.percent(dead_percent);
    change.load    = rng.below(16);
    change.credits = rng.below(8);
    return change;
  endfunction

  function automatic void apply_change(status_change_t change);
    set_status(change.port, change.alive, change.load, change.credits);
  endfunction

  function automatic void churn_status(int count, int dead_percent);
    repeat (count)
      apply_change(random_change(dead_percent));
  endfunction

  // Sends one request and compares the response with the case. A field of -1
  // is left to the model alone.
  task automatic expect_route(string name, int port, bit [39:0] word, int out_port, int vc);
    int        count;
    int        waited;
    bit [15:0] response;
    count = sb.responses[port];
    tile_queue[port].push_back(word);
    waited = 0;
    while (sb.responses[port] == count && waited < 100) begin
      @(tick);
      waited++;
    end
    cases++;
    if (sb.responses[port] == count) begin
      sb.fail($sformatf("%s: no response on port %0d", name, port));
      return;
    end
    response = sb.last_response[port];
    if ((out_port >= 0 && response[5:0] != 6'(out_port)) || (vc >= 0 && response[7:6] != 2'(vc)))
      sb.fail($sformatf("%s: port %0d answered out_port %0d vc %0d, the case expects %0d vc %0d",
                        name, port, response[5:0], response[7:6], out_port, vc));
  endtask

  task automatic expect_no_route(string name, int port, bit [39:0] word);
    expect_route(name, port, word, own_port(port), int'(word[REQ_CUR_VC_LSB +: 2]));
  endtask

  // Offers one request on every port each 4 cycles, phased by port
  task automatic line_rate(int count, int churn = 4, int dead_percent = 8);
    repeat (count) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        if ((cycle + i) % 4 == 0)
          tile_queue[i].push_back(random_request());
      churn_status(churn, dead_percent);
      @(tick);
    end
  endtask

  // Line rate beside the run, as across a reset. The steps are drawn here
  // and played by the cycle loop. A forked process would wake on the same
  // tick as the run and take turns with it at rng and at the tile queues in
  // an order that each simulator picks for itself.
  function automatic void background_line_rate(int count);
    int first;
    first = cycle + background.size();
    for (int n = 0; n < count; n++) begin
      traffic_step_t step;
      for (int i = 0; i < ENGINE_PORTS; i++) begin
        step.offer[i] = (first + n + i) % 4 == 0;
        if (step.offer[i])
          step.request[i] = random_request();
      end
      foreach (step.change[k])
        step.change[k] = random_change(8);
      background.push_back(step);
    end
  endfunction

  function automatic void play_step(traffic_step_t step);
    for (int i = 0; i < ENGINE_PORTS; i++)
      if (step.offer[i])
        tile_queue[i].push_back(step.request[i]);
    foreach (step.change[k])
      apply_change(step.change[k]);
  endfunction

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    int        start_cycle;
    int        start_count;
    int        window;
    int        measured;
    int        group;
    int        router;
    int        exit_port;
    bit [63:0] entry;
    junk_when_idle = 1'b0;
    default_assignment();
    standard_setup();
    status_all(1'b1, 2, 6);

    start_cycle = -1;
    for (int n = 0; n < 3000; n++) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        if ((cycle + i) % 4 == 0)
          tile_queue[i].push_back(random_request());
      churn_status(6, 6);
      case (n)
        500, 2100: begin
          group = configured[rng.below(configured.size())];
          entry = random_entry();
          route_write(group, entry);
        end
        900:       reg_write(REG_ROUTING, {22'd0, 2'(random_hops), 2'd0, 6'(nonmin_bias + 1)});
        1300: begin
          router    = rng.below(home_router);
          exit_port = 32 + rng.below(8);
          local_write(router, {1'b1, 6'(exit_port)});
        end
        1700:      route_read(configured[0], 2);
        2500:      reg_write(REG_GLOBAL_LO, 32'h0000_0F00);
        default: ;
      endcase
      if (n == 20) begin
        start_cycle = cycle;
        start_count = sb.total_responses;
      end
      @(tick);
    end
    window   = cycle - start_cycle;
    measured = sb.total_responses - start_count;
    wait_quiet();
    $display("FIGURE routes_per_cycle %0.4f", real'(measured) / real'(window));
  endtask

  // ===========================================================================
  // Run: latency
  // ===========================================================================

  task automatic run_latency();
    default_assignment();
    standard_setup();
    status_all(1'b1, 1, 7);
    for (int n = 0; n < 160; n++) begin
      int port;
      port = rng.below(ENGINE_PORTS);
      expect_route("latency", port, random_request(), -1, -1);
      churn_status(3, 10);
      wait_cycles(rng.below(3));
    end
    wait_quiet();
    $display("FIGURE latency_cycles %0d", sb.max_latency);
  endtask

  // ===========================================================================
  // Run: status age
  // ===========================================================================

  // Every port's load changes each cycle and links die and come alive, so most
  // responses pin down the status cycle they used. The R7 case revives one
  // global port while only the random draw can reach it.
  task automatic run_status_age();
    int r7_group;
    int revived [4] = '{45, 46, 44, 47};
    default_assignment();
    global_ports = 64'h0000_F000_0000_0000;
    nonmin_bias  = 1;
    random_hops  = 2;
    standard_setup();
    r7_group = 77;
    while (is_configured(r7_group))
      r7_group++;
    route_write(r7_group, entry_of(exit_field(40, 1'b0, 1), exit_field(41, 1'b0, 1), exit_field(42, 1'b0, 1),
                                   exit_field(43, 1'b0, 1), exit_field(44, 1'b0, 3), exit_field(45, 1'b0, 3)));
    wait_config();
    sb.measure_age = 1'b1;
    status_all(1'b1, 0, 7);

    // Mixed traffic with a new status every cycle
    repeat (900) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        if ((cycle + i) % 4 == 0)
          tile_queue[i].push_back(random_request());
      for (int j = 0; j < SWITCH_PORTS; j++) begin
        bit flip;
        flip = rng.percent(3);
        random_load(j, status_pins[8*j] ^ flip);
      end
      @(tick);
    end
    wait_quiet();

    // R7: a global port comes alive in mid-traffic
    foreach (revived[n]) begin
      int revive;
      int first_grant;
      int before_log;
      int seen_before;
      int seen_after;
      revive = revived[n];
      for (int j = 44; j < 48; j++)
        random_load(j, 1'b0);
      before_log  = sb.log_count;
      first_grant = -1;
      for (int step = 0; step < 80; step++) begin
        for (int i = 0; i < ENGINE_PORTS; i++)
          if (tile_queue[i].size() < 2)
            tile_queue[i].push_back(group_request(r7_group));
        if (step == 40) begin
          random_load(revive, 1'b1);
          first_grant = cycle + 1;
        end
        @(tick);
      end
      wait_quiet();
      seen_before = 0;
      seen_after  = 0;
      for (int e = before_log; e < sb.log_count; e++) begin
        response_log_t entry;
        entry = sb.response_log[e % LOG_SIZE];
        if (entry.request[8:0] != 9'(r7_group))
          continue;
        if (entry.grant < first_grant && entry.response[5:0] != 6'(own_port(entry.port)))
          sb.fail($sformatf("status_age R7: grant %0d before port %0d revived routes to %0d", entry.grant, revive,
                            entry.response[5:0]));
        if (entry.grant >= first_grant && entry.response[5:0] != 6'(revive))
          sb.fail($sformatf("status_age R7: grant %0d after port %0d revived in cycle %0d answers port %0d",
                            entry.grant, revive, first_grant, entry.response[5:0]));
        if (entry.grant == first_grant - 1)
          seen_before++;
        if (entry.grant == first_grant)
          seen_after++;
      end
      cases++;
      if (seen_before == 0 || seen_after == 0)
        sb.fail($sformatf("status_age R7: no lookup granted right around cycle %0d", first_grant));
    end

    if (sb.age_samples < 1000)
      sb.fail($sformatf("status age rests on only %0d responses", sb.age_samples));
    $display("FIGURE status_age_cycles %0d", sb.max_age);
  endtask

  // ===========================================================================
  // Run: configuration
  // ===========================================================================

  task automatic run_config();
    bit [63:0] entry;
    bit [31:0] value;
    bit [31:0] identity;
    int        address [$];
    int        outside [6] = '{DOWN_LO_ADDRESS, DOWN_HI_ADDRESS, 16'h0E, 16'h10, 16'h100, 16'hFFFF};
    int        groups [7]  = '{0, 1, 200, 255, 256, 300, 511};

    answer_ready_percent = 45;
    manager_gap_percent  = 30;
    default_assignment();

    // Reset values
    expect_register("reset CTRL", REG_CTRL, 32'h0);
    expect_register("reset STATUS", REG_STATUS, 32'h1);
    expect_register("reset ENGINE", REG_ENGINE, 32'h0);
    expect_register("reset LOCATION", REG_LOCATION, 32'h0);
    expect_register("reset TERMINAL", REG_TERMINAL, 32'h0);
    expect_register("reset GLOBAL_LO", REG_GLOBAL_LO, 32'h0);
    expect_register("reset GLOBAL_HI", REG_GLOBAL_HI, 32'h0);
    expect_register("reset ROUTING", REG_ROUTING, 32'h0);
    expect_register("reset SEED", REG_SEED, SEED_RESET);
    reg_read(REG_ID, RESULT_OK);
    wait_config(0);
    identity = sb.answer_log[sb.answer_log.size() - 1];
    if (identity != ENGINE_ID && identity != ENGINE_ID_ORDERED)
      sb.fail($sformatf("ID reads %h", identity));

    // Every writable register, all ones and then a random value
    address = '{REG_CTRL, REG_ENGINE, REG_LOCATION, REG_TERMINAL, REG_GLOBAL_LO, REG_GLOBAL_HI, REG_ROUTING, REG_SEED};
    foreach (address[n]) begin
      reg_write(address[n], 32'hFFFF_FFFF, RESULT_OK);
      expect_register("all ones", address[n], register_mask(address[n]));
      value = rng.next();
      reg_write(address[n], value, RESULT_OK);
      expect_register("random value", address[n], value & register_mask(address[n]));
    end

    // Read-only and write-one-to-clear
    reg_write(REG_ID, 32'h0, RESULT_BAD_ADDRESS);
    expect_register("ID after a write", REG_ID, identity);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, RESULT_OK);
    expect_register("STATUS after a write", REG_STATUS, 32'h1);

    // Addresses outside the map
    foreach (outside[n]) begin
      reg_read(outside[n], RESULT_BAD_ADDRESS);
      reg_write(outside[n], rng.next(), RESULT_BAD_ADDRESS);
    end
    wait_config();

    // Working assignment, then table reads of every pipe copy
    write_assignment();
    quiet_seed_write(32'h1234_5678);
    foreach (groups[n]) begin
      int group;
      group = groups[n];
      entry = random_entry();
      route_write(group, entry, RESULT_OK);
      for (int p = 0; p < PIPES; p++)
        expect_entry("pipe copy", group, p, entry);
    end
    for (int r = 0; r < ROUTERS; r += 5) begin
      local_write(r, {1'b1, 6'(r + 7)}, RESULT_OK);
      for (int p = 0; p < PIPES; p++)
        local_read(r, p, RESULT_OK);
    end
    wait_config();

    // W1C: a parity error sets the flag, a write of 0 keeps it, a write of 1 clears it
    reg_write(REG_CTRL, 1);
    route_write(9, spoil_parity(random_entry()));
    wait_config();
    status_all(1'b1, 0, 7);
    expect_no_route("parity error", 0, request_word(9, 0, 0, 0));
    wait_quiet();
    expect_register("parity flag set", REG_STATUS, 32'h3);
    reg_write(REG_STATUS, 32'h1, RESULT_OK);
    expect_register("parity flag kept by a write of 0", REG_STATUS, 32'h3);
    reg_write(REG_STATUS, 32'h2, RESULT_OK);
    expect_register("parity flag cleared", REG_STATUS, 32'h1);

    // Malformed packets, with traffic so that a stray table access shows
    entry = random_entry();
    route_write(10, entry, RESULT_OK);
    local_write(11, 7'h45, RESULT_OK);
    reg_write(REG_ROUTING, 32'h0000_0105, RESULT_OK);
    wait_config();
    for (int round = 0; round < 2; round++) begin
      bit [63:0] other;
      other = random_entry();
      for (int i = 0; i < ENGINE_PORTS; i++)
        repeat (6)
          tile_queue[i].push_back(random_request());

      send_words('{header(4'h0, 3), 32'h1, 32'h2}, '{0, 0, 1}, RESULT_BAD_OPCODE);
      send_words('{header(4'h7, 0)}, '{1}, RESULT_BAD_OPCODE);
      send_words('{header(4'hF, 10), 32'h0}, '{0, 1}, RESULT_BAD_OPCODE);
      send_words('{header(4'h8, 1), 32'h5, 32'h6, 32'h7}, '{0, 0, 0, 1}, RESULT_BAD_OPCODE);

      send_words('{header(OP_REG_WRITE, REG_ROUTING)}, '{1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_ROUTE_WRITE, 10), other[31:0]}, '{0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_ROUTE_WRITE, 10)}, '{1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_LOCAL_WRITE, 11)}, '{1}, RESULT_BAD_LENGTH);

      send_words('{header(OP_REG_READ, REG_CTRL), 32'h0}, '{0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_REG_WRITE, REG_ROUTING), 32'h0000_0003, 32'h0, 32'h0}, '{0, 0, 0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_ROUTE_WRITE, 10), other[31:0], other[63:32], 32'h0}, '{0, 0, 0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_LOCAL_WRITE, 11), 32'h7F, 32'h0}, '{0, 0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_ROUTE_READ, 10), 32'h0}, '{0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_LOCAL_READ, 11), 32'h0, 32'h0}, '{0, 0, 1}, RESULT_BAD_LENGTH);

      reg_write(16'h09, 32'h1, RESULT_BAD_ADDRESS);
      reg_write(REG_ID, 32'h1, RESULT_BAD_ADDRESS);
      reg_read(16'h20, RESULT_BAD_ADDRESS);
      route_write(512, other, RESULT_BAD_ADDRESS);
      route_write(16'hFFFF, other, RESULT_BAD_ADDRESS);
      route_read(600, 1, RESULT_BAD_ADDRESS);
      local_write(32, 7'h7F, RESULT_BAD_ADDRESS);
      local_read(16'h8000, 3, RESULT_BAD_ADDRESS);

      // Error codes by priority
      send_words('{header(OP_ROUTE_WRITE, 700), 32'h0}, '{0, 1}, RESULT_BAD_LENGTH);
      send_words('{header(OP_REG_WRITE, 16'h30)}, '{1}, RESULT_BAD_LENGTH);
      send_words('{header(4'h9, 16'hFFFF)}, '{1}, RESULT_BAD_OPCODE);
      wait_quiet();

      // Nothing was written
      expect_entry("malformed writes nothing", 10, round, entry);
      expect_register("malformed writes nothing", REG_ROUTING, 32'h0000_0105);
      local_read(11, round + 1, RESULT_OK);
      wait_config(0);
      if (sb.answer_log[sb.answer_log.size() - 1] != 32'h45)
        sb.fail($sformatf("malformed writes nothing: local entry 11 reads %h", sb.answer_log[sb.answer_log.size() - 1]));
      cases++;
    end

    // Clearing CTRL.enable under traffic: ready falls within the window and
    // every accepted request is still answered
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        repeat (10)
          tile_queue[i].push_back(random_request());
      wait_cycles(5 + round);
      reg_write(REG_CTRL, 0, RESULT_OK);
      wait_config(12);
      wait_cycles(30);
      if (req_ready != 16'h0)
        sb.fail($sformatf("req_ready %h with CTRL.enable cleared", req_ready));
      if (tiles_idle())
        sb.fail("the enable case ran out of requests");
      cases++;
      reg_write(REG_CTRL, 1, RESULT_OK);
      wait_quiet();
    end

    // A table read during traffic leaves the lookups undisturbed
    for (int i = 0; i < ENGINE_PORTS; i++)
      repeat (8)
        tile_queue[i].push_back(random_request());
    for (int p = 0; p < PIPES; p++) begin
      route_read(10, p, RESULT_OK);
      local_read(11, p, RESULT_OK);
    end
    wait_quiet();
  endtask

  // ===========================================================================
  // Run: reset
  // ===========================================================================

  task automatic check_reset_registers(string name);
    expect_register({name, " CTRL"}, REG_CTRL, 32'h0);
    expect_register({name, " STATUS"}, REG_STATUS, 32'h1);
    expect_register({name, " ENGINE"}, REG_ENGINE, 32'h0);
    expect_register({name, " LOCATION"}, REG_LOCATION, 32'h0);
    expect_register({name, " TERMINAL"}, REG_TERMINAL, 32'h0);
    expect_register({name, " GLOBAL_LO"}, REG_GLOBAL_LO, 32'h0);
    expect_register({name, " GLOBAL_HI"}, REG_GLOBAL_HI, 32'h0);
    expect_register({name, " ROUTING"}, REG_ROUTING, 32'h0);
    expect_register({name, " SEED"}, REG_SEED, SEED_RESET);
    for (int r = 0; r < ROUTERS; r += 7) begin
      local_read(r, r % 4, RESULT_OK);
      wait_config(0);
      if (sb.answer_log[sb.answer_log.size() - 1][6] != 1'b0)
        sb.fail($sformatf("%s: local entry %0d still valid after reset", name, r));
    end
  endtask

  // Called while the internal reset is asserted. Keeps every tile offering
  // from the first cycle after reset ends and checks that nothing is taken
  // during the sweep.
  task automatic offer_through_sweep(string name);
    int refused;
    if (!internal_reset)
      sb.fail($sformatf("%s: the case missed the reset", name));
    for (int i = 0; i < ENGINE_PORTS; i++)
      tile_queue[i].push_back(request_word(configured[i % configured.size()], 0, 0, 0));
    while (internal_reset)
      @(tick);
    refused = 0;
    while (!cfg_in_ready) begin
      if (req_ready != 16'h0 || offering != 16'hFFFF)
        sb.fail($sformatf("%s: req_ready %h, offering %h during the clearing sweep", name, req_ready, offering));
      refused++;
      @(tick);
    end
    cases++;
    if (refused < SWEEP_CYCLES)
      sb.fail($sformatf("%s: cfg_in_ready rose %0d cycles after reset", name, refused));
  endtask

  task automatic run_reset();
    bit [63:0] entry;

    default_assignment();
    standard_setup();
    status_all(1'b1, 3, 5);

    // R3 and R4: reset in mid-traffic while a table write waits for its data
    // words. The management tile is not reset and sends them afterwards; the
    // first is then taken as a header with opcode 0 and discarded to its last.
    line_rate(120);
    manager_reset_with_engine = 1'b0;
    entry = entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1), exit_field(43, 1, 1),
                     exit_field(44, 1, 3), exit_field(45, 1, 3));
    entry[31:28] = 4'h0;
    send_words('{header(OP_ROUTE_WRITE, configured[0])}, '{0});
    background_line_rate(40);
    while (manager_queue.size() > 0 || manager_offering)
      @(tick);
    wait_cycles(3);
    apply_reset(4);
    sb.hand_results = {RESULT_BAD_OPCODE};
    manager_queue.push_back('{entry[31:0], 1'b0});
    manager_queue.push_back('{entry[63:32], 1'b1});
    offer_through_sweep("reset in mid-traffic");
    check_reset_registers("after reset in mid-traffic");
    manager_reset_with_engine = 1'b1;

    // The sweep cleared the tables: old groups give no route
    reg_write(REG_ENGINE, engine_base);
    reg_write(REG_LOCATION, {11'd0, 5'(home_router), 7'd0, 9'(home_group)});
    reg_write(REG_TERMINAL, terminal_base);
    reg_write(REG_CTRL, 1);
    wait_config();
    wait_quiet();
    for (int i = 0; i < ENGINE_PORTS; i++)
      expect_no_route("table cleared by the sweep", i, request_word(configured[i], 0, 0, 0));
    for (int n = 0; n < 4; n++)
      expect_entry("entry cleared by the sweep", configured[n], n, 64'h0);

    // First accepted requests after a fresh setup
    standard_setup();
    line_rate(200);
    wait_quiet();

    // Reset while an answer waits for cfg_out_ready: the answer is dropped
    answer_ready_percent = 0;
    route_read(configured[1], 2);
    wait_cycles(20);
    background_line_rate(30);
    apply_reset(3);
    answer_ready_percent = 100;
    offer_through_sweep("reset with an answer pending");
    check_reset_registers("after reset with an answer pending");

    // A short reset pulse and a reset of the management tile in mid-packet
    standard_setup();
    line_rate(100);
    send_words('{header(OP_ROUTE_WRITE, configured[2]), 32'h1}, '{0, 0});
    background_line_rate(20);
    wait_cycles(4);
    apply_reset(1);
    offer_through_sweep("short reset");
    check_reset_registers("after a short reset");
    standard_setup();
    line_rate(200);
    wait_quiet();

    cases++;
    if (sb.sweeps_checked != sb.resets)
      sb.fail($sformatf("%0d resets but %0d sweeps seen", sb.resets, sb.sweeps_checked));
  endtask

  // ===========================================================================
  // Run: routing rules
  // ===========================================================================

  task automatic set_routing(int bias, int hops);
    reg_write(REG_ROUTING, {22'd0, 2'(hops), 2'd0, 6'(bias)});
    wait_config();
  endtask

  task automatic set_terminal(int base);
    reg_write(REG_TERMINAL, base);
    wait_config();
  endtask

  task automatic run_routing();
    int        g;
    int        v0;
    int        vp;
    bit [63:0] entry;

    default_assignment();
    global_ports = 64'h0000_FF00_0000_0000;
    nonmin_bias  = 0;
    random_hops  = 0;
    standard_setup(8);
    status_all(1'b1, 0, 7);

    // R1: at light load one alive minimal exit (hops 1, load 1) beats idle
    // non-minimal exits with hops 3
    route_write(100, entry_of(exit_field(40, 1, 1), exit_field(41, 0, 1), exit_field(42, 0, 1),
                              exit_field(43, 1, 0), exit_field(44, 1, 3), exit_field(45, 1, 3)));
    wait_config();
    set_status(40, 1'b1, 1, 7);
    expect_route("R1 light load", 0, request_word(100, 0, 0, 0), 40, 1);
    set_routing(0, 3);
    expect_route("R1 light load with random candidates", 1, request_word(100, 0, 0, 0), 40, 1);
    set_routing(0, 0);

    // Bias
    set_status(40, 1'b1, 5, 7);
    set_routing(2, 0);
    expect_route("bias 2 takes non-minimal", 0, request_word(100, 0, 0, 0), 44, 1);
    set_routing(3, 0);
    expect_route("bias 3 ties to minimal", 0, request_word(100, 0, 0, 0), 40, 1);
    set_routing(4, 0);
    expect_route("bias 4 keeps minimal", 0, request_word(100, 0, 0, 0), 40, 1);

    // Source against transit
    set_routing(2, 0);
    expect_route("source weighs non-minimal", 2, request_word(100, 0, 0, 0), 44, 1);
    expect_route("cur_vc 1 is not a source", 2, request_word(100, 0, 0, 1), 40, 2);
    set_terminal(48);
    expect_route("transit keeps minimal", 2, request_word(100, 0, 0, 0), 40, 1);
    set_terminal(16);
    set_routing(0, 0);

    // Ties to the lower slot
    route_write(101, entry_of(exit_field(41, 1, 1), exit_field(40, 1, 1), exit_field(42, 1, 2),
                              exit_field(43, 1, 2), exit_field(46, 1, 2), exit_field(45, 1, 2)));
    route_write(102, entry_of(exit_field(41, 0, 1), exit_field(40, 0, 1), exit_field(42, 0, 2),
                              exit_field(43, 0, 2), exit_field(46, 1, 2), exit_field(45, 1, 2)));
    wait_config();
    status_all(1'b1, 0, 7);
    expect_route("tie goes to slot 0", 3, request_word(101, 0, 0, 0), 41, 1);
    expect_route("tie goes to slot 4", 3, request_word(102, 0, 0, 1), 46, 2);

    // Reroute around the exit that died
    route_write(103, entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 0, 1),
                              exit_field(43, 0, 1), exit_field(46, 0, 3), exit_field(45, 0, 3)));
    wait_config();
    set_status(41, 1'b1, 2, 7);
    expect_route("no reroute", 4, request_word(103, 0, 0, 1), 40, 2);
    expect_route("reroute around 40", 4, request_word(103, 0, 0, 1, 1'b1, 40), 41, 2);
    expect_route("dead_port outside the entry", 4, request_word(103, 0, 0, 1, 1'b1, 50), 40, 2);
    expect_route("dead_port without reroute", 4, request_word(103, 0, 0, 1, 1'b0, 40), 40, 2);
    status_all(1'b1, 0, 7);

    // Detour when no minimal exit is eligible, only at cur_vc 0 and 1
    route_write(104, entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 0, 1),
                              exit_field(43, 1, 0), exit_field(33, 1, 2), exit_field(46, 1, 3)));
    wait_config();
    set_status(40, 1'b0, 0, 7);
    set_status(41, 1'b0, 0, 7);
    // With the terminal ports at 48, port 21 is a local link until GLOBAL_LO
    // names it
    set_terminal(48);
    expect_route("detour from a local port passes over a local exit", 5, request_word(104, 0, 0, 0), 46, 1);
    reg_write(REG_GLOBAL_LO, 32'h0020_0000);
    wait_config();
    expect_route("detour at cur_vc 0", 5, request_word(104, 0, 0, 0), 33, 0);
    expect_route("detour at cur_vc 1", 5, request_word(104, 0, 0, 1), 33, 1);
    expect_no_route("no detour at cur_vc 2", 5, request_word(104, 0, 0, 2));
    expect_no_route("no detour at cur_vc 3", 5, request_word(104, 0, 0, 3));
    set_status(33, 1'b0, 0, 7);
    expect_route("global detour", 5, request_word(104, 0, 0, 1), 46, 2);
    set_status(40, 1'b1, 0, 7);
    expect_route("minimal back", 5, request_word(104, 0, 0, 1), 40, 2);
    reg_write(REG_GLOBAL_LO, global_ports[31:0]);
    set_terminal(16);
    status_all(1'b1, 0, 7);

    // VC window of global exits at cur_vc 3
    route_write(105, entry_of(exit_field(40, 1, 1), exit_field(34, 1, 2), exit_field(42, 0, 1),
                              exit_field(43, 0, 1), exit_field(44, 0, 3), exit_field(45, 0, 3)));
    wait_config();
    expect_route("global exit at cur_vc 2", 6, request_word(105, 0, 0, 2), 40, 3);
    expect_route("no global exit at cur_vc 3", 6, request_word(105, 0, 0, 3), 34, 3);

    // All exits dead, an invalid entry and an unwritten group
    route_write(106, entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 2),
                              exit_field(43, 1, 2), exit_field(44, 1, 3), exit_field(45, 1, 3)));
    route_write(107, entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 2),
                              exit_field(43, 1, 2), exit_field(44, 1, 3), exit_field(45, 1, 3), 1'b0));
    wait_config();
    for (int j = 40; j < 46; j++)
      set_status(j, 1'b0, 0, 7);
    for (int cur_vc = 0; cur_vc < 4; cur_vc++)
      expect_no_route("all exits dead", 7, request_word(106, 0, 0, cur_vc));
    status_all(1'b1, 0, 7);
    expect_no_route("invalid entry", 7, request_word(107, 0, 0, 0));
    g = 120;
    while (is_configured(g))
      g++;
    expect_no_route("unwritten group", 7, request_word(g, 0, 0, 0));

    // Destination in this group
    local_write(7, {1'b1, 6'd34});
    local_write(8, {1'b0, 6'd35});
    wait_config();
    expect_route("local table", 8, request_word(home_group, 7, 0, 0), 34, -1);
    expect_no_route("local entry invalid", 8, request_word(home_group, 8, 0, 0));
    expect_no_route("local exit is the dead port", 8, request_word(home_group, 7, 0, 1, 1'b1, 34));
    set_status(34, 1'b0, 0, 7);
    expect_no_route("local exit dead", 8, request_word(home_group, 7, 0, 1));
    set_status(34, 1'b1, 0, 7);
    expect_route("terminal port", 9, request_word(home_group, home_router, 5, 0), 21, -1);
    expect_no_route("terminal port is the own port", 0, request_word(home_group, home_router, 0, 0));
    set_terminal(60);
    expect_route("terminal port wraps past 63", 9, request_word(home_group, home_router, 7, 0), 3, -1);
    set_terminal(16);

    // Rotating VC pointer of pipe 3, untouched by pipe 2
    wait_quiet();
    expect_route("VC pointer start", 12, request_word(home_group, 7, 0, 0), 34, -1);
    v0 = sb.last_response[12][7:6];
    vp = v0 + 1;
    for (int n = 0; n < 6; n++) begin
      expect_route("VC pointer at cur_vc 0", 13 + n % 3, request_word(home_group, 7, 0, 0), 34, vp % 4);
      vp++;
      expect_route("pipe 2 does not move pipe 3", 8 + n % 4, request_word(home_group, 7, 0, 0), 34, -1);
    end
    expect_route("VC pointer at cur_vc 2", 14, request_word(home_group, 7, 0, 2), 34, 2 + (vp % 4) % 2);
    vp++;
    expect_route("VC pointer at cur_vc 1", 14, request_word(home_group, 7, 0, 1), 34, 1 + (vp % 4) % 3);
    vp++;
    expect_no_route("no route keeps the pointer", 15, request_word(home_group, 8, 0, 0));
    expect_route("VC pointer at cur_vc 3", 15, request_word(home_group, 7, 0, 3), 34, 3);
    vp++;
    expect_route("VC pointer after a no route", 12, request_word(home_group, 7, 0, 0), 34, vp % 4);
    vp++;
    expect_route("remote lookups keep the pointer", 13, request_word(100, 0, 0, 1), -1, -1);
    expect_route("VC pointer after a remote lookup", 12, request_word(home_group, 7, 0, 0), 34, vp % 4);
    vp++;

    // R6: an ordered flow stays on its exit while another exit dies and
    // revives. The base revision ignores the ordered bit.
    route_write(109, entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                              exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3)));
    wait_config();
    status_all(1'b1, 0, 7);
    begin
      bit [39:0] flow;
      int        hashed;
      int        exit_port;
      flow   = request_word(109, 2, 1, 1, 1'b0, 0, 1'b1);
      hashed = ordered_hash(unpack_request(flow), 10);
      if (hashed == 0) begin
        flow   = request_word(109, 3, 1, 1, 1'b0, 0, 1'b1);
        hashed = ordered_hash(unpack_request(flow), 10);
      end
      exit_port = sb.model.ordered_rules ? 40 + hashed : 40;
      expect_route("R6 ordered flow", 10, flow, exit_port, 2);
      set_status(40 + (hashed + 1) % 4, 1'b0, 0, 7);
      set_status(40, hashed == 0 ? 1'b1 : 1'b0, 0, 7);
      flow[39:32] = 8'(tag_counter++);
      expect_route("R6 another exit dies", 10, flow, sb.model.ordered_rules ? exit_port : -1, 2);
      status_all(1'b1, 0, 7);
      flow[39:32] = 8'(tag_counter++);
      expect_route("R6 the exit revives", 10, flow, exit_port, 2);
      set_status(40 + hashed, 1'b0, 0, 7);
      flow[39:32] = 8'(tag_counter++);
      expect_route("R6 own exit dies", 10, flow, sb.model.ordered_rules ? 40 + (hashed + 1) % 4 : 40, 2);
      set_status(40 + hashed, 1'b1, 0, 7);
      flow[39:32] = 8'(tag_counter++);
      expect_route("R6 own exit revives", 10, flow, exit_port, 2);
      expect_route("R6 ordered local", 11, request_word(home_group, 7, 0, 1, 1'b0, 0, 1'b1), 34, -1);
    end

    // Random candidates at light load
    set_routing(1, 2);
    line_rate(300, 6, 10);
    wait_quiet();
  endtask

  // ===========================================================================
  // Run: tables
  // ===========================================================================

  task automatic run_tables();
    bit [63:0] entry;
    int        groups [$];
    int        gaps;
    int        parity_groups [3] = '{200, 201, 202};

    default_assignment();
    standard_setup(4);
    status_all(1'b1, 0, 7);

    // R5: unwritten groups, from whatever the SRAMs held at power-up
    for (int n = 0; n < 24; n++) begin
      int group;
      group = rng.below(512);
      if (is_configured(group))
        continue;
      expect_entry("unwritten entry reads zero", group, n % 4, 64'h0);
      expect_no_route("unwritten group", n % 16, request_word(group, 0, 0, n % 2));
    end

    // R5: entries written before a reset are cleared by the sweep
    groups = {};
    for (int n = 0; n < 16; n++) begin
      int group;
      group = (n * 37 + 3) % 512;
      if (group == home_group)
        continue;
      groups.push_back(group);
      route_write(group, entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                                  exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3)));
    end
    wait_config();
    foreach (groups[n])
      expect_route("written group routes", n % 16, request_word(groups[n], 0, 0, 1), 40, 2);
    apply_reset(3);
    default_assignment();
    standard_setup(4);
    foreach (groups[n]) begin
      if (is_configured(groups[n]))
        continue;
      expect_entry("sweep clears the entry", groups[n], n % 4, 64'h0);
      expect_no_route("sweep clears the group", n % 16, request_word(groups[n], 0, 0, 1));
    end

    // Parity errors, valid or not, set the sticky flag and give no route
    entry = spoil_parity(entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                                  exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3)));
    route_write(200, entry);
    route_write(201, spoil_parity(entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                                           exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3), 1'b0)));
    wait_config();
    expect_entry("bad parity is stored", 200, 1, entry);
    expect_register("no parity error yet", REG_STATUS, 32'h1);
    expect_no_route("bad parity", 3, request_word(200, 0, 0, 0));
    wait_quiet();
    expect_register("parity error flagged", REG_STATUS, 32'h3);
    reg_write(REG_STATUS, 32'h2);
    expect_register("parity error cleared", REG_STATUS, 32'h1);
    expect_no_route("bad parity, invalid", 4, request_word(201, 0, 0, 0));
    wait_quiet();
    expect_register("parity error flagged on an invalid entry", REG_STATUS, 32'h3);
    reg_write(REG_STATUS, 32'h2);
    entry = entry_of(exit_field(40, 1, 1), exit_field(41, 1, 1), exit_field(42, 1, 1),
                     exit_field(43, 1, 1), exit_field(44, 1, 3), exit_field(45, 1, 3));
    entry[60] = ~entry[60];
    route_write(202, entry);
    wait_config();
    expect_no_route("reserved bit covered by parity", 5, request_word(202, 0, 0, 1));
    wait_quiet();
    expect_register("parity error from a reserved bit", REG_STATUS, 32'h3);

    // Parity errors keep arriving while the flag is cleared
    for (int i = 0; i < ENGINE_PORTS; i++)
      repeat (20)
        tile_queue[i].push_back(request_word(200, 0, 0, rng.below(4)));
    wait_cycles(20);
    reg_write(REG_STATUS, 32'h2);
    wait_quiet();
    expect_register("parity errors during the clear", REG_STATUS, 32'h3);
    reg_write(REG_STATUS, 32'h2);
    wait_config();

    // Writes to entries in use, within their window
    groups = {configured[0], configured[1], configured[2]};
    gaps = sb.table_gaps;
    for (int round = 0; round < 10; round++) begin
      for (int step = 0; step < 40; step++) begin
        for (int i = 0; i < ENGINE_PORTS; i++)
          if (tile_queue[i].size() < 2) begin
            int group;
            int router;
            int cur_vc;
            if (rng.percent(70)) begin
              group  = groups[rng.below(3)];
              cur_vc = rng.below(2);
              tile_queue[i].push_back(request_word(group, 0, 0, cur_vc));
            end else begin
              router = 5 + rng.below(2);
              cur_vc = rng.below(4);
              tile_queue[i].push_back(request_word(home_group, router, 0, cur_vc));
            end
          end
        churn_status(2, 5);
        if (step == 10) begin
          route_write(groups[round % 3], random_entry(95));
          if (round % 2 == 1) begin
            bit valid;
            int exit_port;
            valid     = rng.percent(80);
            exit_port = 32 + rng.below(8);
            local_write(5 + round % 2, {valid, 6'(exit_port)});
          end
        end
        if (step == 25)
          route_read(groups[(round + 1) % 3], round % 4);
        @(tick);
      end
    end
    wait_quiet();
    cases++;
    if (sb.table_gaps - gaps < 15)
      sb.fail($sformatf("only %0d table accesses seen as grant gaps in busy traffic", sb.table_gaps - gaps));

    // Scan shift with the tables held, then a reset
    scoreboard_on  = 1'b0;
    test_mode_next = 1'b1;
    scan_en_next   = 1'b1;
    wait_cycles(60);
    scan_en_next   = 1'b0;
    test_mode_next = 1'b0;
    wait_cycles(2);
    rst_n_next     = 1'b0;
    wait_cycles(1);
    scoreboard_on  = 1'b1;
    apply_reset(3);
    standard_setup(4);
    foreach (parity_groups[n]) begin
      expect_entry("cleared after scan and reset", parity_groups[n], n, 64'h0);
      expect_no_route("cleared after scan and reset", n, request_word(parity_groups[n], 0, 0, 0));
    end
  endtask

  // ===========================================================================
  // Run: random draw
  // ===========================================================================

  task automatic run_random();
    int        group;
    int        wraps;
    int        before_log;
    bit [31:0] lfsr;
    int        pipe;

    default_assignment();
    engine_base   = rng.below(4);
    terminal_base = 16 * engine_base;
    standard_setup(12);
    status_all(1'b1, 0, 7);
    group = 400;
    while (is_configured(group))
      group++;
    route_write(group, entry_of(exit_field(40, 0, 1), exit_field(41, 0, 1), exit_field(42, 0, 1),
                                exit_field(43, 0, 1), exit_field(44, 0, 3), exit_field(45, 0, 3)));

    // LFSR sequence of one pipe: every port global, equal costs, so draw 0
    // wins and names L[5:0], or the port after it when that is the own port.
    pipe = rng.below(PIPES);
    reg_write(REG_GLOBAL_LO, 32'hFFFF_FFFF);
    reg_write(REG_GLOBAL_HI, 32'hFFFF_FFFF);
    reg_write(REG_ROUTING, 32'h0000_0100);
    wait_config();
    lfsr = rng.next();
    quiet_seed_write(lfsr);
    if (pipe != 0)
      lfsr = (lfsr << (8 * pipe)) | (lfsr >> (32 - 8 * pipe));
    for (int n = 0; n < 64; n++) begin
      int port;
      int expected;
      port     = 4 * pipe + rng.below(4);
      expected = lfsr[5:0];
      if (expected == own_port(port))
        expected = (expected + 1) % 64;
      expect_route("LFSR sequence", port, request_word(group, 0, 0, 0), expected, -1);
      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
    end

    // Draws that wrap past port 63 to the few low global ports
    reg_write(REG_GLOBAL_LO, 32'h0000_0204);
    reg_write(REG_GLOBAL_HI, 32'h0);
    wait_config();
    before_log = sb.log_count;
    for (int n = 0; n < 120; n++) begin
      int port;
      port = rng.below(ENGINE_PORTS);
      tile_queue[port].push_back(request_word(group, 0, 0, rng.below(3)));
      churn_status(1, 0);
      @(tick);
    end
    wait_quiet();
    wraps = 0;
    for (int e = before_log; e < sb.log_count; e++) begin
      bit [5:0] out_port;
      out_port = sb.response_log[e % LOG_SIZE].response[5:0];
      if (out_port != 6'd2 && out_port != 6'd9 && out_port != 6'(own_port(sb.response_log[e % LOG_SIZE].port)))
        sb.fail($sformatf("wrapping draw answers port %0d outside the global ports 2 and 9", out_port));
      wraps += (out_port == 6'd2);
    end
    cases++;
    if (wraps < 10)
      sb.fail($sformatf("only %0d draws wrapped to port 2", wraps));

    // No qualifying global port: both global ports dead, or excluded
    set_status(2, 1'b0, 0, 7);
    set_status(9, 1'b0, 0, 7);
    for (int n = 0; n < 8; n++)
      expect_no_route("no global port alive", n, request_word(group, 0, 0, 0));
    set_status(2, 1'b1, 0, 7);
    for (int n = 0; n < 8; n++)
      expect_no_route("global port dead, the other excluded", n, request_word(group, 0, 0, 1, 1'b1, 2));
    status_all(1'b1, 0, 7);
    if (engine_base == 0) begin
      expect_no_route("global ports own and excluded", 2, request_word(group, 0, 0, 1, 1'b1, 9));
      expect_no_route("global ports own and excluded", 9, request_word(group, 0, 0, 1, 1'b1, 2));
    end

    // Random candidates off: random_hops 0 or cur_vc 3
    reg_write(REG_ROUTING, 32'h0000_0000);
    wait_config();
    expect_no_route("random_hops 0", 3, request_word(group, 0, 0, 0));
    reg_write(REG_ROUTING, 32'h0000_0300);
    wait_config();
    expect_no_route("cur_vc 3", 3, request_word(group, 0, 0, 3));
    expect_no_route("cur_vc 2 is no detour", 3, request_word(group, 0, 0, 2));

    // A zero seed: every draw starts at port 0
    reg_write(REG_GLOBAL_LO, 32'hFFFF_FFFF);
    reg_write(REG_GLOBAL_HI, 32'hFFFF_FFFF);
    wait_config();
    quiet_seed_write(32'h0);
    for (int n = 0; n < 16; n++)
      expect_route("zero seed", n, request_word(group, 0, 0, 0), own_port(n) == 0 ? 1 : 0, -1);
    set_status(0, 1'b0, 0, 7);
    set_status(1, 1'b0, 0, 7);
    for (int n = 0; n < 16; n++)
      expect_route("zero seed, ports 0 and 1 dead", n, request_word(group, 0, 0, 0), own_port(n) == 2 ? 3 : 2, -1);
    status_all(1'b1, 0, 7);

    // Every draw of every pipe wins: all ports global and alive with a new
    // cost each cycle, and only random candidates in the entry
    reg_write(REG_ROUTING, 32'h0000_0100);
    wait_config();
    quiet_seed_write(rng.next());
    for (int p = 0; p < PIPES; p++)
      for (int k = EXITS; k < SLOTS; k++)
        sb.slot_wins[p][k] = 0;
    repeat (500) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        if (tile_queue[i].size() < 2)
          tile_queue[i].push_back(group_request(group));
      for (int j = 0; j < SWITCH_PORTS; j++)
        random_load(j, 1'b1);
      @(tick);
    end
    wait_quiet();
    status_all(1'b1, 0, 7);
    for (int p = 0; p < PIPES; p++)
      for (int k = EXITS; k < SLOTS; k++) begin
        cases++;
        if (sb.slot_wins[p][k] < 10)
          sb.fail($sformatf("random draw %0d of pipe %0d won only %0d lookups", k - EXITS, p, sb.slot_wins[p][k]));
      end

    // Mixed traffic over random global and terminal ports
    global_ports  = random_ports(1'b0);
    terminal_base = rng.below(64);
    nonmin_bias   = rng.below(8);
    random_hops   = 1 + rng.below(3);
    write_assignment();
    wait_config();
    quiet_seed_write(rng.next());
    line_rate(1200, 8, 25);
    wait_quiet();
  endtask

  // ===========================================================================
  // Run: long random mix
  // ===========================================================================

  // One packet of the mix, good or malformed
  function automatic void random_packet();
    int        choice;
    int        group;
    int        address;
    int        pipe;
    bit [3:0]  opcode;
    bit        valid;
    bit [31:0] value;
    bit [31:0] words [3];
    bit [63:0] entry;

    choice = rng.below(12);
    case (choice)
      0, 1: begin
        group = configured[rng.below(configured.size())];
        entry = random_entry(80);
        route_write(group, entry);
      end
      2: begin
        group = rng.below(512);
        if (rng.percent(20))
          entry = spoil_parity(random_entry());
        else
          entry = random_entry();
        route_write(group, entry);
      end
      3: begin
        address = rng.below(32);
        valid   = rng.percent(80);
        value   = rng.next();
        local_write(address, {valid, value[5:0]});
      end
      4: begin
        group = configured[rng.below(configured.size())];
        pipe  = rng.below(4);
        route_read(group, pipe);
      end
      5: begin
        address = rng.below(32);
        pipe    = rng.below(4);
        local_read(address, pipe);
      end
      6: begin
        address = rng.below(16);
        reg_read(address);
      end
      7:  reg_write(REG_STATUS, 32'h2);
      8: begin
        value = rng.next();
        reg_write(REG_ROUTING, value);
      end
      9: begin
        address = REG_GLOBAL_LO + rng.below(2);
        value   = rng.next();
        reg_write(address, value);
      end
      10: begin
        if (rng.percent(50)) begin
          if (rng.percent(20))
            opcode = 4'h0;
          else
            opcode = 4'(7 + rng.below(9));
          address  = rng.below(40);
          words[0] = header(opcode, address);
          words[1] = rng.next();
          words[2] = rng.next();
          send_words('{words[0], words[1], words[2]}, '{0, 0, 1});
        end else begin
          opcode   = rng.percent(50) ? OP_ROUTE_WRITE : OP_REG_WRITE;
          address  = rng.below(40);
          words[0] = header(opcode, address);
          send_words('{words[0]}, '{1});
        end
      end
      11: begin
        address = rng.percent(50) ? REG_TERMINAL : REG_ENGINE;
        value   = rng.next();
        reg_write(address, value);
      end
      default: ;
    endcase
  endfunction

  task automatic run_mix();
    default_assignment();
    engine_base   = rng.below(4);
    home_group    = rng.below(512);
    home_router   = rng.below(32);
    terminal_base = rng.below(64);
    global_ports  = random_ports(1'b1);
    nonmin_bias   = rng.below(64);
    random_hops   = rng.below(4);
    answer_ready_percent = 70;
    manager_gap_percent  = 20;
    standard_setup(32);
    status_all(1'b1, 2, 5);

    for (int n = 0; n < 6000; n++) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        if (rng.percent(22) && tile_queue[i].size() < 3)
          tile_queue[i].push_back(random_request());
      churn_status(5, 15);

      if (manager_queue.size() == 0 && rng.percent(4))
        random_packet();
      if (rng.percent(1) && manager_queue.size() == 0)
        reg_write(REG_CTRL, rng.percent(70));
      if (n == 2500) begin
        wait_pipes_idle();
        quiet_seed_write(rng.next());
      end
      if (n == 4000) begin
        apply_reset(2 + rng.below(4));
        standard_setup(32);
      end
      @(tick);
    end
    reg_write(REG_CTRL, 1);
    wait_quiet();
  endtask

  // ===========================================================================
  // Run: one local hop per group
  // ===========================================================================

  // R9: routers 1, 2 and 3 of group 5 each reach group 9 over their own
  // global port 48 in 2 hops, or over a local port to one of the other two in
  // 3. At every router of the group, port 24+k is the local link to router k.
  localparam int LOOP_GROUP = 9;
  localparam int LOOP_EXIT  = 48;

  function automatic int link_to(int router);
    return 24 + router;
  endfunction

  function automatic int engine_port_of(int switch_port);
    return switch_port - 16 * engine_base;
  endfunction

  // Global port first, then the links to the next router of the three and to
  // the one after it
  function automatic bit [63:0] loop_entry(int router, bit [8:0] exit4 = '0, bit [8:0] exit5 = '0);
    int next;
    next = router % 3 + 1;
    return entry_of(exit_field(LOOP_EXIT, 1'b1, 2), exit_field(link_to(next), 1'b1, 3),
                    exit_field(link_to(next % 3 + 1), 1'b1, 3), '0, exit4, exit5);
  endfunction

  task automatic run_local_hop();
    int from_local;
    int from_global;
    int from_terminal;
    int judged;

    // Engine ports 0 to 7 are terminal ports, 8 to 13 local links and 14 and
    // 15 global links.
    default_assignment();
    home_router   = 1;
    terminal_base = 8;
    global_ports  = 64'h00FF_0000_C000_0000;
    random_hops   = 0;
    standard_setup(8);
    status_all(1'b1, 0, 7);
    set_status(LOOP_EXIT, 1'b1, 15, 0);
    from_local    = engine_port_of(link_to(1));
    from_global   = engine_port_of(30);
    from_terminal = 3;

    // The packet enters router 1 from a terminal port on VC 0 and is traced
    // through the routers that the responses send it to.
    begin
      int       router;
      int       arrival;
      int       cur_vc;
      bit [3:0] visited [4];
      router  = 1;
      arrival = 0;
      cur_vc  = 0;
      foreach (visited[r])
        visited[r] = 4'b0000;
      for (int hop = 0; hop < 6; hop++) begin
        bit [15:0] response;
        int        next;
        visited[router][cur_vc] = 1'b1;
        route_write(LOOP_GROUP, loop_entry(router));
        wait_config();
        if (hop == 0)
          expect_route("loop, the source takes its local hop", arrival, request_word(LOOP_GROUP, 0, 0, cur_vc),
                       link_to(2), cur_vc);
        else
          expect_route($sformatf("loop, router %0d from a local port", router), arrival,
                       request_word(LOOP_GROUP, 0, 0, cur_vc), LOOP_EXIT, cur_vc + 1);
        response = sb.last_response[arrival];
        if (response[5:0] == 6'(LOOP_EXIT))
          break;
        next = int'(response[5:0]) - link_to(0);
        if (next < 1 || next > 3 || next == router) begin
          sb.fail($sformatf("local_hop: router %0d answers port %0d, neither its global port nor a link of the case",
                            router, response[5:0]));
          break;
        end
        arrival = engine_port_of(link_to(router));
        cur_vc  = response[7:6];
        if (visited[next][cur_vc]) begin
          sb.fail($sformatf("local_hop: the packet comes back to router %0d on VC %0d, a loop of local hops", next,
                            cur_vc));
          break;
        end
        router = next;
      end
    end

    // Router 2: every VC, and the ports that may take a local hop
    route_write(LOOP_GROUP, loop_entry(2));
    wait_config();
    expect_route("local port, cur_vc 1", from_local, request_word(LOOP_GROUP, 0, 0, 1), LOOP_EXIT, 2);
    expect_route("local port, cur_vc 2", from_local, request_word(LOOP_GROUP, 0, 0, 2), LOOP_EXIT, 3);
    expect_no_route("local port, global window closed at cur_vc 3", from_local, request_word(LOOP_GROUP, 0, 0, 3));
    expect_route("global port takes a local hop", from_global, request_word(LOOP_GROUP, 0, 0, 1), link_to(3), 1);
    expect_route("terminal transit takes a local hop", from_terminal, request_word(LOOP_GROUP, 0, 0, 1), link_to(3), 1);
    expect_route("local port to its own group", from_local, request_word(home_group, 7, 0, 1), 39, -1);

    // Detour with the global port dead or excluded: a local non-minimal exit
    // is passed over for a global one
    route_write(LOOP_GROUP, loop_entry(2, exit_field(link_to(3), 1'b1, 3), exit_field(49, 1'b1, 3)));
    wait_config();
    expect_route("reroute around the global port", from_local, request_word(LOOP_GROUP, 0, 0, 1, 1'b1, LOOP_EXIT),
                 49, 2);
    set_status(LOOP_EXIT, 1'b0, 0, 7);
    expect_route("detour at cur_vc 0", from_local, request_word(LOOP_GROUP, 0, 0, 0), 49, 1);
    expect_route("detour at cur_vc 1", from_local, request_word(LOOP_GROUP, 0, 0, 1), 49, 2);
    expect_no_route("no detour at cur_vc 2", from_local, request_word(LOOP_GROUP, 0, 0, 2));
    expect_route("global port, minimal local hop", from_global, request_word(LOOP_GROUP, 0, 0, 1), link_to(3), 1);
    set_status(49, 1'b0, 0, 7);
    expect_no_route("only local exits alive", from_local, request_word(LOOP_GROUP, 0, 0, 1));
    set_routing(nonmin_bias, 2);
    for (int n = 0; n < 8; n++)
      expect_route("random global detour", from_local, request_word(LOOP_GROUP, n, n, n % 2), -1, -1);
    set_routing(nonmin_bias, 0);
    status_all(1'b1, 0, 7);
    set_status(LOOP_EXIT, 1'b1, 15, 0);

    // The rule follows the arrival port's kind in the registers
    global_ports[link_to(1)] = 1'b1;
    reg_write(REG_GLOBAL_LO, global_ports[31:0]);
    wait_config();
    expect_route("arrival port made global", from_local, request_word(LOOP_GROUP, 0, 0, 1), link_to(3), 1);
    global_ports[link_to(1)] = 1'b0;
    reg_write(REG_GLOBAL_LO, global_ports[31:0]);
    set_terminal(24);
    expect_route("arrival port made terminal", from_local, request_word(LOOP_GROUP, 0, 0, 1), link_to(3), 1);
    set_terminal(terminal_base);
    expect_route("arrival port local again", from_local, request_word(LOOP_GROUP, 0, 0, 1), LOOP_EXIT, 2);

    // Random traffic from every kind of port, with the arrival ports' kinds
    // changed under traffic
    judged = sb.local_hops;
    set_routing(nonmin_bias, 2);
    status_all(1'b1, 2, 5);
    for (int n = 0; n < 1600; n++) begin
      for (int i = 0; i < ENGINE_PORTS; i++)
        if ((cycle + i) % 4 == 0)
          tile_queue[i].push_back(random_request());
      churn_status(4, 8);
      case (n)
        400:  reg_write(REG_TERMINAL, 0);
        700:  reg_write(REG_GLOBAL_LO, 32'h0F00_0000);
        1000: reg_write(REG_TERMINAL, terminal_base);
        1300: reg_write(REG_GLOBAL_LO, global_ports[31:0]);
        default: ;
      endcase
      @(tick);
    end
    wait_quiet();
    cases++;
    if (sb.local_hops - judged < 1000)
      sb.fail($sformatf("local_hop: only %0d responses from local ports judged in random traffic",
                        sb.local_hops - judged));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  function automatic void finish_run();
    $display("INFO run %s seed %0d: %0d cycles, %0d responses (%0d judged, %0d in register windows), %0d packets, %0d cases, %0d resets",
             test_name, seed, cycle, sb.total_responses, sb.checked_routes, sb.unchecked_routes, sb.packets,
             cases, sb.resets);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", sb.errors);
      $error("%0d checks failed", sb.errors);
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng       = new(seed);
    drive_rng = new(seed ^ 32'h5A5A_0001);
    sb        = new();

    rst_n_next                = 1'b0;
    test_mode_next            = 1'b0;
    scan_en_next              = 1'b0;
    scoreboard_on             = 1'b1;
    tiles_paused              = 1'b0;
    tiles_reset_with_engine   = 1'b1;
    manager_reset_with_engine = 1'b1;
    junk_when_idle            = 1'b1;
    manager_gap_percent       = 10;
    answer_ready_percent      = 90;
    offering                  = '0;
    manager_offering          = 1'b0;
    manager_wait              = 0;
    tag_counter               = 0;
    cases                     = 0;
    status_pins               = '0;
    rst_n                     = 1'b0;
    test_mode                 = 1'b0;
    scan_en                   = 1'b0;
    scan_in                   = '0;
    req_valid                 = '0;
    req_data                  = '0;
    xbar_status               = '0;
    cfg_in_valid              = 1'b0;
    cfg_in_last               = 1'b0;
    cfg_in_data               = '0;
    cfg_out_ready             = 1'b0;
    status_all(1'b1, 0, 7);

    wait_cycles(8);
    rst_n_next = 1'b1;
    wait_cycles(3);

    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "status_age": run_status_age();
      "config":     run_config();
      "reset":      run_reset();
      "routing":    run_routing();
      "tables":     run_tables();
      "random":     run_random();
      "mix":        run_mix();
      "local_hop":  run_local_hop();
      default:      sb.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_run();
  end

endmodule
