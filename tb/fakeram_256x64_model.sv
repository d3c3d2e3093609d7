// -----------------------------------------------------------------------------
// fakeram_256x64_model.sv : four-state bench model of the route-table SRAM
// -----------------------------------------------------------------------------
// The kit's model ORs each write into the stored word, so a zero written over
// an unknown word stays unknown. This model stores the written word and keeps
// the kit's pins, read-before-write order and unknown read data after a cycle
// without enable.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ($isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;

      // An unknown control may have written the word, or any word.
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++) begin
            mem[word] <= 'x;
          end
        end else begin
          mem[addr_in] <= 'x;
        end
      end
    end else begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
