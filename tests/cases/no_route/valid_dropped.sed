# -----------------------------------------------------------------------------
# valid_dropped.sed : no-route term without the response valid
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. A pipe
# whose last lookup got no route then sets the flag in every cycle until it
# routes again, with or without a response.
s/^  assign no_route        = |(pipe_response_valid & ~pipe_response_found);$/  assign no_route        = |(~pipe_response_found);/
