# -----------------------------------------------------------------------------
# missing_output_delay.sed : functional SDC without the response budgets
# -----------------------------------------------------------------------------
# Applied with sed -f to constraints/rce_func.sdc. It drops the output delays
# of the request and response ports, so their outputs have no check.
/^set_output_delay .*\$request_outputs$/d
