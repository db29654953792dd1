#!/usr/bin/env python3
"""Cells, registers and cell area by unit of a synthesized netlist."""

import argparse
import collections
import gzip
import re


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "sequential": False, "register": False, "outputs": set()}
                    pin = None
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(match.group(1))
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cells[name]["sequential"] = True
                if re.match(r"\s*ff\s*\(", line):
                    cells[name]["register"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[name]["outputs"].add(pin)
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances.append((master, name.lstrip("\\"), pins))
    outputs = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M)
    return instances, [port.strip() for group in outputs for port in group.split(",")]


def unit_of(name, levels):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    return ".".join(re.sub(r"\[[0-9]+\]$", "", part) for part in parts[:min(levels, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--levels", type=int, default=2)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, _ = read_netlist(args.netlist)
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if master in cells and pin in cells[master]["outputs"]:
                driver[net] = index

    # Each logic cell goes to the unit of the first register or macro that it
    # feeds, walking back through the logic from every register and macro.
    unit = {}
    queue = collections.deque()
    for index, (master, name, pins) in enumerate(instances):
        if master not in cells or cells[master]["sequential"] or master.startswith("fake"):
            unit[index] = unit_of(name, args.levels)
            queue.append(index)
    while queue:
        index = queue.popleft()
        master, _, pins = instances[index]
        outputs = cells.get(master, {}).get("outputs", set())
        for pin, net in pins.items():
            if pin in outputs:
                continue
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[index]
                queue.append(source)

    totals = collections.defaultdict(lambda: [0, 0, 0.0])
    for index, (master, name, pins) in enumerate(instances):
        row = totals[unit.get(index, "other")]
        row[0] += 1
        if master in cells and cells[master]["register"]:
            row[1] += 1
        if not master.startswith("fake"):
            row[2] += cells.get(master, {}).get("area", 0.0)
    print(f"{'unit':32s} {'cells':>8s} {'registers':>10s} {'area_um2':>10s}")
    for name in sorted(totals):
        count, registers, area = totals[name]
        print(f"{name:32s} {count:8d} {registers:10d} {area:10.1f}")
    total = [sum(row[i] for row in totals.values()) for i in range(3)]
    print(f"{'total':32s} {total[0]:8d} {total[1]:10d} {total[2]:10.1f}")


if __name__ == "__main__":
    main()
