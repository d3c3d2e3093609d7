# -----------------------------------------------------------------------------
# altered_figure.sed : workload log with a lower routes-per-cycle figure
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of the four-state workload log. Every other
# figure is left as printed, so the comparison must name this one.
s/^FIGURE routes_per_cycle .*/FIGURE routes_per_cycle 3.9900/
