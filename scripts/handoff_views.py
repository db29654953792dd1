#!/usr/bin/env python3
"""Wrapper for reading a block's timing view back, and the comparison of port slacks."""

import argparse
import re
import sys


def read_table(path):
    slacks = {}
    references = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                port, direction, check = fields[1:4]
                if fields[4] == "none":
                    slacks[(port, check)] = {"direction": direction, "slack": None}
                else:
                    slack, launch, capture, required, edge = fields[4:9]
                    slacks[(port, check)] = {"direction": direction, "slack": float(slack), "launch": launch,
                                             "capture": capture, "required": float(required), "edge": float(edge)}
            elif fields[0] == "reference":
                name, clock, early, late = fields[1:5]
                references[name] = {"clock": clock, "early": float(early), "late": float(late)}
            else:
                raise SystemExit(f"{path}: unknown line: {line.strip()}")
    if not slacks:
        raise SystemExit(f"{path}: no port slacks")
    return slacks, references


def module_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    header = body[:body.index(";")]
    names = [name.strip() for name in header.replace(")", "").split(",") if name.strip()]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\\?\S+?)\s*;", body, re.M):
        declarations[match.group(3)] = f"{match.group(1)} {match.group(2) or ''}{match.group(3)};"
    missing = [name for name in names if name not in declarations]
    if missing:
        raise SystemExit(f"{netlist}: ports without declaration: {' '.join(missing)}")
    return names, declarations


def write_wrapper(args):
    names, declarations = module_ports(args.netlist, args.top)
    lines = [f"module {args.top}_wrapper ({', '.join(names)});"]
    lines += [f"  {declarations[name]}" for name in names]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.top} u_block (\n{connections}\n  );", "endmodule", ""]
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines))

    # Clocks, derates and the port environment as the block has them
    slacks, references = read_table(args.block)
    with open(args.block_sdc) as handle:
        sdc = handle.read().splitlines()
    port_clock = {}
    generated = {}
    masters = {}
    kept = []
    delays = []
    for line in sdc:
        if line.startswith("create_generated_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            edges = re.search(r"-edges \{([^}]*)\}", line)
            if not edges or edges.group(1).split() != ["1", "2", "5"]:
                raise SystemExit(f"{args.block_sdc}: only a divide-by-two clock is handled: {line}")
            generated[name] = re.search(r"-source \[get_ports \{([^}]*)\}\]", line).group(1)
        elif line.startswith(("create_clock", "set_propagated_clock", "set_driving_cell", "set_load")):
            if "get_pins" in line:
                continue
            if line.startswith("create_clock"):
                clock = re.search(r"-name (\S+) .*\[get_ports \{([^}]*)\}\]", line)
                masters[clock.group(2)] = clock.group(1)
            kept.append(line)
        elif line.startswith("set_clock_uncertainty"):
            kept.append(line)
        elif line.startswith("set_timing_derate") and "[" not in line:
            kept.append(line)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            delays.append(line)
    kept = [line for line in kept if not any(f"{{{name}}}" in line or line.endswith(f" {name}")
                                             for name in generated)]

    pattern = re.compile(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                         r"-add_delay(?: -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}]*)\}\]$")
    lines = list(kept)
    for line in delays:
        match = pattern.match(line)
        if not match:
            raise SystemExit(f"{args.block_sdc}: cannot read: {line}")
        command, delay, clock, side, reference, port = match.groups()
        delay = float(delay)
        port_clock[port] = clock
        base_clock = masters[generated[clock]] if clock in generated else clock
        if command == "set_input_delay":
            # The port's arrival counts from the reference register's clock
            # arrival, late for setup and early for hold.
            if reference:
                delay += references[reference]["late" if side == "max" else "early"]
            lines.append(f"set_input_delay {delay:.4f} -clock {base_clock} -{side} -add_delay [get_ports {{{port}}}]")
        else:
            # The required time of the block's own path already holds the
            # reference register's clock arrival.
            check = "setup" if side == "max" else "hold"
            path = slacks.get((port, check))
            if not path or path["slack"] is None:
                lines.append(f"set_output_delay {delay:.4f} -clock {base_clock} -{side} -add_delay [get_ports {{{port}}}]")
                continue
            margin = uncertainty(sdc, path["capture"], check)
            if side == "max":
                external = path["edge"] - margin - path["required"]
            else:
                external = path["edge"] + margin - path["required"]
            lines.append(f"set_output_delay {external:.4f} -clock {base_clock} -{side} -add_delay [get_ports {{{port}}}]")

    # Ports of the divided clock get its period as a multicycle of its master.
    for port, clock in sorted(port_clock.items()):
        if clock in generated:
            cycles = 2
            where = f"-from [get_ports {{{port}}}]" if slacks.get((port, "setup"), {}).get("direction") == "input" \
                else f"-to [get_ports {{{port}}}]"
            lines.append(f"set_multicycle_path -setup {cycles} {where}")
            lines.append(f"set_multicycle_path -hold {cycles - 1} {where}")
    with open(args.sdc, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def uncertainty(sdc, clock, check):
    for line in sdc:
        match = re.match(rf"set_clock_uncertainty -{check} (\S+) {re.escape(clock)}$", line)
        if match:
            return float(match.group(1))
    return 0.0


def compare(args):
    block, _ = read_table(args.block)
    wrapper, _ = read_table(args.wrapper)
    rows = []
    faults = []
    for key in sorted(block, key=lambda key: (block[key]["direction"], key[0], key[1])):
        port, check = key
        own = block[key]["slack"]
        view = wrapper.get(key, {"slack": None})["slack"]
        if own is None and view is None:
            rows.append((port, block[key]["direction"], check, "-", "-", "-"))
            continue
        if own is None or view is None:
            faults.append(f"FAIL {port} {check}: timed in {'the block' if view is None else 'the view'} alone")
            rows.append((port, block[key]["direction"], check, fmt(own), fmt(view), "-"))
            continue
        difference = view - own
        rows.append((port, block[key]["direction"], check, fmt(own), fmt(view), f"{difference:+.1f}"))
        if abs(difference) > args.tolerance:
            faults.append(f"FAIL {port} {check}: view {view:.1f} ps, block {own:.1f} ps, {difference:+.1f} ps")
    extra = sorted(set(wrapper) - set(block))
    for port, check in extra:
        faults.append(f"FAIL {port} {check}: in the view alone")

    # Worst and largest differences by kind of arc
    summary = []
    for direction, check, arc in (("input", "setup", "input setup"), ("input", "hold", "input hold"),
                                  ("output", "setup", "clock to output, max"),
                                  ("output", "hold", "clock to output, min")):
        pairs = [(block[key]["slack"], wrapper[key]["slack"]) for key in block
                 if key[1] == check and block[key]["direction"] == direction
                 and block[key]["slack"] is not None and wrapper.get(key, {"slack": None})["slack"] is not None]
        if not pairs:
            continue
        differences = [view - own for own, view in pairs]
        summary.append((arc, len(pairs), min(own for own, _ in pairs), min(view for _, view in pairs),
                        min(differences), max(differences)))

    with open(args.table, "w") as handle:
        handle.write(f"{'port':24} {'dir':6} {'check':5} {'block ps':>10} {'view ps':>10} {'diff ps':>8}\n")
        for row in rows:
            handle.write(f"{row[0]:24} {row[1]:6} {row[2]:5} {row[3]:>10} {row[4]:>10} {row[5]:>8}\n")
    print(f"{args.label}: {'arc':22} {'arcs':>4} {'block worst':>11} {'view worst':>10} {'diff min':>8} {'diff max':>8}")
    for arc, count, own, view, low, high in summary:
        print(f"{args.label}: {arc:22} {count:4} {own:11.1f} {view:10.1f} {low:+8.1f} {high:+8.1f}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"{args.label}: {len(faults)} port arcs differ by more than {args.tolerance} ps")
        return 1
    print(f"{args.label}: every port arc agrees within {args.tolerance} ps")
    return 0


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def shift(args):
    """Copy of a view with the constraint or delay tables of one arc moved."""
    with open(args.case) as handle:
        words = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(words) != 1 or len(words[0]) != 3:
        raise SystemExit(f"{args.case}: expected one line: PORT TIMING_TYPE PICOSECONDS")
    port, timing_type, amount = words[0][0], words[0][1], float(words[0][2])
    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    inside = False
    in_arc = False
    changed = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("pin(") or stripped.startswith("pin ("):
            inside = stripped.split('"')[1] == port
        if not inside:
            continue
        if stripped.startswith("timing_type"):
            in_arc = stripped.split(":")[1].strip(" ;") == timing_type
        if in_arc and (stripped.startswith("values(") or stripped.startswith('"') and changed):
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + amount:.2f}", line)
            changed += 1
    if not changed:
        raise SystemExit(f"{args.lib}: no {timing_type} arc on pin {port}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"shifted {changed} table rows of {port} {timing_type} by {amount:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--block", required=True)
    wrapper.add_argument("--block-sdc", required=True)
    wrapper.add_argument("--verilog", required=True)
    wrapper.add_argument("--sdc", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--block", required=True)
    table.add_argument("--wrapper", required=True)
    table.add_argument("--tolerance", type=float, required=True)
    table.add_argument("--label", required=True)
    table.add_argument("--table", required=True)
    moved = commands.add_parser("shift")
    moved.add_argument("--lib", required=True)
    moved.add_argument("--case", required=True)
    moved.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
    elif args.command == "compare":
        sys.exit(compare(args))
    else:
        shift(args)


if __name__ == "__main__":
    main()
