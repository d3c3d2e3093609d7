// -----------------------------------------------------------------------------
// rce_select.sv : minimum-score candidate select
// -----------------------------------------------------------------------------
module rce_select
  import rce_pkg::*;
#(
  parameter  int NONMIN_CANDIDATES = 4,
  parameter  int PIPE              = 0,
  localparam int SLOTS             = MINIMAL_EXITS + NONMIN_CANDIDATES
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [1:0]                       engine_base,

  input  logic                             select_valid,
  input  logic [1:0]                       select_port,
  input  logic [1:0]                       select_cur_vc,
  input  logic [7:0]                       select_tag,
  input  logic                             select_source,
  input  logic [SLOTS-1:0]                 select_usable,
  input  logic [SLOTS-1:0][SCORE_BITS-1:0] select_score,
  input  logic [SLOTS-1:0][PORT_BITS-1:0]  select_exit_port,
  input  logic [EXITS-1:0]                 select_global,

  output logic                             route_found,
  output logic                             chosen_global,
  input  logic [1:0]                       vc,

  output logic                             response_valid,
  output logic [1:0]                       response_port,
  output logic [RSP_BITS-1:0]              response_word
);

  logic                        any_minimal;
  logic                        nonmin_on;
  logic [SLOTS-1:0]            eligible;
  logic [SLOTS-1:0]            slot_global;
  logic [SLOTS-1:0][SLOTS-1:0] beaten;
  logic [SLOTS-1:0]            winner;
  logic [PORT_BITS-1:0]        chosen_port;
  logic [PORT_BITS-1:0]        own_port;
  logic [PORT_BITS-1:0]        out_port;
  logic                        response_clock;

  // Non-minimal routing
  assign any_minimal = |select_usable[MINIMAL_EXITS-1:0];
  assign nonmin_on   = select_source | (~any_minimal & (select_cur_vc <= 2'd1));

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
    if (slot < MINIMAL_EXITS) begin : g_minimal
      assign eligible[slot] = select_usable[slot];
    end
    else begin : g_nonminimal
      assign eligible[slot] = select_usable[slot] & nonmin_on;
    end

    if (slot < EXITS) begin : g_table
      assign slot_global[slot] = select_global[slot];
    end
    else begin : g_random
      assign slot_global[slot] = 1'b1;
    end
  end

  // Pairwise compare, ties to the lower slot
  // beaten[a][b] is set when eligible slot b takes precedence over slot a.
  for (genvar low = 0; low < SLOTS; low++) begin : g_low
    assign beaten[low][low] = 1'b0;
    for (genvar high = low + 1; high < SLOTS; high++) begin : g_high
      logic high_lower;

      assign high_lower        = select_score[high] < select_score[low];
      assign beaten[low][high] = eligible[high] & high_lower;
      assign beaten[high][low] = eligible[low] & ~high_lower;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_winner
    assign winner[slot] = eligible[slot] & ~|beaten[slot];
  end

  // Chosen exit
  always_comb begin
    chosen_port   = '0;
    chosen_global = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      chosen_port   = chosen_port | (winner[slot] ? select_exit_port[slot] : '0);
      chosen_global = chosen_global | (winner[slot] & slot_global[slot]);
    end
  end

  assign route_found = |eligible;
  assign own_port    = {engine_base, 2'(PIPE), select_port};
  assign out_port    = route_found ? chosen_port : own_port;

  // Response register
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= select_valid;
    end
  end

  rce_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_port <= select_port;
    response_word <= {select_tag, vc, out_port};
  end

endmodule
