# the east column of engines moved 10 um further east, so its channel is 18 um wide
$1 == "-" && $2 ~ /^u_view[37]$/ && $3 == "view_engine" && $6 == "(" { $7 += 10000 }
{ print }
