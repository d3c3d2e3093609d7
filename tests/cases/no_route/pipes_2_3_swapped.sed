# -----------------------------------------------------------------------------
# pipes_2_3_swapped.sed : route_found of pipes 2 and 3 swapped
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. Pipe 2's
# response valid is then paired with pipe 3's route_found, and the other way
# round.
s/^    \.response_found    (pipe_response_found\[2\]),$/    .response_found    (pipe_response_found[3]),/
t
s/^    \.response_found    (pipe_response_found\[3\]),$/    .response_found    (pipe_response_found[2]),/
