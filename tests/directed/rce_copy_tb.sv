// -----------------------------------------------------------------------------
// rce_copy_tb.sv : directed bench of the pipes' configuration copies
// -----------------------------------------------------------------------------
module rce_copy_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Datasheet constants
  // ===========================================================================

  // Bench limits
  localparam int PIPES       = 4;
  localparam int PORTS       = 16;
  localparam int HISTORY     = 64;
  localparam int ERROR_LIMIT = 40;
  localparam int CYCLE_LIMIT = 200000;

  // Opcodes
  localparam logic [3:0] OP_REG_WRITE   = 4'h1;
  localparam logic [3:0] OP_REG_READ    = 4'h2;
  localparam logic [3:0] OP_LOCAL_WRITE = 4'h5;
  localparam logic [3:0] OP_LOCAL_READ  = 4'h6;
  localparam logic [3:0] OP_UNKNOWN     = 4'h9;

  // Result codes
  localparam logic [3:0] RESULT_OK          = 4'h0;
  localparam logic [3:0] RESULT_BAD_OPCODE  = 4'h1;
  localparam logic [3:0] RESULT_BAD_LENGTH  = 4'h2;
  localparam logic [3:0] RESULT_BAD_ADDRESS = 4'h3;

  // Register map
  localparam logic [7:0] REG_CTRL      = 8'h00;
  localparam logic [7:0] REG_STATUS    = 8'h01;
  localparam logic [7:0] REG_ENGINE    = 8'h02;
  localparam logic [7:0] REG_LOCATION  = 8'h03;
  localparam logic [7:0] REG_TERMINAL  = 8'h04;
  localparam logic [7:0] REG_GLOBAL_LO = 8'h05;
  localparam logic [7:0] REG_GLOBAL_HI = 8'h06;
  localparam logic [7:0] REG_ROUTING   = 8'h07;
  localparam logic [7:0] REG_SEED      = 8'h08;
  localparam logic [7:0] REG_DOWN_LO   = 8'h09;
  localparam logic [7:0] REG_DOWN_HI   = 8'h0A;
  localparam logic [7:0] REG_ID        = 8'h0F;

  // Reset value and identity
  localparam logic [31:0] SEED_RESET = 32'h0000_0001;

`ifdef FINAL_DROP
  localparam logic [31:0] ID_VALUE = 32'h5243_0101;
  localparam int          COPIED   = 8;
  localparam int          READABLE = 11;
`else
  localparam logic [31:0] ID_VALUE = 32'h5243_0100;
  localparam int          COPIED   = 6;
  localparam int          READABLE = 9;
`endif

  // Register lists
  localparam int WRITABLE = 8;

  localparam logic [7:0] COPIED_REGISTERS [8] = '{
    REG_ENGINE, REG_LOCATION, REG_TERMINAL, REG_GLOBAL_LO, REG_GLOBAL_HI, REG_ROUTING,
    REG_DOWN_LO, REG_DOWN_HI
  };

  localparam logic [7:0] WRITABLE_REGISTERS [WRITABLE] = '{
    REG_CTRL, REG_ENGINE, REG_LOCATION, REG_TERMINAL, REG_GLOBAL_LO, REG_GLOBAL_HI, REG_ROUTING,
    REG_SEED
  };

  localparam logic [7:0] READABLE_REGISTERS [11] = '{
    REG_CTRL, REG_ENGINE, REG_LOCATION, REG_TERMINAL, REG_GLOBAL_LO, REG_GLOBAL_HI, REG_ROUTING,
    REG_SEED, REG_ID, REG_DOWN_LO, REG_DOWN_HI
  };

  // Request word fields
  localparam int REQUEST_ORDERED   = 21;
  localparam int REQUEST_REROUTE   = 24;
  localparam int REQUEST_DEAD_PORT = 25;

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
  // Clock and cycle count
  // ===========================================================================

  // Cycle k ends at the rising edge Ek. Inputs change and outputs are read at
  // the falling edge inside the cycle.
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Pipe copies
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  engine_base;
    logic [8:0]  my_group;
    logic [4:0]  my_router;
    logic [5:0]  terminal_base;
    logic [63:0] global_mask;
    logic [5:0]  nonmin_bias;
    logic [1:0]  random_hops;
    logic        seed_load;
    logic [63:0] down_ports;
  } copy_t;

`ifdef FINAL_DROP
  `define DOWN_PORTS(pipe) pipe.u_config.down_ports
`else
  `define DOWN_PORTS(pipe) 64'd0
`endif

  `define PIPE_COPY(pipe) '{ \
    engine_base:   pipe.u_config.engine_base, \
    my_group:      pipe.u_config.my_group, \
    my_router:     pipe.u_config.my_router, \
    terminal_base: pipe.u_config.terminal_base, \
    global_mask:   pipe.u_config.global_mask, \
    nonmin_bias:   pipe.u_config.nonmin_bias, \
    random_hops:   pipe.u_config.random_hops, \
    seed_load:     pipe.u_config.seed_load, \
    down_ports:    `DOWN_PORTS(pipe)}

  copy_t       copy  [PIPES];
  logic [31:0] lfsr  [PIPES];
  logic [3:0]  grant [PIPES];

  assign copy[0]  = `PIPE_COPY(dut.u_pipe0);
  assign copy[1]  = `PIPE_COPY(dut.u_pipe1);
  assign copy[2]  = `PIPE_COPY(dut.u_pipe2);
  assign copy[3]  = `PIPE_COPY(dut.u_pipe3);

  assign lfsr[0]  = dut.u_pipe0.u_random_exit.g_draws.lfsr;
  assign lfsr[1]  = dut.u_pipe1.u_random_exit.g_draws.lfsr;
  assign lfsr[2]  = dut.u_pipe2.u_random_exit.g_draws.lfsr;
  assign lfsr[3]  = dut.u_pipe3.u_random_exit.g_draws.lfsr;

  assign grant[0] = dut.u_pipe0.port_grant;
  assign grant[1] = dut.u_pipe1.port_grant;
  assign grant[2] = dut.u_pipe2.port_grant;
  assign grant[3] = dut.u_pipe3.port_grant;

  `undef PIPE_COPY
  `undef DOWN_PORTS

  // Register from a pipe's copy
  function automatic logic [31:0] copy_value(copy_t view, logic [7:0] address);
    case (address)
      REG_ENGINE:    return {30'd0, view.engine_base};
      REG_LOCATION:  return {11'd0, view.my_router, 7'd0, view.my_group};
      REG_TERMINAL:  return {26'd0, view.terminal_base};
      REG_GLOBAL_LO: return view.global_mask[31:0];
      REG_GLOBAL_HI: return view.global_mask[63:32];
      REG_ROUTING:   return {22'd0, view.random_hops, 2'd0, view.nonmin_bias};
      REG_DOWN_LO:   return view.down_ports[31:0];
      REG_DOWN_HI:   return view.down_ports[63:32];
      default:       return 32'd0;
    endcase
  endfunction

  // ===========================================================================
  // Register helpers
  // ===========================================================================

  function automatic string register_name(logic [7:0] address);
    case (address)
      REG_CTRL:      return "CTRL";
      REG_STATUS:    return "STATUS";
      REG_ENGINE:    return "ENGINE";
      REG_LOCATION:  return "LOCATION";
      REG_TERMINAL:  return "TERMINAL";
      REG_GLOBAL_LO: return "GLOBAL_LO";
      REG_GLOBAL_HI: return "GLOBAL_HI";
      REG_ROUTING:   return "ROUTING";
      REG_SEED:      return "SEED";
      REG_DOWN_LO:   return "DOWN_LO";
      REG_DOWN_HI:   return "DOWN_HI";
      REG_ID:        return "ID";
      default:       return $sformatf("register %02h", address);
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      REG_CTRL:     return 32'h0000_0001;
      REG_ENGINE:   return 32'h0000_0003;
      REG_LOCATION: return 32'h001F_01FF;
      REG_TERMINAL: return 32'h0000_003F;
      REG_ROUTING:  return 32'h0000_033F;
      default:      return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      REG_SEED: return SEED_RESET;
      REG_ID:   return ID_VALUE;
      default:  return 32'd0;
    endcase
  endfunction

  function automatic bit register_mapped(logic [15:0] address);
    case (address)
      16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0008, 16'h000F:
        return 1'b1;
`ifdef FINAL_DROP
      16'h0009, 16'h000A:
        return 1'b1;
`endif
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] rotate_left(logic [31:0] value, int bits);
    return (value << bits) | (value >> (32 - bits));
  endfunction

  // ===========================================================================
  // Random source
  // ===========================================================================

  int unsigned random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // ===========================================================================
  // Checks and reports
  // ===========================================================================

  int    checks = 0;
  int    errors = 0;
  string phase  = "start";

  // Each mismatch reported once
  bit    reported [int];

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
    if (errors >= ERROR_LIMIT) begin
      $display("FAIL rce_copy_tb: stopped after %0d errors, %0d checks", errors, checks);
      $fatal(1, "error limit");
    end
  endfunction

  function automatic bit differs(int key, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual == expected) begin
      if (reported.exists(key)) begin
        reported.delete(key);
      end
      return 1'b0;
    end
    if (reported.exists(key)) begin
      return 1'b0;
    end
    reported[key] = 1'b1;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Expected state
  // ===========================================================================

  // Expected register values
  logic [31:0] model [16];
  bit          seed_load_model;
  logic [31:0] lfsr_seed_model;
  bit          lfsr_checked = 1'b1;
  logic [6:0]  local_model [32];
  bit          local_known [32];

  typedef enum int {COPY_WRITE, SEED_STROBE, LFSR_RELOAD, DOWN_CLEAR} change_kind_t;

  typedef struct {
    int           cycle;
    change_kind_t kind;
    logic [7:0]   address;
    logic [31:0]  value;
  } change_t;

  change_t changes [$];

  // Reset: rst_n is low in cycles reset_start to reset_start+reset_length-1.
  // The internal reset is asserted from the second rising edge after rst_n
  // falls, so the registers hold their reset values from reset_start+3 on.
  int reset_start   = 0;
  int reset_length  = 4;
  bit reset_planned = 1'b0;
  int reset_offset;
  int reset_cycles;

  function automatic bit model_unknown();
    return cycle >= reset_start && cycle <= reset_start + 2;
  endfunction

  function automatic bit model_in_reset();
    return cycle >= reset_start + 3 && cycle <= reset_start + reset_length + 2;
  endfunction

  function automatic bit internal_reset();
    return cycle >= reset_start + 2 && cycle <= reset_start + reset_length + 1;
  endfunction

  // ===========================================================================
  // Ports, intake and status
  // ===========================================================================

  bit          traffic_on      = 1'b0;
  int          request_percent = 40;
  int          reroute_percent = 50;
  int          dead_per_mille  = 25;

  bit          offer         [PORTS];
  logic [39:0] offer_word    [PORTS];
  bit          holding       [PORTS];
  logic [39:0] holding_word  [PORTS];
  logic [1:0]  pointer       [PIPES];
  logic [63:0] reroute_events;
  logic [63:0] alive;
  logic [63:0] forced_dead = '0;
  logic [63:0] event_history [HISTORY];

  // Scripted clear events
  bit          script_on          = 1'b0;
  int          script_write_cycle = -1;
  int          script_status_early;
  int          script_status_late;
  int          script_reroute_early;
  int          script_reroute_late;
  int          script_port_early;
  int          script_port_late;
  logic [31:0] script_kept;

  function automatic logic [39:0] random_request(bit reroute, logic [5:0] dead_port);
    logic [39:0] word;
    word                         = 40'({random_word(), random_word()});
    word[REQUEST_ORDERED]        = 1'b0;
    word[REQUEST_REROUTE]        = reroute;
    word[REQUEST_DEAD_PORT +: 6] = dead_port;
    return word;
  endfunction

  // ===========================================================================
  // Configuration stream
  // ===========================================================================

  typedef struct {
    logic [3:0]       opcode;
    logic [15:0]      address;
    logic [2:0][31:0] data;
    int               length;
    logic [3:0]       result;
    bit               with_reset;
    bit               scripted;
    bit               after_clear;
  } packet_t;

  typedef struct {
    logic [31:0] header;
    bit          has_data;
    logic [31:0] data;
    int          sample_cycle;
    logic [7:0]  address;
    bit          after_clear;
    bit          scripted;
    int          clear_cycle;
    logic [63:0] clear_mask;
    logic [63:0] kept;
    logic [63:0] quiet;
  } answer_t;

  packet_t packets [$];
  answer_t answers [$];
  int      word_index   = 0;
  int      answer_index = 0;

  // Last DOWN write
  int          last_clear_cycle;
  logic [63:0] last_clear_mask;

  function automatic logic [3:0] expected_result(logic [3:0] opcode, logic [15:0] address, int length);
    int  words;
    bit  address_ok;
    case (opcode)
      OP_REG_WRITE: begin
        words      = 2;
        address_ok = register_mapped(address) && address != 16'(REG_ID);
      end
      OP_REG_READ: begin
        words      = 1;
        address_ok = register_mapped(address);
      end
      OP_LOCAL_WRITE: begin
        words      = 2;
        address_ok = address < 32;
      end
      OP_LOCAL_READ: begin
        words      = 1;
        address_ok = address < 32;
      end
      default: begin
        return RESULT_BAD_OPCODE;
      end
    endcase
    if (length != words) begin
      return RESULT_BAD_LENGTH;
    end
    return address_ok ? RESULT_OK : RESULT_BAD_ADDRESS;
  endfunction

  function automatic packet_t make_packet(logic [3:0] opcode, logic [15:0] address, int length,
                                          logic [31:0] value);
    packet_t packet;
    packet.opcode      = opcode;
    packet.address     = address;
    packet.data[0]     = value;
    packet.data[1]     = random_word();
    packet.data[2]     = random_word();
    packet.length      = length;
    packet.result      = expected_result(opcode, address, length);
    packet.with_reset  = 1'b0;
    packet.scripted    = 1'b0;
    packet.after_clear = 1'b0;
    return packet;
  endfunction

  function automatic void queue_write(logic [7:0] address, logic [31:0] value);
    packets.push_back(make_packet(OP_REG_WRITE, 16'(address), 2, value));
  endfunction

  function automatic void queue_read(logic [7:0] address);
    packets.push_back(make_packet(OP_REG_READ, 16'(address), 1, 32'd0));
  endfunction

  // Fresh register value
  function automatic logic [31:0] fresh_value(logic [7:0] address, bit away_from_reset);
    logic [31:0] mask;
    logic [31:0] value;
    mask = field_mask(address);
    for (int attempt = 0; attempt < 16; attempt++) begin
      value = random_word();
      if (attempt < 4 && random_percent(10)) begin
        value = ~model[address];
      end
      if (((value ^ model[address]) & mask) == 0) begin
        continue;
      end
      if (away_from_reset && ((value ^ reset_value(address)) & mask) == 0) begin
        continue;
      end
      return value;
    end
    return away_from_reset ? ~reset_value(address) : ~model[address];
  endfunction

  // Header accepted
  function automatic void header_accepted(packet_t packet);
    if (packet.with_reset && reset_offset == -1) begin
      reset_start  = cycle;
      reset_length = reset_cycles;
    end
  endfunction

  // Last word accepted in cycle t
  function automatic void packet_accepted(packet_t packet);
    answer_t    answer;
    int         t;
    logic [7:0] address;
    logic [31:0] value;

    t       = cycle;
    address = packet.address[7:0];
    value   = packet.data[0];

    if (packet.with_reset) begin
      if (reset_offset == -1 && t != reset_start + 1) begin
        error($sformatf("data word of %s taken in cycle %0d, not in the cycle after its header",
                        register_name(address), t));
      end
      if (reset_offset >= 0) begin
        reset_start  = t + reset_offset;
        reset_length = reset_cycles;
      end
    end

    answer.header       = {packet.opcode, 2'b00, 6'd0, packet.result, packet.address};
    answer.has_data     = packet.result == RESULT_OK
                          && (packet.opcode == OP_REG_READ || packet.opcode == OP_LOCAL_READ);
    answer.data         = 32'd0;
    answer.sample_cycle = -1;
    answer.address      = address;
    answer.after_clear  = packet.after_clear;
    answer.scripted     = packet.scripted;
    answer.clear_cycle  = last_clear_cycle;
    answer.clear_mask   = last_clear_mask;
    answer.kept         = '0;
    answer.quiet        = '0;

    // A read samples the register at its commit, edge Et+3.
    if (answer.has_data && packet.opcode == OP_REG_READ) begin
      answer.sample_cycle = t + 3;
    end
    if (answer.has_data && packet.opcode == OP_LOCAL_READ) begin
      answer.data = {25'd0, local_model[packet.address[4:0]]};
      if (!local_known[packet.address[4:0]]) begin
        error($sformatf("bench reads local entry %0d before writing it", packet.address));
      end
    end
    answers.push_back(answer);

    if (packet.result != RESULT_OK) begin
      return;
    end

    if (packet.opcode == OP_LOCAL_WRITE) begin
      local_model[packet.address[4:0]] = value[6:0];
      local_known[packet.address[4:0]] = 1'b1;
    end

    if (packet.opcode != OP_REG_WRITE) begin
      return;
    end

    // Values seen from cycle t+4. The LFSR loads at Et+5, an edge after its
    // reload strobe, and a DOWN clear lands at Et+6.
    case (address)
      REG_CTRL, REG_ENGINE, REG_LOCATION, REG_TERMINAL, REG_GLOBAL_LO, REG_GLOBAL_HI, REG_ROUTING: begin
        changes.push_back('{t + 4, COPY_WRITE, address, value & field_mask(address)});
      end
      REG_SEED: begin
        changes.push_back('{t + 4, COPY_WRITE, address, value});
        changes.push_back('{t + 4, SEED_STROBE, address, value});
        changes.push_back('{t + 6, LFSR_RELOAD, address, value});
      end
      REG_DOWN_LO, REG_DOWN_HI: begin
        changes.push_back('{t + 7, DOWN_CLEAR, address, value});
        last_clear_cycle = t;
        last_clear_mask  = address == REG_DOWN_HI ? {value, 32'd0} : {32'd0, value};
        if (packet.scripted) begin
          script_write_cycle = t;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ===========================================================================
  // Cycle steps
  // ===========================================================================

  function automatic void flush_for_reset();
    changes.delete();
    answers.delete();
    packets.delete();
    word_index    = 0;
    answer_index  = 0;
    reset_planned = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      offer[port]   = 1'b0;
      holding[port] = 1'b0;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pointer[pipe] = 2'd0;
    end
  endfunction

  function automatic void update_model();
    logic [63:0] clear;

    if (model_unknown()) begin
      if (cycle == reset_start + 2) begin
        flush_for_reset();
      end
      return;
    end

    if (model_in_reset()) begin
      for (int address = 0; address < 16; address++) begin
        model[address] = reset_value(8'(address));
      end
      seed_load_model = 1'b0;
      lfsr_seed_model = SEED_RESET;
      for (int router = 0; router < 32; router++) begin
        local_known[router] = 1'b0;
      end
      return;
    end

    seed_load_model = 1'b0;
    clear           = '0;
    for (int index = changes.size() - 1; index >= 0; index--) begin
      if (changes[index].cycle != cycle) begin
        continue;
      end
      case (changes[index].kind)
        COPY_WRITE:  model[changes[index].address] = changes[index].value;
        SEED_STROBE: seed_load_model = 1'b1;
        LFSR_RELOAD: lfsr_seed_model = changes[index].value;
        DOWN_CLEAR:  clear |= changes[index].address == REG_DOWN_HI ? {changes[index].value, 32'd0}
                                                                     : {32'd0, changes[index].value};
        default:     ;
      endcase
      changes.delete(index);
    end

    // The down latch takes the events of cycle k-2 at edge Ek-1, and a
    // setting event wins over a clear at the same edge.
    {model[REG_DOWN_HI], model[REG_DOWN_LO]} = event_history[(cycle - 2) % HISTORY]
                                               | ({model[REG_DOWN_HI], model[REG_DOWN_LO]} & ~clear);
`ifndef FINAL_DROP
    model[REG_DOWN_HI] = 32'd0;
    model[REG_DOWN_LO] = 32'd0;
`endif
  endfunction

  function automatic void check_copies();
    logic [7:0]  address;
    logic [31:0] actual;
    logic [31:0] expected;

    if (cycle < 3) begin
      return;
    end

    // All pipes against pipe 0
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      for (int index = 0; index < COPIED; index++) begin
        address  = COPIED_REGISTERS[index];
        actual   = copy_value(copy[pipe], address);
        expected = copy_value(copy[0], address);
        if (differs(1000 + 16 * pipe + index, actual, expected)) begin
          error($sformatf("copies differ: pipe %0d %s copy %h, pipe 0 %h", pipe, register_name(address),
                          actual, expected));
        end
      end
      if (differs(1100 + pipe, copy[pipe].seed_load, copy[0].seed_load)) begin
        error($sformatf("copies differ: pipe %0d seed reload strobe %0d, pipe 0 %0d", pipe,
                        copy[pipe].seed_load, copy[0].seed_load));
      end
      if (lfsr_checked && differs(1200 + pipe, rotate_left(lfsr[pipe], 32 - 8 * pipe), lfsr[0])) begin
        error($sformatf("LFSRs differ: pipe %0d %h rotated back %h, pipe 0 %h", pipe, lfsr[pipe],
                        rotate_left(lfsr[pipe], 32 - 8 * pipe), lfsr[0]));
      end
    end

    if (model_unknown()) begin
      return;
    end

    // Pipes against expected values
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index < COPIED; index++) begin
        address  = COPIED_REGISTERS[index];
        actual   = copy_value(copy[pipe], address);
        expected = model[address];
        if (differs(2000 + 16 * pipe + index, actual, expected)) begin
          error($sformatf("pipe %0d %s copy %h, expected %h", pipe, register_name(address), actual,
                          expected));
        end
      end
      if (differs(2100 + pipe, copy[pipe].seed_load, seed_load_model)) begin
        error($sformatf("pipe %0d seed reload strobe %0d, expected %0d", pipe, copy[pipe].seed_load,
                        seed_load_model));
      end
      if (lfsr_checked && differs(2200 + pipe, lfsr[pipe], rotate_left(lfsr_seed_model, 8 * pipe))) begin
        error($sformatf("pipe %0d LFSR %h, expected %h from seed %h", pipe, lfsr[pipe],
                        rotate_left(lfsr_seed_model, 8 * pipe), lfsr_seed_model));
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    if (!internal_reset() || cycle < 3) begin
      return;
    end
    if (differs(3000, {cfg_in_ready, cfg_out_valid, req_ready}, '0)) begin
      error($sformatf("cfg_in_ready %0d, cfg_out_valid %0d, req_ready %h in reset", cfg_in_ready,
                      cfg_out_valid, req_ready));
    end
  endfunction

  function automatic void sample_reads();
    logic [63:0] later;
    logic [63:0] clear_cycle_events;

    for (int index = 0; index < answers.size(); index++) begin
      if (answers[index].sample_cycle != cycle) begin
        continue;
      end
      answers[index].data = model[answers[index].address];
      if (!answers[index].after_clear) begin
        continue;
      end

      // A write with data in cycle t clears at Et+6, which merges the events
      // of cycle t+5. Events from t+6 on are merged after it.
      clear_cycle_events = event_history[(answers[index].clear_cycle + 5) % HISTORY];
      later              = '0;
      for (int event_cycle = answers[index].clear_cycle + 6; event_cycle <= cycle - 2; event_cycle++) begin
        later |= event_history[event_cycle % HISTORY];
      end
      answers[index].kept  = answers[index].clear_mask & clear_cycle_events;
      answers[index].quiet = answers[index].clear_mask & ~clear_cycle_events & ~later;
    end
  endfunction

  function automatic void check_down_read(answer_t answer, logic [31:0] value);
    logic [31:0] kept;
    logic [31:0] quiet;
    logic [31:0] mask;
    string       name;

    name  = register_name(answer.address);
    kept  = answer.address == REG_DOWN_HI ? answer.kept[63:32] : answer.kept[31:0];
    quiet = answer.address == REG_DOWN_HI ? answer.quiet[63:32] : answer.quiet[31:0];
    mask  = answer.address == REG_DOWN_HI ? answer.clear_mask[63:32] : answer.clear_mask[31:0];

    checks++;
    if ((value & quiet) != 0) begin
      error($sformatf("%s read %h after a clear of %h: bits %h with no setting event since the clear are still set",
                      name, value, mask, value & quiet));
    end
    checks++;
    if ((value & kept) != kept) begin
      error($sformatf("%s read %h after a clear of %h: bits %h set in the clear's cycle were cleared",
                      name, value, mask, kept & ~value));
    end
    if (answer.scripted) begin
      checks++;
      if (kept != script_kept) begin
        error($sformatf("scripted events in the clear's cycle hit %h, meant %h", kept, script_kept));
      end
    end
  endfunction

  function automatic void take_answer();
    logic [31:0] expected;
    bit          expected_last;
    string       what;

    if (!(cfg_out_valid && cfg_out_ready)) begin
      return;
    end
    checks++;
    if (answers.size() == 0) begin
      error($sformatf("answer word %h with no packet waiting", cfg_out_data));
      return;
    end

    what = $sformatf("answer to opcode %0d at %h", answers[0].header[31:28], answers[0].header[15:0]);
    if (answer_index == 0) begin
      expected      = answers[0].header;
      expected_last = !answers[0].has_data;
    end
    else begin
      expected      = answers[0].data;
      expected_last = 1'b1;
      what          = $sformatf("REG_READ %s", register_name(answers[0].address));
      if (answers[0].header[31:28] == OP_LOCAL_READ) begin
        what = $sformatf("LOCAL_READ %0d", answers[0].header[15:0]);
      end
    end

    checks++;
    if (cfg_out_data != expected || cfg_out_last != expected_last) begin
      error($sformatf("%s: word %0d is %h last %0d, expected %h last %0d", what, answer_index, cfg_out_data,
                      cfg_out_last, expected, expected_last));
    end
    if (answer_index == 1 && answers[0].after_clear) begin
      check_down_read(answers[0], cfg_out_data);
    end

    if (cfg_out_last) begin
      answers.pop_front();
      answer_index = 0;
    end
    else begin
      answer_index++;
    end
  endfunction

  // Round-robin grants
  function automatic void run_intake();
    logic [3:0]  requesting;
    logic [3:0]  expected;
    logic [39:0] word;
    int          local_port;

    reroute_events = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      expected = '0;
      for (int port = 0; port < 4; port++) begin
        requesting[port] = holding[4 * pipe + port];
      end
      if (requesting != 0) begin
        for (int distance = 0; distance < 4; distance++) begin
          local_port = (int'(pointer[pipe]) + distance) % 4;
          if (requesting[local_port]) begin
            break;
          end
        end
        expected[local_port]            = 1'b1;
        pointer[pipe]                   = 2'(local_port + 1);
        holding[4 * pipe + local_port]  = 1'b0;
        word                            = holding_word[4 * pipe + local_port];
        if (word[REQUEST_REROUTE]) begin
          reroute_events[word[REQUEST_DEAD_PORT +: 6]] = 1'b1;
        end
      end
      if (cycle >= 3 && differs(4000 + pipe, grant[pipe], expected)) begin
        error($sformatf("pipe %0d grants %b, expected %b", pipe, grant[pipe], expected));
      end
    end
  endfunction

  function automatic void drive_stream();
    packet_t packet;

    cfg_out_ready = 1'b1;
    if (packets.size() == 0) begin
      cfg_in_valid = 1'b0;
      cfg_in_last  = 1'b0;
      cfg_in_data  = random_word();
      return;
    end

    packet       = packets[0];
    cfg_in_valid = 1'b1;
    cfg_in_data  = word_index == 0 ? {packet.opcode, 12'd0, packet.address} : packet.data[word_index - 1];
    cfg_in_last  = word_index == packet.length - 1;
    if (!cfg_in_ready) begin
      return;
    end

    if (word_index == 0) begin
      header_accepted(packet);
    end
    if (cfg_in_last) begin
      packet_accepted(packet);
      packets.pop_front();
      word_index = 0;
    end
    else begin
      word_index++;
    end
  endfunction

  function automatic void drive_requests();
    int t;

    t = script_write_cycle;
    for (int port = 0; port < PORTS; port++) begin
      if (!offer[port] && traffic_on && random_percent(request_percent)) begin
        offer[port]      = 1'b1;
        offer_word[port] = random_request(random_percent(reroute_percent), 6'(random_word()));
      end
      if (script_on && t >= 0 && cycle == t + 3 && port == script_port_early) begin
        offer[port]      = 1'b1;
        offer_word[port] = random_request(1'b1, 6'(script_reroute_early));
      end
      if (script_on && t >= 0 && cycle == t + 4 && port == script_port_late) begin
        offer[port]      = 1'b1;
        offer_word[port] = random_request(1'b1, 6'(script_reroute_late));
      end

      req_valid[port]          = offer[port];
      req_data[40 * port +: 40] = offer[port] ? offer_word[port] : 40'(random_word());
      if (offer[port] && req_ready[port]) begin
        holding[port]      = 1'b1;
        holding_word[port] = offer_word[port];
        offer[port]        = 1'b0;
      end
      else if (offer[port] && script_on && !traffic_on) begin
        error($sformatf("scripted request on port %0d not taken", port));
      end
    end
  endfunction

  function automatic void drive_status();
    int t;

    t     = script_write_cycle;
    alive = ~forced_dead;
    if (traffic_on) begin
      for (int port = 0; port < 64; port++) begin
        if (random_below(1000) < dead_per_mille) begin
          alive[port] = 1'b0;
        end
      end
    end
    if (script_on && t >= 0 && cycle == t + 4) begin
      alive[script_status_early] = 1'b0;
    end
    if (script_on && t >= 0 && cycle == t + 5) begin
      alive[script_status_late] = 1'b0;
    end
    for (int port = 0; port < 64; port++) begin
      xbar_status[8 * port +: 8] = {7'(random_word()), alive[port]};
    end
  endfunction

  function automatic void drive_reset();
    rst_n = !(cycle >= reset_start && cycle < reset_start + reset_length);
  endfunction

  // The work of a cycle runs once here, not inlined into every case, which
  // keeps the generated C++ small. The cases wait for the event and so act
  // after the checks and drives of each falling edge.
  event stepped;

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      error("cycle limit reached");
      $fatal(1, "cycle limit");
    end
    update_model();
    check_copies();
    check_reset_outputs();
    sample_reads();
    take_answer();
    run_intake();
    drive_stream();
    drive_requests();
    drive_status();
    drive_reset();
    event_history[cycle % HISTORY] = ~alive | reroute_events;
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  function automatic bit ports_busy();
    for (int port = 0; port < PORTS; port++) begin
      if (offer[port] || holding[port]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic run_until_idle();
    int start;
    start = cycle;
    while (packets.size() > 0 || answers.size() > 0 || (!traffic_on && ports_busy())) begin
      step();
      if (cycle - start > 2000) begin
        error($sformatf("%0d packets and %0d answers still waiting", packets.size(), answers.size()));
        $fatal(1, "stream stalled");
      end
    end
  endtask

  task automatic wait_for_sweep();
    int start;
    start = cycle;
    step();
    while (!cfg_in_ready) begin
      step();
      if (cycle - start > 400) begin
        error("cfg_in_ready does not rise after reset");
        $fatal(1, "no sweep end");
      end
    end
  endtask

  function automatic void shuffle(ref logic [7:0] list [WRITABLE]);
    logic [7:0] swap;
    int         other;
    for (int index = WRITABLE - 1; index > 0; index--) begin
      other       = random_below(index + 1);
      swap        = list[index];
      list[index] = list[other];
      list[other] = swap;
    end
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Write and read-back pairs
  task automatic register_writes();
    logic [7:0] order [WRITABLE];

    phase = "register writes";
    order = WRITABLE_REGISTERS;
    repeat (8) begin
      shuffle(order);
      foreach (order[index]) begin
        queue_write(order[index], fresh_value(order[index], 1'b0));
        queue_read(order[index]);
      end
    end
    run_until_idle();

    // Writes, then reads
    foreach (order[index]) begin
      queue_write(order[index], fresh_value(order[index], 1'b0));
    end
    for (int index = 0; index < READABLE; index++) begin
      queue_read(READABLE_REGISTERS[index]);
    end
    run_until_idle();
  endtask

  // Error packets and table accesses
  task automatic error_packets();
    logic [7:0] address;
    logic [4:0] router;

    phase = "packets with errors";
    repeat (3) begin
      for (int index = 0; index < COPIED; index++) begin
        address = COPIED_REGISTERS[index];
        packets.push_back(make_packet(OP_REG_WRITE, {8'h01, address}, 2, fresh_value(address, 1'b0)));
        packets.push_back(make_packet(OP_REG_WRITE, 16'(address), 3, fresh_value(address, 1'b0)));
        packets.push_back(make_packet(OP_REG_WRITE, 16'(address), 1, 32'd0));
        packets.push_back(make_packet(OP_UNKNOWN, 16'(address), 2, fresh_value(address, 1'b0)));
        packets.push_back(make_packet(OP_REG_WRITE, 16'(REG_ID), 2, fresh_value(address, 1'b0)));
        packets.push_back(make_packet(OP_REG_WRITE, 16'h000B + 16'(index), 2, fresh_value(address, 1'b0)));
        router = 5'(address);
        packets.push_back(make_packet(OP_LOCAL_WRITE, 16'(router), 2, random_word()));
        queue_read(address);
        packets.push_back(make_packet(OP_LOCAL_READ, 16'(router), 1, 32'd0));
      end
      run_until_idle();
    end
  endtask

  // SEED writes
  task automatic seed_writes();
    phase = "seed writes";
    queue_write(REG_SEED, 32'd0);
    queue_read(REG_SEED);
    repeat (8) begin
      queue_write(REG_SEED, fresh_value(REG_SEED, 1'b0));
      queue_read(REG_SEED);
    end
    queue_write(REG_SEED, 32'hFFFF_FFFF);
    queue_write(REG_SEED, 32'h8000_0000);
    queue_read(REG_SEED);
    run_until_idle();
  endtask

  // Reset with rst_n falling in cycle t+offset of a write. A one-cycle pulse
  // gives a single reset edge, so a strobe register without reset would
  // carry a write across it.
  task automatic reset_during_write(int offset, int length, logic [7:0] address);
    packet_t    packet;
    logic [7:0] filler;

    phase = $sformatf("reset at t%0d, %0d-cycle pulse, %s write", offset, length, register_name(address));
    if (offset >= 0) begin
      phase = $sformatf("reset at t+%0d, %0d-cycle pulse, %s write", offset, length, register_name(address));
    end

    // Registers off reset values
    for (int index = 0; index < WRITABLE; index++) begin
      filler = WRITABLE_REGISTERS[index];
      if ((model[filler] & field_mask(filler)) == reset_value(filler)) begin
        queue_write(filler, fresh_value(filler, 1'b1));
      end
    end
    run_until_idle();

    packet            = make_packet(OP_REG_WRITE, 16'(address), 2, fresh_value(address, 1'b1));
    packet.with_reset = 1'b1;
    reset_offset      = offset;
    reset_cycles      = length;
    reset_planned     = 1'b1;
    packets.push_back(packet);
    while (reset_planned) begin
      step();
    end
    wait_for_sweep();

    for (int index = 0; index < READABLE; index++) begin
      queue_read(READABLE_REGISTERS[index]);
    end
    run_until_idle();
  endtask

  task automatic reset_cases();
    for (int index = 0; index < WRITABLE; index++) begin
      for (int offset = -1; offset <= 6; offset++) begin
        reset_during_write(offset, 1, WRITABLE_REGISTERS[index]);
        reset_during_write(offset, 3, WRITABLE_REGISTERS[index]);
      end
    end
  endtask

`ifdef FINAL_DROP
  function automatic int pick_port(logic [63:0] taken, int base);
    int port;
    do begin
      port = base + random_below(32);
    end while (taken[port]);
    return port;
  endfunction

  // Events around a DOWN clear
  task automatic down_clear_cycle(bit high);
    logic [63:0] taken;
    logic [31:0] mask;
    int          chosen [5];
    int          base;
    int          kept_outside;
    packet_t     write;
    packet_t     read;

    phase = $sformatf("down latch clear cycle, %s", high ? "DOWN_HI" : "DOWN_LO");
    base  = high ? 32 : 0;

    // Whole half set
    forced_dead = high ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
    step();
    forced_dead = '0;
    run_cycles(4);

    // Ports for each role
    taken = '0;
    for (int role = 0; role < 5; role++) begin
      chosen[role]        = pick_port(taken, base);
      taken[chosen[role]] = 1'b1;
    end
    script_status_early  = chosen[0];
    script_status_late   = chosen[1];
    script_reroute_early = chosen[2];
    script_reroute_late  = chosen[3];
    kept_outside         = chosen[4];
    script_port_early    = random_below(PORTS);
    do begin
      script_port_late = random_below(PORTS);
    end while (script_port_late == script_port_early);

    // Clear mask and the bits it must leave set
    mask                                    = random_word() | 32'(taken[base +: 32]);
    mask[kept_outside - base]               = 1'b0;
    script_kept                             = '0;
    script_kept[script_status_late - base]  = 1'b1;
    script_kept[script_reroute_late - base] = 1'b1;

    // Write and the read right after it
    write              = make_packet(OP_REG_WRITE, 16'(high ? REG_DOWN_HI : REG_DOWN_LO), 2, mask);
    write.scripted     = 1'b1;
    read               = make_packet(OP_REG_READ, 16'(high ? REG_DOWN_HI : REG_DOWN_LO), 1, 32'd0);
    read.after_clear   = 1'b1;
    read.scripted      = 1'b1;
    script_write_cycle = -1;
    script_on          = 1'b1;
    packets.push_back(write);
    packets.push_back(read);
    run_until_idle();

    script_on = 1'b0;
    run_cycles(4);
  endtask

  // DOWN writes under traffic
  task automatic down_traffic();
    logic [7:0] address;
    packet_t    read;
    int         choice;

    phase      = "down latch traffic";
    traffic_on = 1'b1;
    repeat (200) begin
      choice = random_below(100);
      if (choice < 65) begin
        address          = random_percent(50) ? REG_DOWN_HI : REG_DOWN_LO;
        read             = make_packet(OP_REG_READ, 16'(address), 1, 32'd0);
        read.after_clear = 1'b1;
        queue_write(address, random_percent(10) ? 32'd0 : random_word());
        packets.push_back(read);
      end
      else if (choice < 80) begin
        queue_read(random_percent(50) ? REG_DOWN_HI : REG_DOWN_LO);
      end
      else begin
        address = COPIED_REGISTERS[random_below(6)];
        queue_write(address, fresh_value(address, 1'b0));
        queue_read(address);
      end
      run_until_idle();
    end
    traffic_on = 1'b0;
    run_until_idle();
    run_cycles(8);
  endtask

  // LFSRs step with lookups
  task automatic down_latch_cases();
    phase        = "down latch setup";
    lfsr_checked = 1'b0;
    queue_write(REG_CTRL, 32'd1);
    run_until_idle();
    run_cycles(4);
    for (int round = 0; round < 8; round++) begin
      down_clear_cycle(round % 2 == 1);
    end
    down_traffic();
  endtask
`endif

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0) begin
      random_state = 1;
    end

    req_valid     = '0;
    req_data      = '0;
    cfg_in_valid  = 1'b0;
    cfg_in_last   = 1'b0;
    cfg_in_data   = '0;
    cfg_out_ready = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    xbar_status   = {64{8'h01}};
    foreach (event_history[index]) begin
      event_history[index] = '0;
    end
    flush_for_reset();

    phase = "reset";
    wait_for_sweep();

    register_writes();
    error_packets();
    seed_writes();
    reset_cases();
`ifdef FINAL_DROP
    down_latch_cases();
`endif

    phase = "end";
    if (errors > 0) begin
      $display("FAIL rce_copy_tb: %0d errors, %0d checks", errors, checks);
      $fatal(1, "errors");
    end
    $display("PASS rce_copy_tb: %0d checks in %0d cycles", checks, cycle);
    $finish;
  end

endmodule
