# -----------------------------------------------------------------------------
# id_of_final_drop.sed : ID of the final drop
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_pkg.sv. ID then
# reads 0x5243_0101.
s/^  localparam logic \[31:0\] ENGINE_ID     = 32'h5243_0102;$/  localparam logic [31:0] ENGINE_ID     = 32'h5243_0101;/
