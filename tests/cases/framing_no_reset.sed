# Framing error flag and dropped tile count of the top's registers holding their value through reset
/if (!rst_n) begin/ {
    n
    s/^\( *\)\(framing_error_q\|dropped_tiles_q\) <= .*;/\1\2 <= \2;/
}
