// -----------------------------------------------------------------------------
// rce_reset_x_tb.sv : four-state reset, sweep and first requests
// -----------------------------------------------------------------------------
module rce_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic         clk;
  logic         rst_n;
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
  // Settings
  // ===========================================================================

  localparam realtime     PERIOD        = 0.9596;
  localparam int          CYCLE_LIMIT   = 1000;

  // rst_n is low from time 0 and rises at the falling edge in RELEASE_CYCLE.
  // The internal reset is asserted from E2 to E(RELEASE_CYCLE+1), and the
  // registered cfg_out_last clears at E3.
  localparam int          RELEASE_CYCLE = 9;
  localparam int          RESET_FROM    = 3;
  localparam int          RESET_UNTIL   = RELEASE_CYCLE + 1;
  localparam int          CHECK_FROM    = 4;

  // Sweep of 256 cycles, then up to 8 cycles to cfg_in_ready, with margin
  localparam int          SWEEP_LIMIT   = 300;
  localparam int          ENABLE_LIMIT  = 20;
  localparam int          ANSWER_LIMIT  = 20;
  localparam int          LATENCY       = 6;

  // One request from port 5 to a group that the sweep left unconfigured
  localparam int          PORT          = 5;
  localparam logic [8:0]  DST_GROUP     = 9'd7;
  localparam logic [4:0]  DST_ROUTER    = 5'd3;
  localparam logic [3:0]  DST_ENDPOINT  = 4'd2;
  localparam logic [1:0]  CUR_VC        = 2'd1;
  localparam logic [7:0]  TAG           = 8'hA5;

  // Every switch port alive, load 1, credits 7
  localparam logic [7:0]  STATUS_BYTE   = 8'hE3;

  // Traffic run, with +ordered_ports=MASK (hex)
  // One request on every port, with the ordered bit set on the ports of the
  // mask, to the group of a route entry with four minimal exits to local
  // ports. An unordered request takes exit 0, the lowest of four equal
  // scores, and an ordered one takes the exit of its flow hash.
  localparam logic [5:0]  EXIT_PORTS [4] = '{6'd40, 6'd41, 6'd42, 6'd43};
  localparam logic [1:0]  EXIT_HOPS     = 2'd1;

  bit                     traffic_run;
  logic [15:0]            ordered_ports;

  initial begin
    traffic_run = $value$plusargs("ordered_ports=%h", ordered_ports);
    if (!traffic_run)
      ordered_ports = '0;
  end

  // ===========================================================================
  // Clock and cycle count
  // ===========================================================================

  // Cycle k ends at the k-th rising edge. Inputs change only at falling
  // edges, and outputs are checked a quarter period after them.
  int   cycle;
  event sampled;
  bit   enable_written;
  bit   request_offered;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
    end
  end

  // ===========================================================================
  // Checks of every cycle
  // ===========================================================================

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // The start state must be unknown, or the run proves nothing.
  function automatic void check_start();
    if (!$isunknown(req_ready))
      fail($sformatf("req_ready is known before reset (%b)", req_ready));
    if (!$isunknown(dut.u_pipe2.u_route_table.u_bank1.u_ram.mem[200]))
      fail("an SRAM word is known before reset");
  endfunction

  function automatic void check_in_reset();
    if (req_ready !== '0 || rsp_valid !== '0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)
      fail($sformatf("in reset req_ready %b rsp_valid %b cfg_in_ready %b cfg_out_valid %b",
                     req_ready, rsp_valid, cfg_in_ready, cfg_out_valid));
  endfunction

  function automatic void check_known();
    if ($isunknown(req_ready))
      fail($sformatf("req_ready is unknown (%b)", req_ready));
    if ($isunknown(rsp_valid))
      fail($sformatf("rsp_valid is unknown (%b)", rsp_valid));
    if ($isunknown(cfg_in_ready))
      fail($sformatf("cfg_in_ready is unknown (%b)", cfg_in_ready));
    if ($isunknown(cfg_out_valid))
      fail($sformatf("cfg_out_valid is unknown (%b)", cfg_out_valid));
    if ($isunknown(cfg_out_last))
      fail($sformatf("cfg_out_last is unknown (%b)", cfg_out_last));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is unknown (%b)", scan_out));

    for (int port = 0; port < ENGINE_PORTS; port++)
      if (rsp_valid[port] && $isunknown(rsp_data[16*port +: 16]))
        fail($sformatf("rsp_data of port %0d is unknown (%b)", port, rsp_data[16*port +: 16]));
    if (cfg_out_valid && $isunknown(cfg_out_data))
      fail($sformatf("cfg_out_data is unknown (%b)", cfg_out_data));
  endfunction

  // Ready stays low until CTRL.enable is written, and then every port's ready
  // rises in the same cycle.
  function automatic void check_ready();
    if (!enable_written && req_ready !== '0)
      fail($sformatf("req_ready is %b before CTRL.enable is written", req_ready));
    if (!request_offered && req_ready !== '0 && req_ready !== '1)
      fail($sformatf("req_ready rose unevenly (%b)", req_ready));
  endfunction

  initial begin
    cycle = 1;
    forever begin
      @(negedge clk);
      cycle++;
      rst_n = (cycle >= RELEASE_CYCLE);
      #(PERIOD / 4.0);

      if (cycle == 2)
        check_start();
      if (cycle >= RESET_FROM && cycle <= RESET_UNTIL)
        check_in_reset();
      if (cycle >= CHECK_FROM) begin
        check_known();
        check_ready();
      end
      if (cycle > CYCLE_LIMIT)
        fail($sformatf("run passed %0d cycles", CYCLE_LIMIT));

      ->sampled;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Returns at the check of the next cycle
  task automatic next_cycle();
    @(sampled);
  endtask

  // Returns at the falling edge after the last word, with its cycle in
  // last_accepted
  int last_accepted;

  task automatic send_packet(logic [31:0] words [$]);
    @(negedge clk);
    cfg_in_valid = 1'b1;
    foreach (words[index]) begin
      cfg_in_data = words[index];
      cfg_in_last = (index == words.size() - 1);
      do
        next_cycle();
      while (cfg_in_ready !== 1'b1);
      last_accepted = cycle;
      @(negedge clk);
    end
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_in_data  = '0;
  endtask

  int          started;
  int          accepted;
  bit          answered;
  logic [31:0] answer;
  logic [15:0] expected;

  // ===========================================================================
  // Requests
  // ===========================================================================

  // One request from port 5, answered on its own switch port
  task automatic one_request();
    @(negedge clk);
    request_offered                = 1'b1;
    req_valid[PORT]                = 1'b1;
    req_data[40*PORT +: 9]         = DST_GROUP;
    req_data[40*PORT + 9 +: 5]     = DST_ROUTER;
    req_data[40*PORT + 14 +: 4]    = DST_ENDPOINT;
    req_data[40*PORT + 22 +: 2]    = CUR_VC;
    req_data[40*PORT + 32 +: 8]    = TAG;
    do
      next_cycle();
    while (req_ready[PORT] !== 1'b1);
    accepted = cycle;
    @(negedge clk);
    req_valid = '0;
    req_data  = '0;

    // No-route answer on the own switch port
    expected = {TAG, CUR_VC, 6'(PORT)};
    do begin
      next_cycle();
      if (cycle - accepted > ANSWER_LIMIT)
        fail("no response to the request");
    end while (rsp_valid === '0);
    if (rsp_valid !== 16'(1) << PORT)
      fail($sformatf("rsp_valid is %b", rsp_valid));
    if (cycle != accepted + LATENCY)
      fail($sformatf("response in cycle %0d to a request accepted in cycle %0d", cycle, accepted));
    if (rsp_data[16*PORT +: 16] !== expected)
      fail($sformatf("response %h, expected %h", rsp_data[16*PORT +: 16], expected));
    $display("INFO cycle %0d: response %h to the request accepted in cycle %0d",
             cycle, rsp_data[16*PORT +: 16], accepted);
  endtask

  // Flow hash of section 8.1 of the interface for engine port i
  function automatic logic [1:0] flow_hash(int port);
    logic [3:0] engine_port;
    engine_port = 4'(port);
    return DST_GROUP[1:0] ^ DST_GROUP[3:2] ^ DST_GROUP[5:4] ^ DST_GROUP[7:6] ^ {1'b0, DST_GROUP[8]}
         ^ DST_ROUTER[1:0] ^ DST_ROUTER[3:2] ^ {1'b0, DST_ROUTER[4]}
         ^ DST_ENDPOINT[1:0] ^ DST_ENDPOINT[3:2] ^ engine_port[1:0] ^ engine_port[3:2];
  endfunction

  function automatic logic [63:0] route_entry();
    logic [63:0] entry;
    entry = '0;
    for (int slot = 0; slot < 4; slot++)
      entry[9*slot +: 9] = {EXIT_HOPS, 1'b1, EXIT_PORTS[slot]};
    entry[54] = 1'b1;
    entry[63] = ^entry[62:0];
    return entry;
  endfunction

  task automatic write_route_entry();
    logic [63:0] entry;
    entry = route_entry();
    send_packet('{{OP_ROUTE_WRITE, 2'd0, 10'd0, 7'd0, DST_GROUP}, entry[31:0], entry[63:32]});
    accepted = last_accepted;
    do begin
      next_cycle();
      if (cycle - accepted > ENABLE_LIMIT)
        fail("no answer to the route write");
    end while (!(cfg_out_valid && cfg_out_last));
    if (cfg_out_data !== {OP_ROUTE_WRITE, 2'd0, 6'd0, RESULT_OK, 7'd0, DST_GROUP})
      fail($sformatf("route write answered %h", cfg_out_data));
    $display("INFO cycle %0d: route entry %h of group %0d written", cycle, entry, DST_GROUP);
  endtask

  // One request on every port at once. Each pipe grants its ports in the
  // order 0 to 3 from the pointer's reset value, so local port k is answered
  // k cycles after the latency.
  task automatic every_port();
    logic [15:0] expected_data  [ENGINE_PORTS];
    int          expected_cycle [ENGINE_PORTS];
    logic [15:0] answered_ports;
    logic [7:0]  tag;

    @(negedge clk);
    request_offered = 1'b1;
    for (int port = 0; port < ENGINE_PORTS; port++) begin
      tag                         = TAG ^ 8'(port);
      req_data[40*port +: 9]      = DST_GROUP;
      req_data[40*port + 9 +: 5]  = DST_ROUTER;
      req_data[40*port + 14 +: 4] = DST_ENDPOINT;
      req_data[40*port + 21]      = ordered_ports[port];
      req_data[40*port + 22 +: 2] = CUR_VC;
      req_data[40*port + 32 +: 8] = tag;
      expected_data[port] = {tag, CUR_VC, ordered_ports[port] ? EXIT_PORTS[flow_hash(port)] : EXIT_PORTS[0]};
    end
    req_valid = '1;
    next_cycle();
    if (req_ready !== '1)
      fail($sformatf("req_ready is %b when every port offers a request", req_ready));
    accepted = cycle;
    for (int port = 0; port < ENGINE_PORTS; port++)
      expected_cycle[port] = accepted + LATENCY + port % 4;
    @(negedge clk);
    req_valid = '0;
    req_data  = '0;

    answered_ports = '0;
    do begin
      next_cycle();
      for (int port = 0; port < ENGINE_PORTS; port++) begin
        if (rsp_valid[port] !== 1'b1)
          continue;
        if (answered_ports[port])
          fail($sformatf("second response on port %0d", port));
        if (cycle != expected_cycle[port])
          fail($sformatf("response on port %0d in cycle %0d, expected in cycle %0d",
                         port, cycle, expected_cycle[port]));
        if (rsp_data[16*port +: 16] !== expected_data[port])
          fail($sformatf("response %h on port %0d, expected %h",
                         rsp_data[16*port +: 16], port, expected_data[port]));
        answered_ports[port] = 1'b1;
      end
      if (cycle - accepted > ANSWER_LIMIT)
        fail($sformatf("no response on ports %b", ~answered_ports));
    end while (answered_ports !== '1);
    $display("INFO cycle %0d: %0d responses, ordered on ports %h", cycle, ENGINE_PORTS, ordered_ports);
  endtask

  initial begin
    rst_n           = 1'b0;
    req_valid       = '0;
    req_data        = '0;
    xbar_status     = {SWITCH_PORTS{STATUS_BYTE}};
    cfg_in_valid    = 1'b0;
    cfg_in_last     = 1'b0;
    cfg_in_data     = '0;
    cfg_out_ready   = 1'b1;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    enable_written  = 1'b0;
    request_offered = 1'b0;

    // Reset
    do
      next_cycle();
    while (cycle <= RESET_UNTIL);
    $display("INFO cycle %0d: internal reset released", cycle);

    // Clearing sweep
    started = cycle;
    while (cfg_in_ready !== 1'b1) begin
      next_cycle();
      if (cycle - started > SWEEP_LIMIT)
        fail($sformatf("cfg_in_ready still low %0d cycles after reset", SWEEP_LIMIT));
    end
    $display("INFO cycle %0d: cfg_in_ready rose", cycle);

    // Route entry of the destination group
    if (traffic_run)
      write_route_entry();

    // CTRL.enable
    send_packet('{{OP_REG_WRITE, 2'd0, 10'd0, 8'd0, REG_CTRL}, 32'h0000_0001});
    enable_written = 1'b1;
    accepted       = last_accepted;
    answered       = 1'b0;
    do begin
      next_cycle();
      if (cfg_out_valid && cfg_out_last) begin
        answered = 1'b1;
        answer   = cfg_out_data;
      end
      if (cycle - accepted > ENABLE_LIMIT)
        fail($sformatf("%0d cycles after the CTRL write, answered %b and req_ready %b",
                       ENABLE_LIMIT, answered, req_ready));
    end while (!answered || req_ready !== '1);
    if (answer !== {OP_REG_WRITE, 2'd0, 6'd0, RESULT_OK, 8'd0, REG_CTRL})
      fail($sformatf("CTRL write answered %h", answer));
    $display("INFO cycle %0d: req_ready high on all ports, CTRL write answered %h", cycle, answer);

    // Requests
    if (traffic_run)
      every_port();
    else
      one_request();

    repeat (8)
      next_cycle();
    $display("BENCH PASS");
    $finish;
  end

endmodule
