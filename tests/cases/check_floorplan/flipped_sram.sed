# -----------------------------------------------------------------------------
# flipped_sram.sed : placed DEF with pipe 1's west SRAM unmirrored
# -----------------------------------------------------------------------------
# Applied with sed -f to the placed DEF. It turns u_pipe1.u_route_table.u_bank0
# from FN (MY) to N (R0), so its pins face away from the pipe's logic.
/u_pipe1\.u_route_table\.u_bank0\.u_ram fakeram_256x64/s/ ) FN + HALO / ) N + HALO /
