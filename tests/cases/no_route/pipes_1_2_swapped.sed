# -----------------------------------------------------------------------------
# pipes_1_2_swapped.sed : route_found of pipes 1 and 2 swapped
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. Pipe 1's
# response valid is then paired with pipe 2's route_found, and the other way
# round.
s/^    \.response_found    (pipe_response_found\[1\]),$/    .response_found    (pipe_response_found[2]),/
t
s/^    \.response_found    (pipe_response_found\[2\]),$/    .response_found    (pipe_response_found[1]),/
