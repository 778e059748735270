#!/bin/sh
# fails: netlist reset run
# the core reset pin's input buffer is tied low, so the core stays in reset
# and the bench's reset run cannot pass on this netlist
set -e
awk '
    /^ *sg13g2_buf_[0-9]+ / { in_cell = 1; text = ""; }
    in_cell { text = text $0 "\n"; if ($0 ~ /\);/) { in_cell = 0; if (!done && text ~ /\.A\(rst_n\)/) { sub(/\.A\(rst_n\)/, ".A(1'"'"'b0)", text); done = 1; } printf "%s", text; } next; }
    { print }
    END { if (!done) exit 1; }
' "$1" > "$2"
