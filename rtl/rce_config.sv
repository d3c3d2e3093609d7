// -----------------------------------------------------------------------------
// rce_config.sv : configuration decoder, registers, sweep and table bus
// -----------------------------------------------------------------------------
module rce_config
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Configuration streams
  input  logic        cfg_in_valid,
  input  logic        cfg_in_last,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic        cfg_out_last,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,

  // Register fields
  output logic        request_enable_next,
  output logic [1:0]  engine_base,
  output logic [8:0]  my_group,
  output logic [4:0]  my_router,
  output logic [5:0]  terminal_base,
  output logic [63:0] global_mask,
  output logic [5:0]  nonmin_bias,
  output logic [1:0]  random_hops,
  output logic [31:0] seed,
  output logic        seed_load,
  input  logic        parity_error,

  // Table bus
  output logic        table_request,
  output logic        table_write,
  output logic        table_local,
  output logic        table_sweep,
  output logic [8:0]  table_address,
  output logic [63:0] table_write_data,
  output logic [1:0]  table_pipe,
  input  logic [63:0] table_read_data
);

  // The commit lands register writes in cycle t+4 after the last word in
  // cycle t, later than the select of any lookup granted up to cycle t.
  // Table read data returns three cycles after the request.
  localparam logic [2:0] COMMIT_STEP = 3'd2;
  localparam logic [2:0] RETURN_STEP = 3'd6;

  // Input stream
  logic        accept;
  logic        receiving;
  logic        receiving_next;
  logic        input_ready;
  logic [1:0]  word_index;

  // Packet
  logic        header_accept;
  logic        header_clock;
  logic [3:0]  opcode;
  logic [15:0] address;
  logic        low_accept;
  logic        low_enable;
  logic        low_clock;
  logic        high_accept;
  logic        high_enable;
  logic        high_clock;
  logic [31:0] packet_low;
  logic [31:0] packet_high;

  // Decode and execution
  logic        opcode_known;
  logic [1:0]  expected_last_index;
  logic        register_mapped;
  logic        address_ok;
  logic [3:0]  result;
  logic        result_ok;
  logic        executing;
  logic [2:0]  step;
  logic        step_commit;
  logic        step_return;
  logic        commit;
  logic        table_operation;
  logic        table_read_operation;
  logic        table_commit;
  logic        register_write;
  logic        register_read_sample;
  logic        table_read_sample;
  logic [31:0] register_value;

  // Answer
  logic        answer_start;
  logic        answer_done;
  logic [1:0]  answer_last_index;
  logic [1:0]  answer_index;
  logic [1:0]  next_index;
  logic [31:0] next_word;
  logic        output_valid;
  logic        output_taken;
  logic        output_load;
  logic        output_clock;

  // Registers
  logic        ctrl_write;
  logic        engine_write;
  logic        location_write;
  logic        terminal_write;
  logic        global_low_write;
  logic        global_high_write;
  logic        routing_write;
  logic        seed_write;
  logic        status_clear;
  logic        ctrl_clock;
  logic        engine_clock;
  logic        location_clock;
  logic        terminal_clock;
  logic        global_low_clock;
  logic        global_high_clock;
  logic        routing_clock;
  logic        seed_clock;
  logic        ctrl_enable;
  logic [31:0] global_low;
  logic [31:0] global_high;
  logic        ctrl_enable_next;
  logic        parity_flag;

  // Sweep
  logic        sweep_active;
  logic [7:0]  sweep_next_address;
  logic        sweep_done;
  logic        sweep_done_next;

  // ---------------------------------------------------------------------------
  // Input stream
  // ---------------------------------------------------------------------------

  assign accept       = cfg_in_valid & cfg_in_ready;
  assign cfg_in_ready = input_ready & ~reset;

  // A packet runs from its header to the first word with cfg_in_last.
  assign receiving_next = (receiving & ~(accept & cfg_in_last)) | answer_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving   <= 1'b1;
      input_ready <= 1'b0;
    end else begin
      receiving   <= receiving_next;
      input_ready <= receiving_next & sweep_done_next;
    end
  end

  // Index of the next word, held on the last word and saturated at 3
  always_ff @(posedge clk) begin
    if (reset | answer_done) begin
      word_index <= 2'd0;
    end else if (accept & ~cfg_in_last & (word_index != 2'd3)) begin
      word_index <= word_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet registers
  // ---------------------------------------------------------------------------

  // Header
  assign header_accept = accept & (word_index == 2'd0);

  rce_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    opcode     <= cfg_in_data[31:28];
    table_pipe <= cfg_in_data[27:26];
    address    <= cfg_in_data[15:0];
  end

  // Data words of a write, or the result of a read
  assign low_accept  = accept & (word_index == 2'd1);
  assign high_accept = accept & (word_index == 2'd2);
  assign low_enable  = reset | low_accept | register_read_sample | table_read_sample;
  assign high_enable = reset | high_accept | table_read_sample;

  rce_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  rce_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  always_ff @(posedge low_clock) begin
    if (reset) begin
      packet_low <= '0;
    end else if (register_read_sample) begin
      packet_low <= register_value;
    end else if (table_read_sample) begin
      packet_low <= table_read_data[31:0];
    end else begin
      packet_low <= cfg_in_data;
    end
  end

  always_ff @(posedge high_clock) begin
    if (reset) begin
      packet_high <= '0;
    end else if (table_read_sample) begin
      packet_high <= table_read_data[63:32];
    end else begin
      packet_high <= cfg_in_data;
    end
  end

  // Zero after reset, so the sweep also drives zero data.
  assign table_write_data = {packet_high, packet_low};

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address)
      {8'h00, REG_CTRL},
      {8'h00, REG_STATUS},
      {8'h00, REG_ENGINE},
      {8'h00, REG_LOCATION},
      {8'h00, REG_TERMINAL},
      {8'h00, REG_GLOBAL_LO},
      {8'h00, REG_GLOBAL_HI},
      {8'h00, REG_ROUTING},
      {8'h00, REG_SEED},
      {8'h00, REG_ID}: register_mapped = 1'b1;
      default:         register_mapped = 1'b0;
    endcase
  end

  always_comb begin
    opcode_known        = 1'b1;
    expected_last_index = 2'd0;
    address_ok          = 1'b0;
    case (opcode)
      OP_REG_WRITE: begin
        expected_last_index = 2'd1;
        address_ok          = register_mapped & (address[7:0] != REG_ID);
      end
      OP_REG_READ: begin
        address_ok          = register_mapped;
      end
      OP_ROUTE_WRITE: begin
        expected_last_index = 2'd2;
        address_ok          = (address < 16'(GROUPS));
      end
      OP_ROUTE_READ: begin
        address_ok          = (address < 16'(GROUPS));
      end
      OP_LOCAL_WRITE: begin
        expected_last_index = 2'd1;
        address_ok          = (address < 16'(ROUTERS));
      end
      OP_LOCAL_READ: begin
        address_ok          = (address < 16'(ROUTERS));
      end
      default: begin
        opcode_known        = 1'b0;
      end
    endcase
  end

  // Result codes in order of precedence
  always_comb begin
    if (~opcode_known) begin
      result = RESULT_BAD_OPCODE;
    end else if (word_index != expected_last_index) begin
      result = RESULT_BAD_LENGTH;
    end else if (~address_ok) begin
      result = RESULT_BAD_ADDRESS;
    end else begin
      result = RESULT_OK;
    end
  end

  assign result_ok = (result == RESULT_OK);

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      executing <= 1'b0;
      step      <= 3'd0;
    end else begin
      executing <= (executing & ~answer_start) | (accept & cfg_in_last);
      step      <= executing ? step + 3'd1 : 3'd0;
    end
  end

  assign step_commit = executing & (step == COMMIT_STEP);
  assign step_return = executing & (step == RETURN_STEP);

  assign table_operation      = (opcode >= OP_ROUTE_WRITE) & (opcode <= OP_LOCAL_READ);
  assign table_read_operation = (opcode == OP_ROUTE_READ) | (opcode == OP_LOCAL_READ);

  // A packet with an error writes nothing.
  assign commit               = step_commit & result_ok;
  assign table_commit         = commit & table_operation;
  assign register_write       = commit & (opcode == OP_REG_WRITE);
  assign register_read_sample = commit & (opcode == OP_REG_READ);
  assign table_read_sample    = step_return & table_read_operation;

  // A table answer waits for the access, and a table read for its data.
  assign answer_start = (step_commit & ~table_commit) | step_return;

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  always_comb begin
    answer_last_index = 2'd0;
    if (result_ok) begin
      case (opcode)
        OP_REG_READ:   answer_last_index = 2'd1;
        OP_LOCAL_READ: answer_last_index = 2'd1;
        OP_ROUTE_READ: answer_last_index = 2'd2;
        default:       answer_last_index = 2'd0;
      endcase
    end
  end

  assign cfg_out_valid = output_valid & ~reset;
  assign output_taken  = cfg_out_valid & cfg_out_ready;
  assign answer_done   = output_taken & cfg_out_last;
  assign output_load   = answer_start | (output_taken & ~cfg_out_last);
  assign next_index    = answer_start ? 2'd0 : answer_index + 2'd1;

  always_comb begin
    case (next_index)
      2'd0:    next_word = {opcode, table_pipe, 6'b000000, result, address};
      2'd1:    next_word = packet_low;
      default: next_word = packet_high;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      answer_index <= 2'd0;
      cfg_out_last <= 1'b0;
    end else begin
      output_valid <= (output_valid & ~answer_done) | answer_start;
      if (output_load) begin
        answer_index <= next_index;
        cfg_out_last <= (next_index == answer_last_index);
      end
    end
  end

  rce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      cfg_out_data <= '0;
    end else begin
      cfg_out_data <= next_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  // Write strobes of checked addresses
  assign ctrl_write        = register_write & (address[7:0] == REG_CTRL);
  assign engine_write      = register_write & (address[7:0] == REG_ENGINE);
  assign location_write    = register_write & (address[7:0] == REG_LOCATION);
  assign terminal_write    = register_write & (address[7:0] == REG_TERMINAL);
  assign global_low_write  = register_write & (address[7:0] == REG_GLOBAL_LO);
  assign global_high_write = register_write & (address[7:0] == REG_GLOBAL_HI);
  assign routing_write     = register_write & (address[7:0] == REG_ROUTING);
  assign seed_write        = register_write & (address[7:0] == REG_SEED);
  assign status_clear      = register_write & (address[7:0] == REG_STATUS) & packet_low[1];

  // CTRL
  rce_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | reset),
    .test_enable (scan_en),
    .gated_clock (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= packet_low[0];
    end
  end

  // ENGINE
  rce_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_write | reset),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      engine_base <= '0;
    end else begin
      engine_base <= packet_low[1:0];
    end
  end

  // LOCATION
  rce_clock_gate u_location_gate (
    .clk         (clk),
    .enable      (location_write | reset),
    .test_enable (scan_en),
    .gated_clock (location_clock)
  );

  always_ff @(posedge location_clock) begin
    if (reset) begin
      my_group  <= '0;
      my_router <= '0;
    end else begin
      my_group  <= packet_low[8:0];
      my_router <= packet_low[20:16];
    end
  end

  // TERMINAL
  rce_clock_gate u_terminal_gate (
    .clk         (clk),
    .enable      (terminal_write | reset),
    .test_enable (scan_en),
    .gated_clock (terminal_clock)
  );

  always_ff @(posedge terminal_clock) begin
    if (reset) begin
      terminal_base <= '0;
    end else begin
      terminal_base <= packet_low[5:0];
    end
  end

  // GLOBAL_LO and GLOBAL_HI
  rce_clock_gate u_global_low_gate (
    .clk         (clk),
    .enable      (global_low_write | reset),
    .test_enable (scan_en),
    .gated_clock (global_low_clock)
  );

  always_ff @(posedge global_low_clock) begin
    if (reset) begin
      global_low <= '0;
    end else begin
      global_low <= packet_low;
    end
  end

  rce_clock_gate u_global_high_gate (
    .clk         (clk),
    .enable      (global_high_write | reset),
    .test_enable (scan_en),
    .gated_clock (global_high_clock)
  );

  always_ff @(posedge global_high_clock) begin
    if (reset) begin
      global_high <= '0;
    end else begin
      global_high <= packet_low;
    end
  end

  assign global_mask = {global_high, global_low};

  // ROUTING
  rce_clock_gate u_routing_gate (
    .clk         (clk),
    .enable      (routing_write | reset),
    .test_enable (scan_en),
    .gated_clock (routing_clock)
  );

  always_ff @(posedge routing_clock) begin
    if (reset) begin
      nonmin_bias <= '0;
      random_hops <= '0;
    end else begin
      nonmin_bias <= packet_low[5:0];
      random_hops <= packet_low[9:8];
    end
  end

  // SEED
  rce_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_write | reset),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (reset) begin
      seed <= SEED_RESET;
    end else begin
      seed <= packet_low;
    end
  end

  // STATUS flag and SEED reload. A new parity error wins over a clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_flag <= 1'b0;
      seed_load   <= 1'b0;
    end else begin
      parity_flag <= parity_error | (parity_flag & ~status_clear);
      seed_load   <= seed_write;
    end
  end

  // Read mux
  always_comb begin
    case (address[7:0])
      REG_CTRL:      register_value = {31'd0, ctrl_enable};
      REG_STATUS:    register_value = {30'd0, parity_flag, sweep_done};
      REG_ENGINE:    register_value = {30'd0, engine_base};
      REG_LOCATION:  register_value = {11'd0, my_router, 7'd0, my_group};
      REG_TERMINAL:  register_value = {26'd0, terminal_base};
      REG_GLOBAL_LO: register_value = global_low;
      REG_GLOBAL_HI: register_value = global_high;
      REG_ROUTING:   register_value = {22'd0, random_hops, 2'd0, nonmin_bias};
      REG_SEED:      register_value = seed;
      REG_ID:        register_value = ENGINE_ID;
      default:       register_value = '0;
    endcase
  end

  // Port enable after this edge, outside reset, for the registered ready
  assign ctrl_enable_next    = ctrl_write ? packet_low[0] : ctrl_enable;
  assign request_enable_next = ctrl_enable_next & sweep_done_next;

  // ---------------------------------------------------------------------------
  // Clearing sweep and table bus
  // ---------------------------------------------------------------------------

  // The address resets to all ones so that the first sweep step gives zero.
  assign sweep_next_address = table_address[7:0] + 8'd1;

  // Done once the last sweep write has left the bus.
  assign sweep_done_next = ~sweep_active & ~table_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active  <= 1'b1;
      table_request <= 1'b0;
      table_write   <= 1'b0;
      table_local   <= 1'b0;
      table_sweep   <= 1'b0;
      table_address <= '1;
    end else if (sweep_active) begin
      sweep_active  <= (sweep_next_address != 8'hFF);
      table_request <= 1'b1;
      table_write   <= 1'b1;
      table_local   <= 1'b0;
      table_sweep   <= 1'b1;
      table_address <= {1'b0, sweep_next_address};
    end else begin
      table_request <= table_commit;
      table_sweep   <= 1'b0;
      if (table_commit) begin
        table_write   <= (opcode == OP_ROUTE_WRITE) | (opcode == OP_LOCAL_WRITE);
        table_local   <= (opcode == OP_LOCAL_WRITE) | (opcode == OP_LOCAL_READ);
        table_address <= address[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_done_next;
    end
  end

endmodule
