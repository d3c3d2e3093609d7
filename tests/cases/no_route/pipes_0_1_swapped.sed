# -----------------------------------------------------------------------------
# pipes_0_1_swapped.sed : route_found of pipes 0 and 1 swapped
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. Pipe 0's
# response valid is then paired with pipe 1's route_found, and the other way
# round.
s/^    \.response_found    (pipe_response_found\[0\]),$/    .response_found    (pipe_response_found[1]),/
t
s/^    \.response_found    (pipe_response_found\[1\]),$/    .response_found    (pipe_response_found[0]),/
