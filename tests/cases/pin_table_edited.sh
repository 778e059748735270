#!/bin/sh
# fails: pin order
# s_axis_tdata[0] is moved in the committed table from the west edge to the east edge
sed 's/^s_axis_tdata\[0\],input,west,/s_axis_tdata[0],input,east,/' "$1" > "$2"
! cmp -s "$1" "$2"
