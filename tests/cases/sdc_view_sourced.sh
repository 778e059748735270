#!/bin/sh
# fails: sdc views
# the functional view sources the base constraints by a path relative to the working folder
{ echo "source constraints/func.sdc"; cat "$1"; } > "$2"
! cmp -s "$1" "$2"
