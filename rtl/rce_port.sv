// -----------------------------------------------------------------------------
// rce_port.sv : request holding register, ready and response registers
// -----------------------------------------------------------------------------
module rce_port
  import rce_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                request_enable_next,

  // Ingress tile
  input  logic                req_valid,
  input  logic [REQ_BITS-1:0] req_data,
  output logic                req_ready,
  output logic                rsp_valid,
  output logic [RSP_BITS-1:0] rsp_data,

  // Pipe
  output logic                request_valid,
  output logic [REQ_BITS-1:0] request_word,
  input  logic                grant,
  input  logic                response_valid,
  input  logic [RSP_BITS-1:0] response_word
);

  logic accept;
  logic request_valid_next;
  logic ready_register;
  logic request_clock;
  logic response_valid_register;
  logic response_clock;

  // ---------------------------------------------------------------------------
  // Request holding register
  // ---------------------------------------------------------------------------

  assign accept             = req_valid & req_ready;
  assign request_valid_next = accept | (request_valid & ~grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
    end
  end

  rce_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      request_word <= '0;
    end else begin
      request_word <= req_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Formed from next-state values so that it describes the cycle it is seen in.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ~request_valid_next & request_enable_next;
    end
  end

  // No transfer while the logic behind is in reset.
  assign req_ready = ready_register & ~reset;

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid_register <= 1'b0;
    end else begin
      response_valid_register <= response_valid;
    end
  end

  rce_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_valid | reset),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= response_word;
    end
  end

  // Held low from the first cycle of reset, before the register clears.
  assign rsp_valid = response_valid_register & ~reset;

endmodule
