// -----------------------------------------------------------------------------
// rce_random_exit.sv : LFSR draws of random global exits
// -----------------------------------------------------------------------------
module rce_random_exit
  import rce_pkg::*;
#(
  parameter  int DRAWS      = 2,
  parameter  int PIPE       = 0,
  localparam int DRAW_SLOTS = (DRAWS > 0) ? DRAWS : 1
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic [31:0]                              seed,
  input  logic                                     seed_load,
  input  logic                                     step,
  input  logic [SWITCH_PORTS-1:0]                  qualify,
  input  logic [COST_BITS-1:0][SWITCH_PORTS-1:0]   cost_plane,
  output logic                                     draw_found,
  output logic [DRAW_SLOTS-1:0][PORT_BITS-1:0]     draw_port,
  output logic [DRAW_SLOTS-1:0][COST_BITS-1:0]     draw_cost
);

  localparam int ROTATE = 8 * PIPE;
  localparam int GROUP  = 8;
  localparam int PICK   = 3 + COST_BITS;

  // Seed rotated left by eight bits per pipe
  function automatic logic [31:0] rotate_seed(input logic [31:0] value);
    logic [31:0] rotated;
    for (int position = 0; position < 32; position++) begin
      rotated[(position + ROTATE) % 32] = value[position];
    end
    return rotated;
  endfunction

  // First set bit of eight, one-hot
  function automatic logic [GROUP-1:0] first_of_eight(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] below;
    below[0] = 1'b0;
    for (int position = 1; position < GROUP; position++) begin
      below[position] = below[position-1] | bits[position-1];
    end
    return bits & ~below;
  endfunction

  // Index of a one-hot group of eight
  function automatic logic [2:0] encode_eight(input logic [GROUP-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < GROUP; position++) begin
      index = index | (onehot[position] ? 3'(position) : 3'd0);
    end
    return index;
  endfunction

  // First port of a group, as index and cost
  function automatic logic [PICK-1:0] first_in_group(input logic [GROUP-1:0]                ports,
                                                     input logic [COST_BITS-1:0][GROUP-1:0] costs);
    logic [GROUP-1:0]     first;
    logic [COST_BITS-1:0] cost;
    first = first_of_eight(ports);
    for (int position = 0; position < COST_BITS; position++) begin
      cost[position] = |(first & costs[position]);
    end
    return {encode_eight(first), cost};
  endfunction

  // Entry of eight by one-hot select
  function automatic logic [PICK-1:0] select_entry(input logic [GROUP-1:0]           onehot,
                                                   input logic [GROUP-1:0][PICK-1:0] entries);
    logic [PICK-1:0] entry;
    entry = '0;
    for (int group = 0; group < GROUP; group++) begin
      entry = entry | (onehot[group] ? entries[group] : '0);
    end
    return entry;
  endfunction

  if (DRAWS > 0) begin : g_draws
    logic [31:0]                                lfsr;
    logic [31:0]                                lfsr_next;
    logic                                       seed_reload;
    logic                                       lfsr_clock;
    logic [DRAWS-1:0][GROUP-2:0]                later_offset;
    logic [DRAWS-1:0][GROUP-1:0]                start_group;
    logic [DRAWS-1:0][GROUP-1:1]                later_group;
    logic [GROUP-1:0][COST_BITS-1:0][GROUP-1:0] group_costs;
    logic [GROUP-1:0]                           group_any;
    logic [GROUP-1:0][PICK-1:0]                 group_pick;
    logic [GROUP-1:0]                           any_first_group;
    logic [PORT_BITS+COST_BITS-1:0]             first_any;

    // Seed reload
    // The reload is delayed one edge because the LFSR steps in the gather
    // stage, a cycle after the grant, so a lookup granted in the cycle of
    // seed_load takes the new seed.
    always_ff @(posedge clk) begin
      if (rst) begin
        seed_reload <= 1'b0;
      end
      else begin
        seed_reload <= seed_load;
      end
    end

    // LFSR, one step per lookup in the gather stage
    rce_clock_gate u_lfsr_gate (
      .clk         (clk),
      .enable      (rst | seed_reload | step),
      .test_enable (scan_en),
      .gated_clock (lfsr_clock)
    );

    always_comb begin
      if (rst) begin
        lfsr_next = rotate_seed(SEED_RESET);
      end
      else if (seed_reload) begin
        lfsr_next = rotate_seed(seed);
      end
      else begin
        lfsr_next = (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
      end
    end

    // Start points, registered with the LFSR in predecoded form
    // Each start point is kept as the group that holds it, the groups after
    // it and the offsets at or after it within its group, which takes the
    // decode and its fan-out off the draw path. Offset 7 is always at or
    // after the start and group 0 never after it, so neither is stored.
    always_ff @(posedge lfsr_clock) begin
      lfsr <= lfsr_next;
      for (int draw = 0; draw < DRAWS; draw++) begin
        later_offset[draw] <= (GROUP-1)'({GROUP{1'b1}} << lfsr_next[PORT_BITS*draw +: 3]);
        start_group[draw]  <= GROUP'(1) << lfsr_next[PORT_BITS*draw + 3 +: 3];
        later_group[draw]  <= (GROUP-1)'({GROUP{1'b1}} << lfsr_next[PORT_BITS*draw + 3 +: 3]);
      end
    end

    // Groups of eight ports, searched once for every draw
    for (genvar group = 0; group < GROUP; group++) begin : g_group
      for (genvar position = 0; position < COST_BITS; position++) begin : g_cost
        assign group_costs[group][position] = cost_plane[position][GROUP*group +: GROUP];
      end

      assign group_any[group]  = |qualify[GROUP*group +: GROUP];
      assign group_pick[group] = first_in_group(qualify[GROUP*group +: GROUP], group_costs[group]);
    end

    // First qualifying port from port 0
    assign any_first_group = first_of_eight(group_any);
    assign first_any       = {encode_eight(any_first_group), select_entry(any_first_group, group_pick)};
    assign draw_found      = |group_any;

    // First qualifying port at or after each start point, cyclic
    // Groups after the start group take the shared group search, and only the
    // start group is searched again above the start offset.
    for (genvar draw = 0; draw < DRAWS; draw++) begin : g_draw
      logic [GROUP-1:0]               masked_any;
      logic [GROUP-1:0][PICK-1:0]     masked_pick;
      logic [GROUP-1:0]               later_any;
      logic [GROUP-1:0]               later_first_group;
      logic [PORT_BITS+COST_BITS-1:0] first_later;

      for (genvar group = 0; group < GROUP; group++) begin : g_group
        logic [GROUP-1:0] masked;

        assign masked             = qualify[GROUP*group +: GROUP] & {1'b1, later_offset[draw]};
        assign masked_any[group]  = |masked;
        assign masked_pick[group] = first_in_group(masked, group_costs[group]);
      end

      assign later_any         = ({later_group[draw], 1'b0} & group_any) | (start_group[draw] & masked_any);
      assign later_first_group = first_of_eight(later_any);
      assign first_later       = {encode_eight(later_first_group),
                                  select_entry(later_first_group & start_group[draw], masked_pick)
                                  | select_entry(later_first_group & ~start_group[draw], group_pick)};

      assign {draw_port[draw], draw_cost[draw]} = |later_any ? first_later : first_any;
    end
  end
  else begin : g_no_draws
    assign draw_found = 1'b0;
    assign draw_port  = '0;
    assign draw_cost  = '0;
  end

endmodule
