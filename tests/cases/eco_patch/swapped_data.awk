# -----------------------------------------------------------------------------
# swapped_data.awk : patch with two changed registers' data nets swapped
# -----------------------------------------------------------------------------

BEGIN { FS = OFS = "\t" }

{ lines[NR] = $0 }

$1 == "connect" && $2 == "u_config.packet_low[0]$_SDFF_PP0_" && $3 == "D" { first = NR; first_net = $4 }
$1 == "connect" && $2 == "u_config.packet_low[1]$_SDFF_PP0_" && $3 == "D" { second = NR; second_net = $4 }

END {
  if (!first || !second) { print "no data lines of packet_low[0] and [1]" > "/dev/stderr"; exit 1 }
  for (i = 1; i <= NR; i++) {
    line = lines[i]
    if (i == first) sub(/\t[^\t]*$/, "\t" second_net, line)
    if (i == second) sub(/\t[^\t]*$/, "\t" first_net, line)
    print line
  }
}
