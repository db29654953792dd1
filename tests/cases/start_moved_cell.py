#!/usr/bin/env python3
"""A copy of a routed DEF whose first placed cell stands one site to the east."""

import re
import sys

source, target = sys.argv[1:3]
moved = False
with open(source) as read, open(target, "w") as write:
    for line in read:
        if not moved:
            match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
            if match:
                line = line.replace(match[0], f"+ PLACED ( {int(match[1]) + 54} {match[2]} )")
                moved = True
        write.write(line)
if not moved:
    sys.exit("no placed cell")
