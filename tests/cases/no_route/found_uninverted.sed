# -----------------------------------------------------------------------------
# found_uninverted.sed : no-route term without its inversion
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. The flag is
# then set by the responses that found a route, and never by a no-route
# answer.
s/^  assign no_route        = |(pipe_response_valid & ~pipe_response_found);$/  assign no_route        = |(pipe_response_valid \& pipe_response_found);/
