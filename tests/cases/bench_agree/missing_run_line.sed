# -----------------------------------------------------------------------------
# missing_run_line.sed : workload log without its run summary
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of the four-state workload log. The counts
# of the run can then not be read, which must fail and not be skipped.
/^INFO run /d
