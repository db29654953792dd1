#!/usr/bin/env python3
"""Two abstracts compared: equal but for obstructions on the layers given."""

import argparse
import re
import sys


def read(path):
    """Text outside the obstructions, and the obstruction rectangles by layer."""
    outside = []
    obstructions = {}
    layer = None
    inside = False
    lines = open(path).read().splitlines()[1:]
    for line in lines:
        text = line.strip()
        if text == "OBS":
            inside = True
            continue
        if inside and text == "END":
            inside = False
            continue
        if not inside:
            outside.append(line)
            continue
        match = re.match(r"LAYER (\S+) ;", text)
        if match:
            layer = match[1]
            obstructions.setdefault(layer, set())
            continue
        match = re.match(r"RECT (.*) ;", text)
        if match:
            obstructions[layer].add(" ".join(match[1].split()))
            continue
        raise ValueError(f"{path}: cannot read '{text}' in the obstructions")
    return outside, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="abstract of the start")
    parser.add_argument("--changed", required=True, help="abstract of the changed layout")
    parser.add_argument("--layers", nargs="*", default=[], help="layers whose obstructions may differ")
    options = parser.parse_args()

    start_text, start_obstructions = read(options.start)
    changed_text, changed_obstructions = read(options.changed)
    faults = []
    if start_text != changed_text:
        differing = sum(1 for a, b in zip(start_text, changed_text) if a != b) + abs(len(start_text) - len(changed_text))
        faults.append(f"{differing} lines outside the obstructions differ (size, pins or properties)")
    for layer in sorted(set(start_obstructions) | set(changed_obstructions)):
        start = start_obstructions.get(layer, set())
        changed = changed_obstructions.get(layer, set())
        if start == changed:
            print(f"abstract: {layer} obstructions equal ({len(start)} rectangles)")
            continue
        text = f"{layer} obstructions differ: {len(start - changed)} rectangles gone, {len(changed - start)} new"
        if layer in options.layers:
            print(f"abstract: {text}, on a layer that the change routes")
        else:
            faults.append(text)
    for fault in faults:
        print(f"FAIL abstract: {fault}")
    if faults:
        return 1
    print(f"PASS abstract: {options.changed} equals {options.start} but for obstructions on {' '.join(options.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
