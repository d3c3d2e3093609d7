# -----------------------------------------------------------------------------
# overlapping_sram.sed : placed DEF with two SRAMs on top of each other
# -----------------------------------------------------------------------------
# Applied with sed -f to the placed DEF. It moves u_pipe1.u_route_table.u_bank0
# to x = 70 um, over pipe 0's east SRAM.
/u_pipe1\.u_route_table\.u_bank0\.u_ram fakeram_256x64/s/( [0-9]* \([0-9]*\) ) FN/( 70000 \1 ) FN/
