// -----------------------------------------------------------------------------
// rce_scan_shift_tb.sv : scan shift through every chain of a netlist
// -----------------------------------------------------------------------------
module rce_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths and inversion counts, written from the layout's chain report
  `include "scan_chains.svh"

  localparam int    CHAINS       = 16;
  localparam int    CHECKED_BITS = 512;
  localparam real   SHIFT_PERIOD = 8.0;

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
  // Shift clock
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  // ===========================================================================
  // Stimulus and check
  // ===========================================================================

  // Bits driven into each chain, by cycle
  bit   sent [CHAINS][$];
  int   checked [CHAINS];
  int   errors;
  int   longest;
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    rst_n         = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    req_valid     = '0;
    req_data      = '0;
    xbar_status   = '0;
    cfg_in_valid  = 1'b0;
    cfg_in_last   = 1'b0;
    cfg_in_data   = '0;
    cfg_out_ready = 1'b0;
    scan_in       = '0;
    errors        = 0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      checked[chain] = 0;
      if (CHAIN_FLOPS[chain] > longest)
        longest = CHAIN_FLOPS[chain];
    end

    // The functional inputs toggle during the shift, which must not reach
    // the chains while scan_en is high.
    for (int cycle = 1; cycle <= longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int depth;
        depth = CHAIN_FLOPS[chain];
        if (cycle > depth && checked[chain] < CHECKED_BITS) begin
          logic expected;
          expected = sent[chain][cycle - depth - 1] ^ CHAIN_INVERTS[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("ERROR cycle %0d: scan_out[%0d] is %b, bit %0d of the chain's input was %b and %0d flops with %0d inversions give %b",
                       cycle, chain, scan_out[chain], cycle - depth - 1, sent[chain][cycle - depth - 1],
                       depth, CHAIN_INVERTS[chain], expected);
          end
          checked[chain]++;
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]   = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      req_valid   = 16'(lfsr[0]);
      req_data    = {20{lfsr[1]}};
      xbar_status = {16{lfsr[2]}};
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("INFO chain %0d: %0d flops, %0d bits checked at scan_out[%0d]",
               chain, CHAIN_FLOPS[chain], checked[chain], chain);
      if (checked[chain] != CHECKED_BITS) begin
        errors++;
        $display("ERROR chain %0d: %0d bits checked, %0d expected", chain, checked[chain], CHECKED_BITS);
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
