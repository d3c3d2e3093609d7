// -----------------------------------------------------------------------------
// rce.sv : route-compute engine top level
// -----------------------------------------------------------------------------
module rce
  import rce_pkg::*;
#(
  parameter int NONMIN_CANDIDATES = BUILD_NONMIN_CANDIDATES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  req_valid,
  input  logic [639:0] req_data,
  output logic [15:0]  req_ready,
  output logic [15:0]  rsp_valid,
  output logic [255:0] rsp_data,
  input  logic [511:0] xbar_status,
  input  logic         cfg_in_valid,
  input  logic         cfg_in_last,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic         cfg_out_last,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                                reset;
  logic [STATUS_BUS_BITS-1:0]          status_bus;

  // Configuration
  logic                                request_enable_next;
  logic [1:0]                          engine_base;
  logic [8:0]                          my_group;
  logic [4:0]                          my_router;
  logic [5:0]                          terminal_base;
  logic [63:0]                         global_mask;
  logic [5:0]                          nonmin_bias;
  logic [1:0]                          random_hops;
  logic [31:0]                         seed;
  logic                                seed_load;
  logic                                parity_error;

  // Table bus
  logic                                table_request;
  logic                                table_write;
  logic                                table_local;
  logic                                table_sweep;
  logic [8:0]                          table_address;
  logic [63:0]                         table_write_data;
  logic [1:0]                          table_pipe;
  logic [63:0]                         table_read_data;

  // Ports and pipes
  logic [ENGINE_PORTS-1:0]             request_valid;
  logic [ENGINE_PORTS*REQ_BITS-1:0]    request_word;
  logic [ENGINE_PORTS-1:0]             grant;
  logic [ENGINE_PORTS-1:0]             port_response_valid;
  logic [PIPES-1:0]                    pipe_response_valid;
  logic [PIPES-1:0][1:0]               pipe_response_port;
  logic [PIPES-1:0][RSP_BITS-1:0]      pipe_response_word;
  logic [PIPES-1:0][63:0]              pipe_table_read_data;
  logic [PIPES-1:0]                    pipe_parity_error;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset, status and configuration
  // ---------------------------------------------------------------------------

  rce_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  rce_status_capture u_status_capture (
    .clk         (clk),
    .xbar_status (xbar_status),
    .status_bus  (status_bus)
  );

  rce_config u_config (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_last         (cfg_in_last),
    .cfg_in_data         (cfg_in_data),
    .cfg_in_ready        (cfg_in_ready),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_last        (cfg_out_last),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_ready       (cfg_out_ready),
    .request_enable_next (request_enable_next),
    .engine_base         (engine_base),
    .my_group            (my_group),
    .my_router           (my_router),
    .terminal_base       (terminal_base),
    .global_mask         (global_mask),
    .nonmin_bias         (nonmin_bias),
    .random_hops         (random_hops),
    .seed                (seed),
    .seed_load           (seed_load),
    .parity_error        (parity_error),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_local         (table_local),
    .table_sweep         (table_sweep),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_pipe          (table_pipe),
    .table_read_data     (table_read_data)
  );

  // Read data of the copy named in the packet
  assign table_read_data = pipe_table_read_data[table_pipe];
  assign parity_error    = |pipe_parity_error;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENGINE_PORTS; i++) begin : g_port

    localparam int         PIPE_INDEX  = i / PORTS_PER_PIPE;
    localparam logic [1:0] LOCAL_INDEX = 2'(i % PORTS_PER_PIPE);

    assign port_response_valid[i] = pipe_response_valid[PIPE_INDEX] & (pipe_response_port[PIPE_INDEX] == LOCAL_INDEX);

    rce_port u_port (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .request_enable_next (request_enable_next),
      .req_valid           (req_valid[i]),
      .req_data            (req_data[REQ_BITS*i +: REQ_BITS]),
      .req_ready           (req_ready[i]),
      .rsp_valid           (rsp_valid[i]),
      .rsp_data            (rsp_data[RSP_BITS*i +: RSP_BITS]),
      .request_valid       (request_valid[i]),
      .request_word        (request_word[REQ_BITS*i +: REQ_BITS]),
      .grant               (grant[i]),
      .response_valid      (port_response_valid[i]),
      .response_word       (pipe_response_word[PIPE_INDEX])
    );

  end

  // ---------------------------------------------------------------------------
  // Pipes
  // ---------------------------------------------------------------------------

  rce_pipe #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES),
    .PIPE              (0)
  ) u_pipe0 (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .port_valid        (request_valid[3:0]),
    .port_request      (request_word[159:0]),
    .port_grant        (grant[3:0]),
    .response_valid    (pipe_response_valid[0]),
    .response_port     (pipe_response_port[0]),
    .response_word     (pipe_response_word[0]),
    .status_bus        (status_bus),
    .engine_base       (engine_base),
    .my_group          (my_group),
    .my_router         (my_router),
    .terminal_base     (terminal_base),
    .global_mask       (global_mask),
    .nonmin_bias       (nonmin_bias),
    .random_hops       (random_hops),
    .seed              (seed),
    .seed_load         (seed_load),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_local       (table_local),
    .table_sweep       (table_sweep),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (pipe_table_read_data[0]),
    .parity_error      (pipe_parity_error[0])
  );

  rce_pipe #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES),
    .PIPE              (1)
  ) u_pipe1 (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .port_valid        (request_valid[7:4]),
    .port_request      (request_word[319:160]),
    .port_grant        (grant[7:4]),
    .response_valid    (pipe_response_valid[1]),
    .response_port     (pipe_response_port[1]),
    .response_word     (pipe_response_word[1]),
    .status_bus        (status_bus),
    .engine_base       (engine_base),
    .my_group          (my_group),
    .my_router         (my_router),
    .terminal_base     (terminal_base),
    .global_mask       (global_mask),
    .nonmin_bias       (nonmin_bias),
    .random_hops       (random_hops),
    .seed              (seed),
    .seed_load         (seed_load),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_local       (table_local),
    .table_sweep       (table_sweep),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (pipe_table_read_data[1]),
    .parity_error      (pipe_parity_error[1])
  );

  rce_pipe #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES),
    .PIPE              (2)
  ) u_pipe2 (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .port_valid        (request_valid[11:8]),
    .port_request      (request_word[479:320]),
    .port_grant        (grant[11:8]),
    .response_valid    (pipe_response_valid[2]),
    .response_port     (pipe_response_port[2]),
    .response_word     (pipe_response_word[2]),
    .status_bus        (status_bus),
    .engine_base       (engine_base),
    .my_group          (my_group),
    .my_router         (my_router),
    .terminal_base     (terminal_base),
    .global_mask       (global_mask),
    .nonmin_bias       (nonmin_bias),
    .random_hops       (random_hops),
    .seed              (seed),
    .seed_load         (seed_load),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_local       (table_local),
    .table_sweep       (table_sweep),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (pipe_table_read_data[2]),
    .parity_error      (pipe_parity_error[2])
  );

  rce_pipe #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES),
    .PIPE              (3)
  ) u_pipe3 (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .port_valid        (request_valid[15:12]),
    .port_request      (request_word[639:480]),
    .port_grant        (grant[15:12]),
    .response_valid    (pipe_response_valid[3]),
    .response_port     (pipe_response_port[3]),
    .response_word     (pipe_response_word[3]),
    .status_bus        (status_bus),
    .engine_base       (engine_base),
    .my_group          (my_group),
    .my_router         (my_router),
    .terminal_base     (terminal_base),
    .global_mask       (global_mask),
    .nonmin_bias       (nonmin_bias),
    .random_hops       (random_hops),
    .seed              (seed),
    .seed_load         (seed_load),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_local       (table_local),
    .table_sweep       (table_sweep),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (pipe_table_read_data[3]),
    .parity_error      (pipe_parity_error[3])
  );

endmodule
