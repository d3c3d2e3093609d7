// -----------------------------------------------------------------------------
// rce_status_gather.sv : status copy, candidate gather and score
// -----------------------------------------------------------------------------
module rce_status_gather
  import rce_pkg::*;
#(
  parameter  int NONMIN_CANDIDATES = 4,
  parameter  int PIPE              = 0,
  localparam int SLOTS             = MINIMAL_EXITS + NONMIN_CANDIDATES,
  localparam int DRAWS             = NONMIN_CANDIDATES - 2,
  localparam int DRAW_SLOTS        = (DRAWS > 0) ? DRAWS : 1
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic [STATUS_BUS_BITS-1:0]              status_bus,
  input  logic [1:0]                              engine_base,
  input  logic [5:0]                              terminal_base,
  input  logic [SWITCH_PORTS-1:0]                 global_mask,
  input  logic [5:0]                              nonmin_bias,
  input  logic [1:0]                              random_hops,

  input  logic [1:0]                              intake_port,
  input  logic                                    intake_reroute,
  input  logic [PORT_BITS-1:0]                    intake_dead_port,

  input  logic                                    lookup_valid,
  input  logic [1:0]                              lookup_port,
  input  logic [1:0]                              lookup_cur_vc,
  input  logic                                    lookup_reroute,
  input  logic [PORT_BITS-1:0]                    lookup_dead_port,
  input  logic [7:0]                              lookup_tag,
  input  logic                                    lookup_in_group,
  input  logic [63:0]                             lookup_entry,
  input  logic                                    candidate_found,
  input  logic [PORT_BITS-1:0]                    candidate_port,

  output logic [SWITCH_PORTS-1:0]                 qualify,
  output logic [COST_BITS-1:0][SWITCH_PORTS-1:0]  cost_plane,
  input  logic                                    draw_found,
  input  logic [DRAW_SLOTS-1:0][PORT_BITS-1:0]    draw_port,
  input  logic [DRAW_SLOTS-1:0][COST_BITS-1:0]    draw_cost,

  output logic                                    select_valid,
  output logic [1:0]                              select_port,
  output logic [1:0]                              select_cur_vc,
  output logic [7:0]                              select_tag,
  output logic                                    select_in_group,
  output logic                                    select_source,
  output logic [SLOTS-1:0]                        select_usable,
  output logic [SLOTS-1:0][SCORE_BITS-1:0]        select_score,
  output logic [SLOTS-1:0][PORT_BITS-1:0]         select_exit_port,
  output logic [EXITS-1:0]                        select_global,
  output logic                                    parity_error
);

  logic [STATUS_BUS_BITS-1:0]              status_copy;
  logic [SWITCH_PORTS-1:0]                 alive;
  logic [PORT_BITS-1:0]                    intake_own;
  logic [SWITCH_PORTS-1:0]                 intake_own_hit;
  logic [SWITCH_PORTS-1:0]                 intake_dead_hit;
  logic [SWITCH_PORTS-1:0]                 draw_allowed;
  logic [PORT_BITS-1:0]                    own_port;
  logic                                    parity_bad;
  logic                                    entry_good;
  logic                                    route_on;
  logic                                    terminal_in;
  logic                                    local_in;
  logic                                    source;
  logic [SLOTS-1:0]                        slot_usable;
  logic [SLOTS-1:0][SCORE_BITS-1:0]        slot_score;
  logic [SLOTS-1:0][PORT_BITS-1:0]         slot_port;
  logic [EXITS-1:0]                        slot_global;
  logic                                    stage_clock;

  // Score
  // The score (cost+1)*hops+bias is formed as cost*hops+(hops+bias), so that
  // the late cost meets a sum formed alongside it.
  function automatic logic [SCORE_BITS-1:0] weigh(input logic [COST_BITS-1:0] cost,
                                                  input logic [1:0]           hops,
                                                  input logic [5:0]           bias);
    logic [SCORE_BITS-1:0] once;
    logic [SCORE_BITS-1:0] twice;
    logic [SCORE_BITS-1:0] early;
    once  = hops[0] ? SCORE_BITS'(cost) : '0;
    twice = hops[1] ? SCORE_BITS'(cost) << 1 : '0;
    early = SCORE_BITS'(hops) + SCORE_BITS'(bias);
    return once + twice + early;
  endfunction

  // Status copy
  // The copy loads every cycle, so in the gather stage of a lookup granted in
  // cycle g it holds the pins of cycle g.
  always_ff @(posedge clk) begin
    status_copy <= status_bus;
  end

  for (genvar port = 0; port < SWITCH_PORTS; port++) begin : g_status
    assign alive[port] = status_copy[STATUS_BITS*port + STATUS_ALIVE];
    for (genvar position = 0; position < COST_BITS; position++) begin : g_cost
      assign cost_plane[position][port] = status_copy[STATUS_BITS*port + position];
    end
  end

  // Ports a random draw may take
  // The global mask and the decoded own and dead ports are combined in the
  // table stage, which keeps the 64-bit decode and the configuration wires
  // off the random draw path.
  assign intake_own      = {engine_base, 2'(PIPE), intake_port};
  assign intake_own_hit  = SWITCH_PORTS'(1) << intake_own;
  assign intake_dead_hit = intake_reroute ? SWITCH_PORTS'(1) << intake_dead_port : '0;

  always_ff @(posedge clk) begin
    draw_allowed <= global_mask & ~intake_own_hit & ~intake_dead_hit;
  end

  assign qualify  = alive & draw_allowed;
  assign own_port = {engine_base, 2'(PIPE), lookup_port};

  // Entry checks
  assign parity_bad = ^lookup_entry;
  assign entry_good = lookup_entry[ENTRY_VALID] & ~parity_bad;
  assign route_on   = entry_good & ~lookup_in_group;

  // Source router, or arrival on a local link
  assign terminal_in = PORT_BITS'(own_port - terminal_base) < PORT_BITS'(16);
  assign local_in    = ~terminal_in & ~global_mask[own_port];
  assign source      = terminal_in & (lookup_cur_vc == 2'd0);

  // Table slots, with the in-group candidate in slot 0
  for (genvar slot = 0; slot < EXITS; slot++) begin : g_exit
    logic [EXIT_BITS-1:0]    exit_field;
    logic [1:0]              hops;
    logic [PORT_BITS-1:0]    port;
    logic [SWITCH_PORTS-1:0] onehot;
    logic                    port_alive;
    logic                    port_excluded;
    logic                    port_open;
    logic                    port_global;
    logic [COST_BITS-1:0]    cost;
    logic                    window_empty;
    logic                    exit_usable;

    assign exit_field = lookup_entry[EXIT_BITS*slot +: EXIT_BITS];
    assign hops       = exit_field[EXIT_HOPS_LSB +: 2];

    if (slot == 0) begin : g_candidate
      assign port = lookup_in_group ? candidate_port : exit_field[PORT_BITS-1:0];
    end
    else begin : g_table
      assign port = exit_field[PORT_BITS-1:0];
    end

    // One-hot gather
    assign onehot      = SWITCH_PORTS'(1) << port;
    assign port_alive  = |(onehot & alive);
    assign port_global = |(onehot & global_mask);
    for (genvar position = 0; position < COST_BITS; position++) begin : g_cost
      assign cost[position] = |(onehot & cost_plane[position]);
    end

    assign port_excluded = (port == own_port) | (lookup_reroute & (port == lookup_dead_port));
    assign port_open     = port_alive & ~port_excluded;

    // Only a minimal slot checks its VC window, because non-minimal routing
    // is on only for cur_vc 0 and 1, where no window is empty.
    if (slot < MINIMAL_EXITS) begin : g_window
      assign window_empty = port_global & (lookup_cur_vc == 2'd3);
    end
    else begin : g_no_window
      assign window_empty = 1'b0;
    end

    // After its local hop a request leaves the group on a global port. The
    // in-group candidate does not take this term, so the destination group
    // keeps its one local hop.
    assign exit_usable = route_on & (hops != 2'd0) & exit_field[EXIT_ALIVE] & port_open & ~window_empty
                       & (port_global | ~local_in);

    if (slot == 0) begin : g_candidate_usable
      assign slot_usable[slot] = lookup_in_group ? candidate_found & port_open : exit_usable;
    end
    else begin : g_table_usable
      assign slot_usable[slot] = exit_usable;
    end

    assign slot_score[slot]  = weigh(cost, hops, (slot < MINIMAL_EXITS) ? 6'd0 : nonmin_bias);
    assign slot_port[slot]   = port;
    assign slot_global[slot] = port_global;
  end

  // Random slots, with no VC window check for the same reason
  for (genvar draw = 0; draw < DRAWS; draw++) begin : g_random
    assign slot_usable[EXITS+draw] = route_on & draw_found & (random_hops != 2'd0);
    assign slot_score[EXITS+draw]  = weigh(draw_cost[draw], random_hops, nonmin_bias);
    assign slot_port[EXITS+draw]   = draw_port[draw];
  end

  // Gather register
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      parity_error <= 1'b0;
    end
    else begin
      select_valid <= lookup_valid;
      parity_error <= lookup_valid & ~lookup_in_group & parity_bad;
    end
  end

  rce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    select_port      <= lookup_port;
    select_cur_vc    <= lookup_cur_vc;
    select_tag       <= lookup_tag;
    select_in_group  <= lookup_in_group;
    select_source    <= source;
    select_usable    <= slot_usable;
    select_exit_port <= slot_port;
    select_global    <= slot_global;
  end

  // Score registers, a minimal score taking one bit less
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_score
    localparam int WIDTH = (slot < MINIMAL_EXITS) ? SCORE_BITS - 1 : SCORE_BITS;

    logic [WIDTH-1:0] stored;

    always_ff @(posedge stage_clock) begin
      stored <= slot_score[slot][WIDTH-1:0];
    end

    assign select_score[slot] = SCORE_BITS'(stored);
  end

endmodule
