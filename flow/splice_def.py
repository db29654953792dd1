#!/usr/bin/env python3
"""Routed wiring of the changed nets, spliced into the patched DEF."""

import argparse
import re
import sys


def sections(lines, name):
    """Start and end line of a DEF section."""
    start = next(index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line.strip()))
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {name}")
    return start, end


def statements(lines, start, end):
    """{name: text} of the statements between a section's head and end."""
    found = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        raise ValueError("a statement runs past the end of its section")
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--port-order", help="port names, one a line, in the order of the start database")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    patched = open(options.patched).readlines()
    routed = open(options.routed).readlines()
    changed = [line.strip() for line in open(options.changed) if line.strip()]

    # Vias that the router made
    routed_vias = {}
    if any(re.match(r"VIAS \d+ ;", line.strip()) for line in routed):
        start, end = sections(routed, "VIAS")
        routed_vias, _ = statements(routed, start, end)
    patched_vias = {}
    if any(re.match(r"VIAS \d+ ;", line.strip()) for line in patched):
        start, end = sections(patched, "VIAS")
        patched_vias, _ = statements(patched, start, end)
    new_vias = []
    for name, text in routed_vias.items():
        if name in patched_vias:
            if patched_vias[name] != text:
                raise ValueError(f"via {name} differs between the two DEFs")
        else:
            new_vias.append(text)

    # Changed nets
    start, end = sections(routed, "NETS")
    routed_nets, _ = statements(routed, start, end)
    start, end = sections(patched, "NETS")
    patched_nets, order = statements(patched, start, end)
    escaped = {name.replace("\\", ""): name for name in patched_nets}
    spliced = 0
    for name in changed:
        key = name if name in patched_nets else escaped.get(name)
        routed_key = name if name in routed_nets else next((n for n in routed_nets if n.replace("\\", "") == name), None)
        if key is None or routed_key is None:
            raise ValueError(f"net {name} is missing from a DEF")
        old_pins = re.findall(r"\( (\S+) (\S+) \)", patched_nets[key].split(" + ")[0])
        new_pins = re.findall(r"\( (\S+) (\S+) \)", routed_nets[routed_key].split(" + ")[0])
        if sorted(old_pins) != sorted(new_pins):
            raise ValueError(f"net {name} joins other pins in the routed DEF")
        patched_nets[key] = routed_nets[routed_key]
        spliced += 1

    text = patched[:start + 1] + [patched_nets[name] for name in order] + patched[end:]

    # Ports in the start database's order, which a database read from the
    # DEF takes over
    if options.port_order:
        ports = [line.strip() for line in open(options.port_order) if line.strip()]
        pin_start, pin_end = sections(text, "PINS")
        pins, _ = statements(text, pin_start, pin_end)
        if sorted(pins) != sorted(ports):
            raise ValueError("the ports of the DEF and of the start database differ")
        text = text[:pin_start + 1] + [pins[name] for name in ports] + text[pin_end:]
    if new_vias:
        via_start, via_end = sections(text, "VIAS")
        count = int(text[via_start].split()[1]) + len(new_vias)
        text = text[:via_start] + [f"VIAS {count} ;\n"] + text[via_start + 1:via_end] + new_vias + text[via_end:]
    open(options.out, "w").writelines(text)
    print(f"metal: {spliced} routed nets and {len(new_vias)} new vias spliced into {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
