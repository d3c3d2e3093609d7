# -----------------------------------------------------------------------------
# far_spare.awk : one spare of cluster s122 moved 40 um west
# -----------------------------------------------------------------------------
# Applied with awk -f to the final drop's routed DEF. spare_s122_xor2_0
# keeps its row and moves 40 um to the west, towards no other cluster.
/^UNITS DISTANCE MICRONS/ { units = $4 }
$1 == "-" && $2 == "spare_s122_xor2_0" {
  for (i = 3; i < NF; i++)
    if ($i == "(") { $(i + 1) -= 40 * units; break }
}
{ print }
