# -----------------------------------------------------------------------------
# and_of_pipes.sed : no-route term as the AND of the pipes
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. The flag is
# then set only when all four pipes answer no route in one cycle.
s/^  assign no_route        = |(pipe_response_valid & ~pipe_response_found);$/  assign no_route        = \&(pipe_response_valid \& ~pipe_response_found);/
