#!/bin/sh
# fails: clock tree func slow: .*clk skew
# the core clock nets named clknet_leaf_1* each get a detour of about 8 mm on Metal5,
# which loads their buffers and holds back the registers below them against the rest
awk '
    /^NETS/ { nets = 1 }
    nets && /^ *- clknet_leaf_1[0-9]*_clk / { branch = 1; done = 0 }
    branch && !done && match($0, /NEW Metal5 \( [0-9]+ [0-9]+ \)/) {
        split(substr($0, RSTART, RLENGTH), point, " ")
        print
        print "      NEW Metal5 ( " point[4] " " point[5] " ) ( 20000 * )"
        print "      NEW Metal5 ( 20000 " point[5] " ) ( * 20000 )"
        print "      NEW Metal5 ( 20000 20000 ) ( 2000000 * )"
        print "      NEW Metal5 ( 2000000 20000 ) ( * 1700000 )"
        print "      NEW Metal5 ( 2000000 1700000 ) ( 20000 * )"
        done = 1
        next
    }
    branch && /;$/ { branch = 0 }
    { print }
' "$1" > "$2"
! cmp -s "$1" "$2"
