// -----------------------------------------------------------------------------
// rce_pipe.sv : one lookup pipe for four ports
// -----------------------------------------------------------------------------
module rce_pipe
  import rce_pkg::*;
#(
  parameter int NONMIN_CANDIDATES = 4,   // 2 to 6
  parameter int PIPE              = 0    // 0 to 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   port_valid,
  input  logic [159:0] port_request,
  output logic [3:0]   port_grant,
  output logic         response_valid,
  output logic [1:0]   response_port,
  output logic [15:0]  response_word,
  input  logic [319:0] status_bus,
  input  logic [1:0]   engine_base,
  input  logic [8:0]   my_group,
  input  logic [4:0]   my_router,
  input  logic [5:0]   terminal_base,
  input  logic [63:0]  global_mask,
  input  logic [5:0]   nonmin_bias,
  input  logic [1:0]   random_hops,
  input  logic [31:0]  seed,
  input  logic         seed_load,
  input  logic         table_request,
  input  logic         table_write,
  input  logic         table_local,
  input  logic         table_sweep,
  input  logic [8:0]   table_address,
  input  logic [63:0]  table_write_data,
  output logic [63:0]  table_read_data,
  output logic         parity_error
);

  localparam int SLOTS      = MINIMAL_EXITS + NONMIN_CANDIDATES;
  localparam int DRAWS      = NONMIN_CANDIDATES - 2;
  localparam int DRAW_SLOTS = (DRAWS > 0) ? DRAWS : 1;

  // Table port
  logic [1:0]                              bank_enable;
  logic                                    bank_write;
  logic [7:0]                              bank_address;
  logic [63:0]                             bank_write_data;
  logic                                    local_write;
  logic [4:0]                              local_address;
  logic [LOCAL_BITS-1:0]                   local_write_data;
  logic                                    read_pending;
  logic                                    read_local;
  logic [4:0]                              read_router;
  logic [LOCAL_BITS-1:0]                   local_read_data;

  // Table stage
  logic                                    lookup_valid;
  logic [1:0]                              lookup_port;
  logic [8:0]                              lookup_dst_group;
  logic [4:0]                              lookup_dst_router;
  logic [3:0]                              lookup_dst_endpoint;
  logic [1:0]                              lookup_cur_vc;
  logic                                    lookup_reroute;
  logic [PORT_BITS-1:0]                    lookup_dead_port;
  logic [7:0]                              lookup_tag;

  // Gather stage
  logic                                    gather_valid;
  logic [1:0]                              gather_port;
  logic [1:0]                              gather_cur_vc;
  logic                                    gather_reroute;
  logic [PORT_BITS-1:0]                    gather_dead_port;
  logic [7:0]                              gather_tag;
  logic                                    gather_in_group;
  logic [63:0]                             gather_entry;
  logic                                    candidate_found;
  logic [PORT_BITS-1:0]                    candidate_port;
  logic [SWITCH_PORTS-1:0]                 qualify;
  logic                                    draw_found;
  logic [COST_BITS-1:0][SWITCH_PORTS-1:0]  cost_plane;
  logic [DRAW_SLOTS-1:0][PORT_BITS-1:0]    draw_port;
  logic [DRAW_SLOTS-1:0][COST_BITS-1:0]    draw_cost;

  // Select stage
  logic                                    select_valid;
  logic [1:0]                              select_port;
  logic [1:0]                              select_cur_vc;
  logic [7:0]                              select_tag;
  logic                                    select_in_group;
  logic                                    select_source;
  logic [SLOTS-1:0]                        select_usable;
  logic [SLOTS-1:0][SCORE_BITS-1:0]        select_score;
  logic [SLOTS-1:0][PORT_BITS-1:0]         select_exit_port;
  logic [EXITS-1:0]                        select_global;
  logic                                    route_found;
  logic                                    chosen_global;
  logic [1:0]                              vc;

  // Intake
  rce_intake u_intake (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .port_valid          (port_valid),
    .port_request        (port_request),
    .port_grant          (port_grant),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_local         (table_local),
    .table_sweep         (table_sweep),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .local_write         (local_write),
    .local_address       (local_address),
    .local_write_data    (local_write_data),
    .read_pending        (read_pending),
    .read_local          (read_local),
    .read_router         (read_router),
    .lookup_valid        (lookup_valid),
    .lookup_port         (lookup_port),
    .lookup_dst_group    (lookup_dst_group),
    .lookup_dst_router   (lookup_dst_router),
    .lookup_dst_endpoint (lookup_dst_endpoint),
    .lookup_cur_vc       (lookup_cur_vc),
    .lookup_reroute      (lookup_reroute),
    .lookup_dead_port    (lookup_dead_port),
    .lookup_tag          (lookup_tag)
  );

  // Tables
  rce_route_table u_route_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .lookup_valid    (lookup_valid),
    .entry           (gather_entry),
    .read_pending    (read_pending),
    .read_local      (read_local),
    .local_read_data (local_read_data),
    .table_read_data (table_read_data)
  );

  rce_local_table u_local_table (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .local_write         (local_write),
    .local_address       (local_address),
    .local_write_data    (local_write_data),
    .read_local          (read_local),
    .read_router         (read_router),
    .local_read_data     (local_read_data),
    .my_router           (my_router),
    .terminal_base       (terminal_base),
    .lookup_dst_router   (lookup_dst_router),
    .lookup_dst_endpoint (lookup_dst_endpoint),
    .candidate_found     (candidate_found),
    .candidate_port      (candidate_port)
  );

  // Request in the table stage
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end
    else begin
      gather_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_port      <= lookup_port;
    gather_cur_vc    <= lookup_cur_vc;
    gather_reroute   <= lookup_reroute;
    gather_dead_port <= lookup_dead_port;
    gather_tag       <= lookup_tag;
    gather_in_group  <= lookup_dst_group == my_group;
  end

  // Random exits
  rce_random_exit #(
    .DRAWS (DRAWS),
    .PIPE  (PIPE)
  ) u_random_exit (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .seed       (seed),
    .seed_load  (seed_load),
    .step       (gather_valid),
    .qualify    (qualify),
    .cost_plane (cost_plane),
    .draw_found (draw_found),
    .draw_port  (draw_port),
    .draw_cost  (draw_cost)
  );

  // Gather
  rce_status_gather #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES),
    .PIPE              (PIPE)
  ) u_status_gather (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .status_bus       (status_bus),
    .engine_base      (engine_base),
    .terminal_base    (terminal_base),
    .global_mask      (global_mask),
    .nonmin_bias      (nonmin_bias),
    .random_hops      (random_hops),
    .intake_port      (lookup_port),
    .intake_reroute   (lookup_reroute),
    .intake_dead_port (lookup_dead_port),
    .lookup_valid     (gather_valid),
    .lookup_port      (gather_port),
    .lookup_cur_vc    (gather_cur_vc),
    .lookup_reroute   (gather_reroute),
    .lookup_dead_port (gather_dead_port),
    .lookup_tag       (gather_tag),
    .lookup_in_group  (gather_in_group),
    .lookup_entry     (gather_entry),
    .candidate_found  (candidate_found),
    .candidate_port   (candidate_port),
    .qualify          (qualify),
    .cost_plane       (cost_plane),
    .draw_found       (draw_found),
    .draw_port        (draw_port),
    .draw_cost        (draw_cost),
    .select_valid     (select_valid),
    .select_port      (select_port),
    .select_cur_vc    (select_cur_vc),
    .select_tag       (select_tag),
    .select_in_group  (select_in_group),
    .select_source    (select_source),
    .select_usable    (select_usable),
    .select_score     (select_score),
    .select_exit_port (select_exit_port),
    .select_global    (select_global),
    .parity_error     (parity_error)
  );

  // Select
  rce_select #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES),
    .PIPE              (PIPE)
  ) u_select (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .engine_base      (engine_base),
    .select_valid     (select_valid),
    .select_port      (select_port),
    .select_cur_vc    (select_cur_vc),
    .select_tag       (select_tag),
    .select_source    (select_source),
    .select_usable    (select_usable),
    .select_score     (select_score),
    .select_exit_port (select_exit_port),
    .select_global    (select_global),
    .route_found      (route_found),
    .chosen_global    (chosen_global),
    .vc               (vc),
    .response_valid   (response_valid),
    .response_port    (response_port),
    .response_word    (response_word)
  );

  rce_vc_assign u_vc_assign (
    .clk             (clk),
    .rst             (rst),
    .select_valid    (select_valid),
    .select_in_group (select_in_group),
    .select_cur_vc   (select_cur_vc),
    .route_found     (route_found),
    .chosen_global   (chosen_global),
    .vc              (vc)
  );

endmodule
