# -----------------------------------------------------------------------------
# copy_step_late.sed : register strobe one step late in the decoder
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of rtl/rce_config.sv. Every pipe's copy is
# then written at Et+4 in place of Et+3, and a read that follows still
# returns the written value.
s/^\(  localparam logic \[2:0\] COPY_STEP   = \)3'd0;$/\13'd1;/
