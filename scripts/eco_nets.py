#!/usr/bin/env python3
"""Nets of an ECO's routed DEF against its start: new, with changed pins, or rerouted with the same pins."""

import argparse
import sys

from rerouted_nets import nets


def pins(text):
    return text.split("+ ROUTED")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True, help="routed DEF of the ECO")
    parser.add_argument("--out", required=True, help="list of the nets rerouted with the same pins")
    options = parser.parse_args()

    start = nets(options.start)
    changed = nets(options.changed)
    if not start or not changed:
        print("FAIL eco nets: no NETS section read")
        return 1
    new = sorted(name for name in changed if name not in start)
    removed = sorted(name for name in start if name not in changed)
    repinned = sorted(name for name in changed if name in start and pins(changed[name]) != pins(start[name]))
    rerouted = sorted(name for name in changed if name in start and pins(changed[name]) == pins(start[name])
                      and changed[name] != start[name])
    with open(options.out, "w") as handle:
        handle.writelines(f"{name}\n" for name in rerouted)
    print(f"eco nets: {len(changed)} nets, {len(new)} new, {len(removed)} removed, {len(repinned)} with changed pins, "
          f"{len(rerouted)} rerouted with the same pins (listed in {options.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
