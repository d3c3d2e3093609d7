# -----------------------------------------------------------------------------
# moved_sram.sed : routed DEF with one SRAM of pipe 2 moved up
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. It moves
# u_pipe2.u_route_table.u_bank1 up by four rows (1.08 um).
/u_pipe2\.u_route_table\.u_bank1\.u_ram fakeram_256x64/s/( 209466 9264 )/( 209466 10344 )/
