# -----------------------------------------------------------------------------
# missing_spare.awk : one spare taken out of cluster n38
# -----------------------------------------------------------------------------
# Applied with awk -f to the final drop's routed DEF. It deletes
# spare_n38_nor3_0 from COMPONENTS, with one off the declared count, and
# its pins from NETS, so that the DEF stays whole.
/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $2 - 1 " ;"; next }
$1 == "-" && $2 == "spare_n38_nor3_0" { next }
{ gsub(/ \( spare_n38_nor3_0 [A-Z0-9]+ \)/, ""); print }
