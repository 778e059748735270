#!/bin/sh
# fails: abstract
# the VDD pin of the abstract is drawn on TopMetal2, the chip's layer
sed '/^ *PIN VDD/,/^ *END VDD/ { /LAYER TopMetal1/ { s/TopMetal1/TopMetal2/; :done; n; b done } }' "$1" > "$2"
! cmp -s "$1" "$2"
