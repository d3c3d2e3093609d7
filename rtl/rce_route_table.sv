// -----------------------------------------------------------------------------
// rce_route_table.sv : two-bank group route table
// -----------------------------------------------------------------------------
module rce_route_table
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic [1:0]            bank_enable,
  input  logic                  bank_write,
  input  logic [7:0]            bank_address,
  input  logic [63:0]           bank_write_data,

  input  logic                  lookup_valid,
  output logic [63:0]           entry,

  input  logic                  read_pending,
  input  logic                  read_local,
  input  logic [LOCAL_BITS-1:0] local_read_data,
  output logic [63:0]           table_read_data
);

  logic [1:0]  ram_enable;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic        bank_select;
  logic [63:0] read_data;
  logic        entry_clock;
  logic        read_clock;

  // Banks by dst_group[8]
  assign ram_enable = test_mode ? 2'b00 : bank_enable;

  rce_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank0_data)
  );

  rce_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank1_data)
  );

  // Bank select
  always_ff @(posedge clk) begin
    bank_select <= bank_enable[1];
  end

  assign read_data = bank_select ? bank1_data : bank0_data;

  // Lookup entry
  // The register loads only after a lookup read, since the SRAM output is
  // undefined after a cycle without enable.
  rce_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= read_data;
  end

  // Configuration read data
  rce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    table_read_data <= read_local ? 64'(local_read_data) : read_data;
  end

endmodule
