# -----------------------------------------------------------------------------
# pipes_3_0_swapped.sed : route_found of pipes 3 and 0 swapped
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. Pipe 3's
# response valid is then paired with pipe 0's route_found, and the other way
# round.
s/^    \.response_found    (pipe_response_found\[3\]),$/    .response_found    (pipe_response_found[0]),/
t
s/^    \.response_found    (pipe_response_found\[0\]),$/    .response_found    (pipe_response_found[3]),/
