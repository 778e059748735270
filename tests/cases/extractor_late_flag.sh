#!/bin/sh
# fails: late timing word run with six extractor slots
# the extractor's flag for a descriptor that still lacks its timing word loads
# only while reset is high (its reset condition inverted), so with fewer than
# nine slots no descriptor waits for its word at the descriptor queue's head;
# arguments: the extractor's source, the bench's file list, the case's folder
set -e
awk '
    /reg extract_late;/ { armed = 1 }
    armed && !done && /if \(reset\)/ { sub(/if \(reset\)/, "if (!(reset))"); done = 1 }
    { print }
    END { if (!done) exit 1 }
' "$1" > "$3/thdr_extractor.v"
sed "s|^$1\$|$3/thdr_extractor.v|" "$2" > "$3/sim.f"
! cmp -s "$1" "$3/thdr_extractor.v"
! cmp -s "$2" "$3/sim.f"
