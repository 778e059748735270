#!/bin/sh
# fails: timing views
# the fast view carries the slow corner's delays under the fast library's name, as it
# does when both corners are loaded in the session that writes it
sed 's/^library (\(.*\)_slow)/library (\1_fast)/' "$1" > "$2"
! cmp -s "$1" "$2"
