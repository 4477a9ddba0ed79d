# Route the first scan link that carries the scan data alone straight over lane 2 on met5
$1 == "-" && $2 == "u_lane2" { lane_x = $7; lane_y = $8 }
inside && /^ *\+ ROUTED/ {
    print
    printf "      NEW met5 ( %d %d ) ( %d * )\n", lane_x + 50000, lane_y + 300000, lane_x + 450000
    inside = 0
    done = 1
    next
}
!done && /^    - [^ ]+ \( [^ ]+ [^ ]+ \) \( [^ ]+ SCD \) \+ USE/ { inside = 1 }
{ print }
