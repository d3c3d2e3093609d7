# Chain 3 one flop shorter than the layout built it
$1 == "chain" && $2 == 3 { $3 = $3 - 1 }
{ print }
