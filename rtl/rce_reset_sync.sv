// -----------------------------------------------------------------------------
// rce_reset_sync.sv : two-flop synchronizer of rst_n
// -----------------------------------------------------------------------------
module rce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic release_first;
  logic release_second;

  // Plain flops, since the kit has no scan flop with an asynchronous reset
  always_ff @(posedge clk) begin
    release_first  <= rst_n;
    release_second <= release_first;
  end

  assign reset = ~release_second;

endmodule
