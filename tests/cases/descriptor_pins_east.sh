#!/bin/sh
# fails: pin-sides
# every descriptor pin of revision b is moved to the east edge at the north-east corner
east=$(sed -n 's/^DIEAREA ( [0-9-]* [0-9-]* ) ( \([0-9]*\) .*/\1/p' "$1")
sed "/^ *- desc_[a-z_]*\(\[[0-9]*\]\)\{0,1\} + NET /,/;\$/ s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( $((east - 100)) /" "$1" > "$2"
! cmp -s "$1" "$2"
