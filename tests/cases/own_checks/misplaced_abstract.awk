# Broken on purpose: turns a good LEF abstract into one with lane_xi_sync on the east edge and an M7 obstruction over reserved tracks
$1 == "SIZE" { width = $2; height = $4 }
$1 == "PIN" && $2 == "lane_xi_sync" { moving = 1 }
moving && $1 == "RECT" { printf "        RECT %.3f 20.0 %.3f 20.024 ;\n", width - 0.084, width; next }
$1 == "END" && $2 == "lane_xi_sync" { moving = 0 }
{ print }
$1 == "OBS" { printf "      LAYER M7 ;\n        RECT 10.0 0 10.5 %s ;\n", height }
