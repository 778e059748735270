#!/bin/sh
# fails: scan shift
# the scan enable of one walker state flop is tied low, so that flop loads its functional
# input while its chain shifts
sed '/^ sg13g2_sdfrbpq_[0-9] \\u_walker\.state\[2\]\$/,/;$/ s/\.SCE([^)]*)/.SCE(1'"'"'b0)/' "$1" > "$2"
! cmp -s "$1" "$2"
