#!/usr/bin/env python3
"""A copy of a routed DEF with the clock pin and one VDD strap each one track east."""

import re
import sys

source, target = sys.argv[1:3]

# Track steps by layer and direction
steps = {}
with open(source) as read:
    for line in read:
        match = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
        if match:
            steps.setdefault((match[3], match[1]), int(match[2]))
        if line.startswith("COMPONENTS"):
            break

pin = None
layer = None
moved = []
with open(source) as read, open(target, "w") as write:
    inside = False
    for line in read:
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            inside = False
        elif inside:
            words = line.split()
            if words[:1] == ["-"]:
                pin = words[1]
                layer = None
            elif words[:2] == ["+", "LAYER"] and layer is None:
                layer = words[2]
                # The first VDD strap moves, not the pin, so the other straps stay.
                if pin == "VDD":
                    step = steps[(layer, "X")]
                    x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line.split(layer, 1)[1]))
                    line = line.replace(f"( {x0} {y0} ) ( {x1} {y1} )", f"( {x0 + step} {y0} ) ( {x1 + step} {y1} )")
                    moved.append(f"VDD strap {layer} ({x0} {y0}) ({x1} {y1}) {step} east")
            elif pin == "clk" and words[1:2] in (["PLACED"], ["FIXED"]):
                x, y = int(words[3]), int(words[4])
                if y > steps[(layer, "Y")]:
                    sys.exit(f"outline case: clk at ({x} {y}) is not on the south edge")
                step = steps[(layer, "X")]
                line = line.replace(f"( {x} {y} )", f"( {x + step} {y} )")
                moved.append(f"clk {layer} ({x} {y}) {step} east")
        write.write(line)

if len(moved) != 2:
    sys.exit(f"outline case: moved {len(moved)} of the two shapes")
print("outline case: " + ", ".join(moved))
