# -----------------------------------------------------------------------------
# swapped_data.awk : patch with two changed registers' data nets swapped
# -----------------------------------------------------------------------------

BEGIN { FS = OFS = "\t" }

{ lines[NR] = $0 }

# Each changed register's new data enters at its D or at a gate's pin
$1 == "#changed" && $2 == "u_config.packet_low[0]$_SDFF_PP0_" { first_pin = $3 FS $4 }
$1 == "#changed" && $2 == "u_config.packet_low[1]$_SDFF_PP0_" { second_pin = $3 FS $4 }

$1 == "connect" && first_pin != "" && $2 FS $3 == first_pin { first = NR; first_net = $4 }
$1 == "connect" && second_pin != "" && $2 FS $3 == second_pin { second = NR; second_net = $4 }

END {
  if (!first || !second) { print "no data lines of packet_low[0] and [1]" > "/dev/stderr"; exit 1 }
  for (i = 1; i <= NR; i++) {
    line = lines[i]
    if (i == first) sub(/\t[^\t]*$/, "\t" second_net, line)
    if (i == second) sub(/\t[^\t]*$/, "\t" first_net, line)
    print line
  }
}
