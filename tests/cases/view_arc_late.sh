#!/bin/sh
# fails: timing views
# the slow view's rising clock-to-output of desc_valid is 0.1 ns later than the layout's
python3 - "$1" "$2" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("desc_valid")')
table = re.compile(r'(cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)')
match = table.search(text, start)
later = ",".join(f"{float(value) + 0.1:.5f}" for value in match.group(2).split(","))
open(sys.argv[2], "w").write(text[:match.start(2)] + later + text[match.end(2):])
SCRIPT
! cmp -s "$1" "$2"
