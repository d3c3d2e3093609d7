// -----------------------------------------------------------------------------
// rce_status_capture.sv : crossbar status reduction and capture
// -----------------------------------------------------------------------------
module rce_status_capture
  import rce_pkg::*;
(
  input  logic                       clk,
  input  logic [STATUS_PINS-1:0]     xbar_status,
  output logic [STATUS_BUS_BITS-1:0] status_bus
);

  for (genvar j = 0; j < SWITCH_PORTS; j++) begin : g_switch_port

    logic       alive;
    logic [3:0] load;
    logic [1:0] credit_penalty;
    logic [4:0] cost_sum;
    logic [3:0] cost;

    assign alive = xbar_status[STATUS_RAW_BITS*j];
    assign load  = xbar_status[STATUS_RAW_BITS*j+4 -: 4];

    // (7 - credits) >> 1 takes only the upper two credit bits
    assign credit_penalty = ~xbar_status[STATUS_RAW_BITS*j+7 -: 2];
    assign cost_sum       = {1'b0, load} + {3'b000, credit_penalty};
    assign cost           = cost_sum[4] ? 4'hF : cost_sum[3:0];

    // Refreshed every cycle, so no reset
    always_ff @(posedge clk) begin
      status_bus[STATUS_BITS*j +: STATUS_BITS] <= {alive, cost};
    end

  end

endmodule
