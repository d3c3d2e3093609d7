// -----------------------------------------------------------------------------
// rce_intake.sv : round-robin grant and table port schedule
// -----------------------------------------------------------------------------
module rce_intake
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [3:0]                port_valid,
  input  logic [159:0]              port_request,
  output logic [3:0]                port_grant,

  input  logic                      table_request,
  input  logic                      table_write,
  input  logic                      table_local,
  input  logic                      table_sweep,
  input  logic [8:0]                table_address,
  input  logic [63:0]               table_write_data,

  output logic [1:0]                bank_enable,
  output logic                      bank_write,
  output logic [7:0]                bank_address,
  output logic [63:0]               bank_write_data,
  output logic                      local_write,
  output logic [4:0]                local_address,
  output logic [LOCAL_BITS-1:0]     local_write_data,
  output logic                      read_pending,
  output logic                      read_local,
  output logic [4:0]                read_router,

  output logic                      lookup_valid,
  output logic [1:0]                lookup_port,
  output logic [8:0]                lookup_dst_group,
  output logic [4:0]                lookup_dst_router,
  output logic [3:0]                lookup_dst_endpoint,
  output logic [1:0]                lookup_cur_vc,
  output logic                      lookup_reroute,
  output logic [PORT_BITS-1:0]      lookup_dead_port,
  output logic [7:0]                lookup_tag
);

  logic                bus_request;
  logic                bus_write;
  logic                bus_local;
  logic                bus_sweep;
  logic                bus_clock;
  logic [8:0]          bus_address;
  logic [63:0]         bus_write_data;
  logic                bus_route;
  logic                table_access;

  logic [1:0]          pointer;
  logic [3:0]          from_pointer;
  logic [3:0]          later_valid;
  logic [3:0]          grant;
  logic [1:0]          grant_index;
  logic                grant_any;
  logic [REQ_BITS-1:0] request;
  logic [8:0]          request_group;
  logic                request_clock;

  // First requesting port of four, one-hot
  function automatic logic [3:0] first_of_four(input logic [3:0] valid);
    return valid & ~{|valid[2:0], |valid[1:0], valid[0], 1'b0};
  endfunction

  // Table bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_request <= 1'b0;
      bus_write   <= 1'b0;
      bus_local   <= 1'b0;
      bus_sweep   <= 1'b0;
    end
    else begin
      bus_request <= table_request;
      bus_write   <= table_write;
      bus_local   <= table_local;
      bus_sweep   <= table_sweep;
    end
  end

  rce_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (table_request | table_sweep),
    .test_enable (scan_en),
    .gated_clock (bus_clock)
  );

  // The sweep writes zero whatever the data lines carry
  always_ff @(posedge bus_clock) begin
    bus_address    <= table_address;
    bus_write_data <= table_sweep ? '0 : table_write_data;
  end

  assign table_access = bus_request | bus_sweep;
  assign bus_route    = bus_request & ~bus_local;

  // Round-robin grant
  assign from_pointer = 4'b1111 << pointer;
  assign later_valid  = port_valid & from_pointer;
  assign grant        = |later_valid ? first_of_four(later_valid) : first_of_four(port_valid);
  assign grant_any    = |port_valid & ~table_access;
  assign port_grant   = grant_any ? grant : 4'b0000;
  assign grant_index  = {grant[3] | grant[2], grant[3] | grant[1]};

  // Granted request
  // The group field has a select of its own, so that the SRAM address and
  // bank enable do not wait behind the wide request select.
  always_comb begin
    request       = '0;
    request_group = '0;
    for (int port = 0; port < PORTS_PER_PIPE; port++) begin
      request       = request | (grant[port] ? port_request[REQ_BITS*port +: REQ_BITS] : '0);
      request_group = request_group | (grant[port] ? port_request[REQ_BITS*port + REQ_DST_GROUP_LSB +: 9] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer      <= 2'd0;
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= grant_any;
      if (grant_any) begin
        pointer <= grant_index + 2'd1;
      end
    end
  end

  // SRAM port, shared by lookups and the table bus
  assign bank_enable[0]  = table_access ? bus_sweep | (bus_route & ~bus_address[8]) : |port_valid & ~request_group[8];
  assign bank_enable[1]  = table_access ? bus_sweep | (bus_route & bus_address[8]) : |port_valid & request_group[8];
  assign bank_write      = bus_sweep | (bus_route & bus_write);
  assign bank_address    = table_access ? bus_address[7:0] : request_group[7:0];
  assign bank_write_data = bus_write_data;

  // Local-table write
  assign local_write      = bus_request & bus_local & bus_write;
  assign local_address    = bus_address[4:0];
  assign local_write_data = bus_write_data[LOCAL_BITS-1:0];

  // Pending table reads
  always_ff @(posedge clk) begin
    read_pending <= bus_request & ~bus_write & ~bus_sweep;
    read_local   <= bus_request & ~bus_write & bus_local;
    read_router  <= bus_address[4:0];
  end

  // Request register
  rce_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    lookup_port         <= grant_index;
    lookup_dst_group    <= request_group;
    lookup_dst_router   <= request[REQ_DST_ROUTER_LSB +: 5];
    lookup_dst_endpoint <= request[REQ_DST_ENDPOINT_LSB +: 4];
    lookup_cur_vc       <= request[REQ_CUR_VC_LSB +: 2];
    lookup_reroute      <= request[REQ_REROUTE];
    lookup_dead_port    <= request[REQ_DEAD_PORT_LSB +: PORT_BITS];
    lookup_tag          <= request[REQ_TAG_LSB +: 8];
  end

endmodule
