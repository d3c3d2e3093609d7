// -----------------------------------------------------------------------------
// rce_model.sv : reference model of the route-compute engine
// -----------------------------------------------------------------------------
package rce_model;

  import rce_pkg::*;

  localparam int NONMIN_CANDIDATES = BUILD_NONMIN_CANDIDATES;
  localparam int SLOTS             = MINIMAL_EXITS + NONMIN_CANDIDATES;
  localparam int DRAWS             = NONMIN_CANDIDATES - 2;
  localparam int REGISTERS         = 16;

  localparam logic [31:0] ENGINE_ID_ORDERED = 32'h5243_0101;

  // Down-bit registers of the final drop, outside the base revision's map
  localparam int DOWN_LO_ADDRESS = 'h09;
  localparam int DOWN_HI_ADDRESS = 'h0A;

  // ===========================================================================
  // Fields and records
  // ===========================================================================

  typedef struct {
    bit [8:0] dst_group;
    bit [4:0] dst_router;
    bit [3:0] dst_endpoint;
    bit [2:0] tclass;
    bit       ordered;
    bit [1:0] cur_vc;
    bit       reroute;
    bit [5:0] dead_port;
    bit [7:0] tag;
  } request_t;

  typedef struct packed {
    bit        enable;
    bit [1:0]  engine_base;
    bit [8:0]  group;
    bit [4:0]  router;
    bit [5:0]  terminal_base;
    bit [63:0] global_ports;
    bit [5:0]  nonmin_bias;
    bit [1:0]  random_hops;
  } settings_t;

  typedef struct {
    bit [63:0] alive;
    bit [3:0]  cost [SWITCH_PORTS];
  } status_t;

  typedef struct {
    bit [5:0] out_port;
    bit [1:0] vc;
    bit       routed;
    bit       local_group;
    bit       vp_advance;
    bit       parity_error;
    int       slot;
  } outcome_t;

  typedef struct {
    bit [3:0]  opcode;
    bit [1:0]  pipe;
    bit [15:0] address;
    bit [3:0]  result;
    bit [31:0] words [$];
  } packet_t;

  // ===========================================================================
  // Request and response words
  // ===========================================================================

  function automatic request_t unpack_request(bit [REQ_BITS-1:0] word);
    request_t request;
    request.dst_group    = word[REQ_DST_GROUP_LSB +: 9];
    request.dst_router   = word[REQ_DST_ROUTER_LSB +: 5];
    request.dst_endpoint = word[REQ_DST_ENDPOINT_LSB +: 4];
    request.tclass       = word[REQ_TCLASS_LSB +: 3];
    request.ordered      = word[REQ_ORDERED];
    request.cur_vc       = word[REQ_CUR_VC_LSB +: 2];
    request.reroute      = word[REQ_REROUTE];
    request.dead_port    = word[REQ_DEAD_PORT_LSB +: 6];
    request.tag          = word[REQ_TAG_LSB +: 8];
    return request;
  endfunction

  function automatic bit [REQ_BITS-1:0] pack_request(request_t request);
    bit [REQ_BITS-1:0] word;
    word = '0;
    word[REQ_DST_GROUP_LSB +: 9]    = request.dst_group;
    word[REQ_DST_ROUTER_LSB +: 5]   = request.dst_router;
    word[REQ_DST_ENDPOINT_LSB +: 4] = request.dst_endpoint;
    word[REQ_TCLASS_LSB +: 3]       = request.tclass;
    word[REQ_ORDERED]               = request.ordered;
    word[REQ_CUR_VC_LSB +: 2]       = request.cur_vc;
    word[REQ_REROUTE]               = request.reroute;
    word[REQ_DEAD_PORT_LSB +: 6]    = request.dead_port;
    word[REQ_TAG_LSB +: 8]          = request.tag;
    return word;
  endfunction

  function automatic bit [RSP_BITS-1:0] response_word(bit [7:0] tag, outcome_t outcome);
    return {tag, outcome.vc, outcome.out_port};
  endfunction

  // ===========================================================================
  // Status reduction
  // ===========================================================================

  function automatic bit [3:0] status_cost(bit [7:0] status_byte);
    int load;
    int credits;
    int cost;
    load    = status_byte[4:1];
    credits = status_byte[7:5];
    cost    = load + ((7 - credits) >> 1);
    return (cost > 15) ? 4'd15 : 4'(cost);
  endfunction

  function automatic status_t reduce_status(bit [SWITCH_PORTS*8-1:0] pins);
    status_t status;
    for (int j = 0; j < SWITCH_PORTS; j++) begin
      status.alive[j] = pins[8*j];
      status.cost[j]  = status_cost(pins[8*j +: 8]);
    end
    return status;
  endfunction

  // ===========================================================================
  // Route-table entries
  // ===========================================================================

  function automatic bit [8:0] make_exit(bit [5:0] port, bit alive, bit [1:0] hops);
    return {hops, alive, port};
  endfunction

  function automatic bit [63:0] make_entry(bit [8:0] exits [EXITS], bit valid, bit [7:0] reserved);
    bit [63:0] entry;
    entry = '0;
    for (int k = 0; k < EXITS; k++)
      entry[EXIT_BITS*k +: EXIT_BITS] = exits[k];
    entry[ENTRY_VALID]  = valid;
    entry[62:55]        = reserved;
    entry[ENTRY_PARITY] = ^entry[62:0];
    return entry;
  endfunction

  function automatic bit entry_parity_ok(bit [63:0] entry);
    return ^entry == 1'b0;
  endfunction

  // ===========================================================================
  // LFSR and random draw
  // ===========================================================================

  function automatic bit [31:0] lfsr_step(bit [31:0] value);
    return (value >> 1) ^ (value[0] ? LFSR_TAPS : 32'h0);
  endfunction

  function automatic bit [31:0] lfsr_load(bit [31:0] seed, int pipe);
    int shift;
    shift = 8 * pipe;
    if (shift == 0)
      return seed;
    return (seed << shift) | (seed >> (32 - shift));
  endfunction

  // First port at or after start, cyclically, whose bit is set in qualify
  function automatic int draw_port(bit [5:0] start, bit [63:0] qualify);
    for (int step = 0; step < SWITCH_PORTS; step++) begin
      bit [5:0] port;
      port = 6'((int'(start) + step) % SWITCH_PORTS);
      if (qualify[port])
        return port;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Ordered-flow hash of the final drop
  // ===========================================================================

  function automatic bit [1:0] ordered_hash(request_t request, int index);
    bit [1:0] h;
    bit [3:0] i;
    i = 4'(index);
    h = request.dst_group[1:0] ^ request.dst_group[3:2] ^ request.dst_group[5:4]
      ^ request.dst_group[7:6] ^ {1'b0, request.dst_group[8]}
      ^ request.dst_router[1:0] ^ request.dst_router[3:2] ^ {1'b0, request.dst_router[4]}
      ^ request.dst_endpoint[1:0] ^ request.dst_endpoint[3:2]
      ^ i[1:0] ^ i[3:2];
    return h;
  endfunction

  // ===========================================================================
  // One lookup
  // ===========================================================================

  // The gather status and the status seen by the random draw are separate
  // arguments so that the status-age measurement can try them apart.
  function automatic outcome_t route(request_t  request,
                                     int        index,
                                     settings_t settings,
                                     status_t   status,
                                     status_t   draw_status,
                                     bit [63:0] entry,
                                     bit [6:0]  local_entry,
                                     bit [31:0] lfsr,
                                     bit [1:0]  vp,
                                     bit        ordered_rules);
    outcome_t  outcome;
    bit [5:0]  own;
    bit [63:0] excluded;
    bit        terminal_in;
    bit        local_in;
    bit        source;
    bit [5:0]  port   [SLOTS];
    bit [1:0]  hops   [SLOTS];
    bit        usable [SLOTS];
    bit        eligible [SLOTS];
    int        score;
    int        best_score;
    int        best;
    bit        any_minimal;
    bit        nonmin_on;
    bit        ordered;

    own      = {settings.engine_base, 4'(index)};
    excluded = '0;
    excluded[own] = 1'b1;
    if (request.reroute)
      excluded[request.dead_port] = 1'b1;
    terminal_in = ((int'(own) - int'(settings.terminal_base)) & 63) < 16;
    local_in    = !terminal_in && !settings.global_ports[own];
    source      = terminal_in && (request.cur_vc == 2'd0);
    ordered     = ordered_rules && request.ordered;

    outcome.out_port     = own;
    outcome.vc           = request.cur_vc;
    outcome.routed       = 1'b0;
    outcome.local_group  = 1'b0;
    outcome.vp_advance   = 1'b0;
    outcome.parity_error = 1'b0;
    outcome.slot         = -1;

    // Destination in this group
    if (request.dst_group == settings.group) begin
      bit [5:0] candidate;
      bit       valid;
      outcome.local_group = 1'b1;
      if (request.dst_router == settings.router) begin
        candidate = 6'((int'(settings.terminal_base) + int'(request.dst_endpoint)) % SWITCH_PORTS);
        valid     = 1'b1;
      end else begin
        candidate = local_entry[5:0];
        valid     = local_entry[LOCAL_VALID];
      end
      if (valid && status.alive[candidate] && !excluded[candidate]) begin
        outcome.routed   = 1'b1;
        outcome.out_port = candidate;
        outcome.slot     = 0;
        if (!ordered) begin
          outcome.vc         = 2'(int'(request.cur_vc) + int'(vp) % (4 - int'(request.cur_vc)));
          outcome.vp_advance = 1'b1;
        end
      end
      return outcome;
    end

    // Entry checks
    if (!entry_parity_ok(entry))
      outcome.parity_error = 1'b1;
    if (!entry[ENTRY_VALID] || outcome.parity_error)
      return outcome;

    // Table slots. A request from another router of the group has made its
    // local hop here, so only global ports are left to it.
    for (int k = 0; k < EXITS; k++) begin
      bit [8:0] field;
      field   = entry[EXIT_BITS*k +: EXIT_BITS];
      port[k] = field[5:0];
      hops[k] = field[EXIT_HOPS_LSB +: 2];
      usable[k] = (hops[k] != 2'd0) && field[EXIT_ALIVE] && status.alive[port[k]]
                  && !excluded[port[k]]
                  && !(settings.global_ports[port[k]] && request.cur_vc == 2'd3)
                  && (settings.global_ports[port[k]] || !local_in);
    end

    // Random slots
    for (int d = 0; d < DRAWS; d++) begin
      int found;
      found = draw_port(lfsr[6*d +: 6], settings.global_ports & draw_status.alive & ~excluded);
      port[EXITS+d]   = (found < 0) ? 6'd0 : 6'(found);
      hops[EXITS+d]   = settings.random_hops;
      usable[EXITS+d] = (found >= 0) && (settings.random_hops != 2'd0) && (request.cur_vc <= 2'd2);
    end

    any_minimal = 1'b0;
    for (int k = 0; k < MINIMAL_EXITS; k++)
      any_minimal |= usable[k];
    if (ordered)
      nonmin_on = !any_minimal && (request.cur_vc <= 2'd1);
    else
      nonmin_on = source || (!any_minimal && (request.cur_vc <= 2'd1));
    for (int k = 0; k < SLOTS; k++)
      eligible[k] = usable[k] && ((k < MINIMAL_EXITS) || nonmin_on);

    // Choice
    best       = -1;
    best_score = 0;
    if (ordered && any_minimal) begin
      int h;
      h = ordered_hash(request, index);
      for (int step = 0; step < MINIMAL_EXITS && best < 0; step++)
        if (eligible[(h + step) % MINIMAL_EXITS])
          best = (h + step) % MINIMAL_EXITS;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (!eligible[k])
          continue;
        score = (int'(status.cost[port[k]]) + 1) * int'(hops[k]);
        if (k >= MINIMAL_EXITS)
          score += int'(settings.nonmin_bias);
        if (best < 0 || score < best_score) begin
          best       = k;
          best_score = score;
        end
      end
    end

    if (best >= 0) begin
      outcome.routed   = 1'b1;
      outcome.slot     = best;
      outcome.out_port = port[best];
      outcome.vc       = settings.global_ports[port[best]] ? request.cur_vc + 2'd1 : request.cur_vc;
    end
    return outcome;
  endfunction

  // ===========================================================================
  // Register file
  // ===========================================================================

  function automatic bit register_in_map(bit [15:0] address);
    return (address <= 16'(REG_SEED)) || (address == 16'(REG_ID));
  endfunction

  function automatic bit [31:0] register_mask(int address);
    case (address)
      REG_CTRL:      return 32'h0000_0001;
      REG_STATUS:    return 32'h0000_0003;
      REG_ENGINE:    return 32'h0000_0003;
      REG_LOCATION:  return 32'h001F_01FF;
      REG_TERMINAL:  return 32'h0000_003F;
      REG_GLOBAL_LO: return 32'hFFFF_FFFF;
      REG_GLOBAL_HI: return 32'hFFFF_FFFF;
      REG_ROUTING:   return 32'h0000_033F;
      REG_SEED:      return 32'hFFFF_FFFF;
      REG_ID:        return 32'hFFFF_FFFF;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(int address);
    case (address)
      REG_SEED: return SEED_RESET;
      REG_ID:   return ENGINE_ID;
      default:  return 32'h0;
    endcase
  endfunction

  class register_file;
    bit [31:0] value [REGISTERS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int a = 0; a < REGISTERS; a++)
        value[a] = register_reset(a);
      value[REG_STATUS] = 32'h1;
    endfunction

    // STATUS is kept apart: sweep_done is always 1 once packets are taken,
    // and parity_error is tracked in time by the scoreboard.
    function void write(int address, bit [31:0] data);
      if (address == REG_STATUS || address == REG_ID)
        return;
      value[address] = data & register_mask(address);
    endfunction

    function settings_t settings();
      settings_t s;
      s.enable        = value[REG_CTRL][0];
      s.engine_base   = value[REG_ENGINE][1:0];
      s.group         = value[REG_LOCATION][8:0];
      s.router        = value[REG_LOCATION][20:16];
      s.terminal_base = value[REG_TERMINAL][5:0];
      s.global_ports  = {value[REG_GLOBAL_HI], value[REG_GLOBAL_LO]};
      s.nonmin_bias   = value[REG_ROUTING][5:0];
      s.random_hops   = value[REG_ROUTING][9:8];
      return s;
    endfunction
  endclass

  // ===========================================================================
  // Configuration packet decoder
  // ===========================================================================

  function automatic int packet_length(bit [3:0] opcode);
    case (opcode)
      OP_REG_WRITE:   return 2;
      OP_REG_READ:    return 1;
      OP_ROUTE_WRITE: return 3;
      OP_ROUTE_READ:  return 1;
      OP_LOCAL_WRITE: return 2;
      OP_LOCAL_READ:  return 1;
      default:        return 0;
    endcase
  endfunction

  function automatic bit [3:0] address_result(bit [3:0] opcode, bit [15:0] address);
    case (opcode)
      OP_REG_WRITE:
        return (!register_in_map(address) || address == 16'(REG_ID)) ? RESULT_BAD_ADDRESS : RESULT_OK;
      OP_REG_READ:
        return !register_in_map(address) ? RESULT_BAD_ADDRESS : RESULT_OK;
      OP_ROUTE_WRITE, OP_ROUTE_READ:
        return (address > 16'(GROUPS - 1)) ? RESULT_BAD_ADDRESS : RESULT_OK;
      default:
        return (address > 16'(ROUTERS - 1)) ? RESULT_BAD_ADDRESS : RESULT_OK;
    endcase
  endfunction

  function automatic bit [31:0] answer_header(packet_t packet);
    return {packet.opcode, packet.pipe, 6'd0, packet.result, packet.address};
  endfunction

  class config_decoder;
    local bit        in_packet;
    local bit        discarding;
    local int        length;
    local bit [3:0]  result;
    local bit [31:0] words [$];

    function new();
      reset();
    endfunction

    function void reset();
      in_packet  = 1'b0;
      discarding = 1'b0;
      words      = {};
    endfunction

    function bit idle();
      return !in_packet;
    endfunction

    // Takes one accepted word. Returns 1 with the packet when the word ends it.
    function bit push(bit [31:0] word, bit last, output packet_t packet);
      if (!in_packet) begin
        in_packet  = 1'b1;
        words      = {};
        length     = packet_length(word[31:28]);
        discarding = (length == 0);
        result     = discarding ? RESULT_BAD_OPCODE : RESULT_OK;
      end
      words.push_back(word);

      if (!discarding) begin
        if (last && words.size() < length) begin
          result = RESULT_BAD_LENGTH;
        end else if (words.size() == length && !last) begin
          result     = RESULT_BAD_LENGTH;
          discarding = 1'b1;
          return 1'b0;
        end else if (words.size() == length) begin
          result = address_result(words[0][31:28], words[0][15:0]);
        end else begin
          return 1'b0;
        end
      end else if (!last) begin
        return 1'b0;
      end

      packet.opcode  = words[0][31:28];
      packet.pipe    = words[0][27:26];
      packet.address = words[0][15:0];
      packet.result  = result;
      packet.words   = words;
      in_packet      = 1'b0;
      discarding     = 1'b0;
      return 1'b1;
    endfunction
  endclass

  // ===========================================================================
  // Engine state
  // ===========================================================================

  // Tables hold every completed write. The scoreboard keeps the old values of
  // writes whose access cycle is not yet known.
  class engine_state;
    register_file  registers;
    config_decoder decoder;
    bit [63:0]     route_table [GROUPS];
    bit [6:0]      local_table [ROUTERS];
    bit            local_port_known [ROUTERS];
    bit [31:0]     lfsr [PIPES];
    bit [3:0]      vp_mask [PIPES];
    bit [1:0]      rr_pointer [PIPES];
    bit            ordered_rules;

    function new();
      registers = new();
      decoder   = new();
      ordered_rules = 1'b0;
      reset();
    endfunction

    // After the clearing sweep, which always ends before any lookup
    function void reset();
      registers.reset();
      decoder.reset();
      for (int g = 0; g < GROUPS; g++)
        route_table[g] = '0;
      for (int r = 0; r < ROUTERS; r++) begin
        local_table[r][LOCAL_VALID] = 1'b0;
        local_port_known[r] = 1'b0;
      end
      reload_lfsr();
      for (int p = 0; p < PIPES; p++) begin
        vp_mask[p]    = 4'b0001;
        rr_pointer[p] = 2'd0;
      end
    endfunction

    function void reload_lfsr();
      for (int p = 0; p < PIPES; p++)
        lfsr[p] = lfsr_load(registers.value[REG_SEED], p);
    endfunction

    function void step_lfsr(int pipe);
      lfsr[pipe] = lfsr_step(lfsr[pipe]);
    endfunction

    function bit [6:0] local_read_mask(int router);
      return local_port_known[router] ? 7'h7F : 7'h40;
    endfunction

    function void write_local(int router, bit [6:0] value);
      local_table[router]      = value;
      local_port_known[router] = 1'b1;
    endfunction
  endclass

endpackage
