#!/usr/bin/env python3
"""Worst slack by path class of several closure runs, side by side, as an RST table."""

import argparse
import re
import sys


def read_classes(path):
    """{(class, check): slack} from a paths_*.txt file of make closure."""
    classes = {}
    pattern = re.compile(r"^(\S.*?)\s{2,}(setup|hold)\s+(-?[0-9.]+)\s")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                classes[(match.group(1).strip(), match.group(2))] = float(match.group(3))
    if not classes:
        raise ValueError(f"{path} holds no path class")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    columns = [(label, read_classes(path)) for label, path in options.column]
    names = []
    for _, classes in columns:
        for name, check in classes:
            if check == options.check and name not in names:
                names.append(name)

    print(f".. list-table:: {options.title}")
    print("   :header-rows: 1")
    print()
    print("   * - class")
    for label, _ in columns:
        print(f"     - {label}")
    for name in names:
        print(f"   * - {name}")
        for _, classes in columns:
            value = classes.get((name, options.check))
            print(f"     - {value:+.1f}" if value is not None else "     -")
    return 0


if __name__ == "__main__":
    sys.exit(main())
