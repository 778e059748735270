#!/bin/sh
# fails: outline: .*outline [0-9.]* to 1
# the die is made a tenth wider than the rows
awk '/^DIEAREA/ { $7 = int($7 * 1.1) } { print }' "$1" > "$2"
! cmp -s "$1" "$2"
