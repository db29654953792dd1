#!/usr/bin/env python3
"""Cuts every pin of a block abstract out of the obstructions on its layer."""

import argparse
import re
import sys


def layer_spacing(tech):
    """Spacing of each routing layer in the technology LEF, in microns: its
    SPACING, or the largest entry of its SPACINGTABLE."""
    spacing = {}
    layer = None
    table = False
    with open(tech) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif words[:1] == ["TYPE"] and layer and words[1] != "ROUTING":
                layer = None
            elif words[:1] == ["SPACING"] and layer and layer not in spacing:
                spacing[layer] = float(words[1])
            elif words[:1] == ["SPACINGTABLE"] and layer:
                table = True
            elif table and words[:1] == ["WIDTH"]:
                values = [float(word) for word in words[2:] if word != ";"]
                spacing[layer] = max([spacing.get(layer, 0.0)] + values)
                table = ";" not in words
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
                table = False
    return spacing


def subtract(box, cut):
    """The parts of box outside cut, as up to four boxes."""
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    parts = []
    if cx1 > x1:
        parts.append((x1, y1, cx1, y2))
    if cx2 < x2:
        parts.append((cx2, y1, x2, y2))
    low, high = max(x1, cx1), min(x2, cx2)
    if cy1 > y1:
        parts.append((low, y1, high, cy1))
    if cy2 < y2:
        parts.append((low, cy2, high, y2))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--tech", required=True, help="technology LEF")
    args = parser.parse_args()
    spacing = layer_spacing(args.tech)
    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # Outline, pin shapes and where the obstructions stand
    size = None
    pins = []
    obstructions = {}
    obs_start = obs_end = None
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
            obs_start = index
        elif words == ["END"] and section == "obs":
            obs_end = index
            section = None
        elif words[:1] == ["LAYER"] and section:
            layer = words[1]
        elif words[:1] == ["RECT"] and section:
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins.append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    if size is None or obs_start is None or obs_end is None or not pins:
        sys.exit(f"{args.lef}: no SIZE, OBS or pins")

    # Each pin, grown by its layer's spacing, leaves a hole in the obstruction.
    cut_count = 0
    for layer, box in pins:
        gap = spacing.get(layer)
        if gap is None:
            sys.exit(f"{args.lef}: no spacing for pin layer {layer} in {args.tech}")
        cut = (max(0.0, box[0] - gap), max(0.0, box[1] - gap), min(size[0], box[2] + gap), min(size[1], box[3] + gap))
        kept = []
        for obstruction in obstructions.get(layer, []):
            parts = subtract(obstruction, cut)
            if parts != [obstruction]:
                cut_count += 1
            kept.extend(part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6)
        if layer in obstructions:
            obstructions[layer] = kept

    body = [lines[obs_start]]
    for layer, boxes in obstructions.items():
        body.append(f"    LAYER {layer} ;")
        body.extend(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in boxes)
    lines[obs_start:obs_end] = body
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"abstract: {len(pins)} pin shapes cut out of {cut_count} obstructions in {args.lef}")


if __name__ == "__main__":
    main()
