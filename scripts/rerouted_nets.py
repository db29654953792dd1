#!/usr/bin/env python3
"""Nets whose wiring or pins differ between two routed DEFs, against the list of nets a change may touch."""

import argparse
import re
import sys


def nets(path):
    found = {}
    inside = False
    current = []
    for line in open(path):
        text = line.strip()
        if re.match(r"NETS \d+ ;", text):
            inside = True
            continue
        if inside and text == "END NETS":
            break
        if not inside:
            continue
        current.append(" ".join(text.split()))
        if text.endswith(";"):
            found[current[0].split()[1].replace("\\", "")] = " ".join(current)
            current = []
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True, help="routed DEF of the change")
    parser.add_argument("--allowed", required=True, help="names of the nets that the change may touch, one a line")
    options = parser.parse_args()

    start = nets(options.start)
    changed = nets(options.changed)
    allowed = {line.strip().replace("\\", "") for line in open(options.allowed) if line.strip()}
    differing = {name for name in set(start) | set(changed) if start.get(name) != changed.get(name)}
    new = sorted(name for name in changed if name not in start)
    outside = sorted(differing - allowed)
    print(f"nets: {len(differing)} of {len(changed)} differ from the start ({len(new)} new), {len(allowed)} may")
    if outside:
        print(f"FAIL nets: {len(outside)} nets outside the change differ: {' '.join(outside[:10])}")
        return 1
    print("PASS nets: only the changed nets differ from the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
