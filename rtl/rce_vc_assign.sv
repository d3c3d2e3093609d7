// -----------------------------------------------------------------------------
// rce_vc_assign.sv : response VC and rotating VC pointer
// -----------------------------------------------------------------------------
module rce_vc_assign (
  input  logic       clk,
  input  logic       rst,
  input  logic       select_valid,
  input  logic       select_in_group,
  input  logic [1:0] select_cur_vc,
  input  logic       route_found,
  input  logic       chosen_global,
  output logic [1:0] vc
);

  logic [1:0] pointer;
  logic [1:0] spread;
  logic [1:0] rotated;

  // Pointer mod (4 - cur_vc)
  always_comb begin
    case (select_cur_vc)
      2'd0:    spread = pointer;
      2'd1:    spread = (pointer == 2'd3) ? 2'd0 : pointer;
      2'd2:    spread = {1'b0, pointer[0]};
      default: spread = 2'd0;
    endcase
  end

  assign rotated = select_cur_vc + spread;

  // Response VC
  always_comb begin
    if (!route_found) begin
      vc = select_cur_vc;
    end
    else if (select_in_group) begin
      vc = rotated;
    end
    else begin
      vc = select_cur_vc + 2'(chosen_global);
    end
  end

  // Pointer, advanced by each eligible in-group lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 2'd0;
    end
    else if (select_valid & select_in_group & route_found) begin
      pointer <= pointer + 2'd1;
    end
  end

endmodule
