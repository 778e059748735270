#!/bin/sh
# fails: supply layers
# the first strap of the VDD pin is drawn on TopMetal2, the chip's layer
sed '/^ *- VDD + NET VDD /,/;$/ { /LAYER TopMetal1/ { s/TopMetal1/TopMetal2/; :done; n; b done } }' "$1" > "$2"
! cmp -s "$1" "$2"
