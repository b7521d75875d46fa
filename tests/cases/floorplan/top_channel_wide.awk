# expect partition_channels
$1 == "-" && $2 == "u_port1" && $3 == "dmig_port" && $6 == "(" { $7 += 4320 }
{ print }
