# rsp_data[17] moved two M5 tracks east along the north edge
$1 == "PIN" && $2 == "rsp_data[17]" { inside = 1 }
$1 == "END" && $2 == "rsp_data[17]" { inside = 0 }
inside && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.288); $4 = sprintf("%.3f", $4 + 0.288) }
{ print }
