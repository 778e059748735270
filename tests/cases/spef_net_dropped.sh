#!/bin/sh
# fails: parasitics
# the first net's parasitics are taken out of the SPEF
awk '!done && /^\*D_NET/ { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' "$1" > "$2"
! cmp -s "$1" "$2"
