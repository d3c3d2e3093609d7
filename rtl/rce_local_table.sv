// -----------------------------------------------------------------------------
// rce_local_table.sv : local-router table and in-group candidate
// -----------------------------------------------------------------------------
module rce_local_table
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  local_write,
  input  logic [4:0]            local_address,
  input  logic [LOCAL_BITS-1:0] local_write_data,

  input  logic                  read_local,
  input  logic [4:0]            read_router,
  output logic [LOCAL_BITS-1:0] local_read_data,

  input  logic [4:0]            my_router,
  input  logic [5:0]            terminal_base,
  input  logic [4:0]            lookup_dst_router,
  input  logic [3:0]            lookup_dst_endpoint,
  output logic                  candidate_found,
  output logic [PORT_BITS-1:0]  candidate_port
);

  logic [ROUTERS-1:0][LOCAL_BITS-1:0] entries;
  logic [LOCAL_BITS-1:0]              entry_data;
  logic [4:0]                         read_index;
  logic [LOCAL_BITS-1:0]              selected;
  logic                               terminal;

  // Entry registers
  // Reset clears every entry through the shared write data, because rst also
  // opens every entry's clock gate.
  assign entry_data = rst ? '0 : local_write_data;

  for (genvar router = 0; router < ROUTERS; router++) begin : g_entry
    logic                  entry_clock;
    logic [LOCAL_BITS-1:0] stored;

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (local_write & (local_address == 5'(router)))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_data;
    end

    assign entries[router] = stored;
  end

  // Read port
  // A configuration read takes the port in the cycle after its access, when
  // the table stage holds no lookup.
  assign read_index      = read_local ? read_router : lookup_dst_router;
  assign selected        = entries[read_index];
  assign local_read_data = selected;

  // In-group candidate
  assign terminal = lookup_dst_router == my_router;

  always_ff @(posedge clk) begin
    candidate_found <= terminal | selected[LOCAL_VALID];
    candidate_port  <= terminal ? terminal_base + PORT_BITS'(lookup_dst_endpoint) : selected[PORT_BITS-1:0];
  end

endmodule
