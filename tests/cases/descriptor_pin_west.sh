#!/bin/sh
# fails: pin-sides
# desc_valid is moved from the east edge to the west edge
sed '/^ *- desc_valid /,/;$/ s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( 500 /' "$1" > "$2"
! cmp -s "$1" "$2"
