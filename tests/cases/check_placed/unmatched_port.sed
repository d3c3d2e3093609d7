# -----------------------------------------------------------------------------
# unmatched_port.sed : functional SDC with a misspelt port
# -----------------------------------------------------------------------------
# Applied with sed -f to constraints/rce_func.sdc. The added exception names a
# port that does not exist, which the check must report.
$a\
set_false_path -from [get_ports cfg_in_vaild]
