// -----------------------------------------------------------------------------
// rce_pipe_config.sv : a pipe's copy of the configuration registers
// -----------------------------------------------------------------------------
module rce_pipe_config
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register writes from the table bus register
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [31:0] register_data,

  // Fields
  output logic [1:0]  engine_base,
  output logic [8:0]  my_group,
  output logic [4:0]  my_router,
  output logic [5:0]  terminal_base,
  output logic [63:0] global_mask,
  output logic [5:0]  nonmin_bias,
  output logic [1:0]  random_hops,
  output logic [31:0] seed,
  output logic        seed_load,

  // Read-back
  input  logic [7:0]  read_address,
  output logic [31:0] read_value
);

  logic        engine_write;
  logic        location_write;
  logic        terminal_write;
  logic        global_low_write;
  logic        global_high_write;
  logic        routing_write;
  logic        seed_write;
  logic        engine_clock;
  logic        location_clock;
  logic        terminal_clock;
  logic        global_low_clock;
  logic        global_high_clock;
  logic        routing_clock;
  logic [31:0] global_low;
  logic [31:0] global_high;

  // Write strobes
  assign engine_write      = register_write & (register_address == REG_ENGINE);
  assign location_write    = register_write & (register_address == REG_LOCATION);
  assign terminal_write    = register_write & (register_address == REG_TERMINAL);
  assign global_low_write  = register_write & (register_address == REG_GLOBAL_LO);
  assign global_high_write = register_write & (register_address == REG_GLOBAL_HI);
  assign routing_write     = register_write & (register_address == REG_ROUTING);
  assign seed_write        = register_write & (register_address == REG_SEED);

  // ENGINE
  rce_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_write | rst),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      engine_base <= '0;
    end else begin
      engine_base <= register_data[1:0];
    end
  end

  // LOCATION
  rce_clock_gate u_location_gate (
    .clk         (clk),
    .enable      (location_write | rst),
    .test_enable (scan_en),
    .gated_clock (location_clock)
  );

  always_ff @(posedge location_clock) begin
    if (rst) begin
      my_group  <= '0;
      my_router <= '0;
    end else begin
      my_group  <= register_data[8:0];
      my_router <= register_data[20:16];
    end
  end

  // TERMINAL
  rce_clock_gate u_terminal_gate (
    .clk         (clk),
    .enable      (terminal_write | rst),
    .test_enable (scan_en),
    .gated_clock (terminal_clock)
  );

  always_ff @(posedge terminal_clock) begin
    if (rst) begin
      terminal_base <= '0;
    end else begin
      terminal_base <= register_data[5:0];
    end
  end

  // GLOBAL_LO and GLOBAL_HI
  rce_clock_gate u_global_low_gate (
    .clk         (clk),
    .enable      (global_low_write | rst),
    .test_enable (scan_en),
    .gated_clock (global_low_clock)
  );

  always_ff @(posedge global_low_clock) begin
    if (rst) begin
      global_low <= '0;
    end else begin
      global_low <= register_data;
    end
  end

  rce_clock_gate u_global_high_gate (
    .clk         (clk),
    .enable      (global_high_write | rst),
    .test_enable (scan_en),
    .gated_clock (global_high_clock)
  );

  always_ff @(posedge global_high_clock) begin
    if (rst) begin
      global_high <= '0;
    end else begin
      global_high <= register_data;
    end
  end

  assign global_mask = {global_high, global_low};

  // ROUTING
  rce_clock_gate u_routing_gate (
    .clk         (clk),
    .enable      (routing_write | rst),
    .test_enable (scan_en),
    .gated_clock (routing_clock)
  );

  always_ff @(posedge routing_clock) begin
    if (rst) begin
      nonmin_bias <= '0;
      random_hops <= '0;
    end else begin
      nonmin_bias <= register_data[5:0];
      random_hops <= register_data[9:8];
    end
  end

  // SEED reload
  // The seed is read only when the LFSR reloads, two edges after the write,
  // and the bus data register holds the written word until the next
  // packet's bus access, which comes later. So the seed needs no copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_load <= 1'b0;
    end else begin
      seed_load <= seed_write;
    end
  end

  assign seed = register_data;

  // Read-back, used in pipe 0 only
  always_comb begin
    case (read_address)
      REG_ENGINE:    read_value = {30'd0, engine_base};
      REG_LOCATION:  read_value = {11'd0, my_router, 7'd0, my_group};
      REG_TERMINAL:  read_value = {26'd0, terminal_base};
      REG_GLOBAL_LO: read_value = global_low;
      REG_GLOBAL_HI: read_value = global_high;
      REG_ROUTING:   read_value = {22'd0, random_hops, 2'd0, nonmin_bias};
      default:       read_value = '0;
    endcase
  end

endmodule
