#!/usr/bin/env python3
"""Metal-only patch: the changed cones of a revised netlist, mapped onto spare cells.

"cone" finds the changed ends and their cones as eco/cone_patch.py does and
writes them as one module of plain expressions, for synthesis onto the spare
masters alone. A new register becomes a spare flop on the ungated clock,
whose data input holds its value while its clock gate's enable is low.
It also lists the cuts' nets and rewired pins as timing queries for
flow/metal_timing.tcl.
"assign" reads the mapped module back, takes for each cell the free spare of
its master nearest to the pins that it joins, and writes the connections as
Tcl data for flow/metal_edit.tcl. With --refine it then moves and swaps the
cells among the free spares of their own and of substitute masters
(Refinement of the spare choice below).
"""

import argparse
import collections
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_patch  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_(\d+)$")
TIE_NET = "spare_c{:02d}_tie_lo"

# Other spare masters that can take a mapped cell's function: for each, the
# mapped cell's pin that each of its pins joins. A pin not named stays on its
# cluster's tie-low net. Each entry is checked against the Liberty functions
# before it is used.
SUBSTITUTES = {
    "INVx2_ASAP7_75t_L": [("NOR2x1_ASAP7_75t_L", {"A": "A"}),
                          ("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "A"}),
                          ("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "A"}),
                          ("OAI22x1_ASAP7_75t_L", {"A1": "A", "B1": "A"})],
    "NAND2x1_ASAP7_75t_L": [("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "B"}),
                            ("OAI22x1_ASAP7_75t_L", {"A1": "A", "B1": "B"})],
    "NOR2x1_ASAP7_75t_L": [("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
                           ("OAI22x1_ASAP7_75t_L", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})],
    "BUFx4_ASAP7_75t_L": [("XOR2x1_ASAP7_75t_L", {"A": "A"})],
}


def verilog_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def verilog_function(text, arguments):
    """A Liberty function as a Verilog expression over the given wires."""
    def token(match):
        word = match[0]
        if word in arguments:
            return arguments[word]
        return {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "1'b0", "1": "1'b1"}.get(word, word)
    if "'" in text:
        raise ValueError(f"postfix negation in {text} is not read")
    return re.sub(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()]", token, text)


# Cone

def write_cone(options):
    options.reach_new = True
    patch = cone_patch.find_patch(options)
    cells, base, revised = patch.cells, patch.base, patch.revised
    ports = {}
    inputs, outputs, wires, lines = [], [], set(), []

    port_nets = set(base.inputs.values()) | set(base.outputs.values())

    def base_port(net):
        if net in port_nets:
            raise ValueError(f"a cut lands on the port net {net}, whose load the abstract and views would change")
        name = verilog_name(net)
        if name not in ports:
            ports[name] = {"kind": "base", "net": net}
            inputs.append(name)
        return name

    def value(net):
        kind, target = patch.mapped[net]
        if kind == "base":
            driver = base.driver.get(target)
            if driver and driver[0] != "port" and cells[driver[0].master].outputs.get(driver[1]) in ("0", "1"):
                return "1'b" + cells[driver[0].master].outputs[driver[1]]
            return base_port(target)
        wires.add(verilog_name(target))
        return verilog_name(target)

    # Registers
    # The revised register is clocked behind a gate; its spare runs on the
    # free clock and takes the gate's enable as a hold select. The spare
    # holds the register's value, so its QN is the revised QN.
    registers = []
    for index, name in enumerate(patch.new_registers):
        instance = revised.instances[name]
        cell = cells[instance.master]
        clock_net = instance.pins[next(iter(cell.clocks))]
        driver = revised.driver.get(clock_net)
        enable = None
        if driver and driver[0] != "port":
            gate = driver[0]
            if not cells[gate.master].state:
                raise ValueError(f"{name} is clocked by {gate.name}, which is no clock gate")
            base_gate = base.instances.get(gate.name)
            if base_gate is None:
                raise ValueError(f"the base has no clock gate {gate.name} for {name}")
            enable = base_port(base_gate.pins["ENA"])
        q_port = f"q_{index}"
        d_port = f"d_{index}"
        ports[q_port] = {"kind": "spare_q", "register": name}
        ports[d_port] = {"kind": "spare_d", "register": name}
        inputs.append(q_port)
        outputs.append(d_port)
        for pin, net in instance.pins.items():
            if net in patch.mapped and patch.mapped[net][0] == "new" and pin in cell.outputs:
                function = cell.outputs[pin] or ""
                inverted = function.strip().startswith("!") or pin.startswith("QN")
                wire = verilog_name(patch.mapped[net][1])
                wires.add(wire)
                lines.append(f"  assign {wire} = {'' if inverted else '~'}{q_port};")
        data = value(instance.pins["D"])
        if enable:
            lines.append(f"  assign {d_port} = {enable} ? {data} : ~{q_port};")
        else:
            lines.append(f"  assign {d_port} = {data};")
        registers.append({"name": name, "enable": enable and ports[enable]["net"],
                          "gate": gate.name if enable else None})

    # Gates
    for name, instance in sorted(patch.added.items()):
        cell = cells[instance.master]
        if cell.state:
            continue
        arguments = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net in ("<0>", "<1>"):
                arguments[pin] = "1'b0" if net == "<0>" else "1'b1"
            elif net is None:
                raise ValueError(f"{name}/{pin} is open")
            else:
                arguments[pin] = value(net)
        for pin, function in cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None or net not in patch.mapped:
                continue
            wire = verilog_name(patch.mapped[net][1])
            wires.add(wire)
            lines.append(f"  assign {wire} = {verilog_function(function, arguments)};")

    # Ends
    # Pins that take the same new net share one output, so that the net has
    # one driver.
    rewire = []
    end_ports = {}
    for end_instance, end_pin, (kind, target), (name, pin) in patch.rewire:
        if kind == "base":
            rewire.append({"instance": end_instance, "pin": end_pin, "port": None, "net": target, "end": f"{name}/{pin}"})
            continue
        port = end_ports.get(target)
        if port is None:
            port = end_ports[target] = f"o_{len(outputs)}"
            outputs.append(port)
            ports[port] = {"kind": "end", "net": target}
            lines.append(f"  assign {port} = {verilog_name(target)};")
        rewire.append({"instance": end_instance, "pin": end_pin, "port": port, "net": target, "end": f"{name}/{pin}"})

    os.makedirs(options.out_dir, exist_ok=True)
    with open(os.path.join(options.out_dir, "cone.v"), "w") as handle:
        handle.write("// Generated by eco/metal_patch.py: the changed cones, for mapping onto spare cells\n")
        handle.write(f"module metal_cone ({', '.join(inputs + outputs)});\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for wire in sorted(wires - set(inputs) - set(outputs)):
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")
    state = {"ports": ports, "registers": registers, "rewire": rewire,
             "changed": [f"{name}/{pin}" for name, pin in patch.changed]}
    with open(os.path.join(options.out_dir, "cone.json"), "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
    # Timing queries on the start: the base nets that the cones read and the
    # base pins that take new nets (flow/metal_timing.tcl)
    with open(os.path.join(options.out_dir, "query.txt"), "w") as handle:
        for port in inputs:
            if ports[port]["kind"] == "base":
                handle.write(f"net\t{ports[port]['net']}\n")
        for entry in rewire:
            if entry["port"]:
                handle.write(f"pin\t{entry['instance']}\t{entry['pin']}\n")
    print(f"metal: {len(patch.changed)} changed ends, {len(registers)} new registers, "
          f"{sum(1 for i in patch.added.values() if not cells[i.master].state)} revised gates in the cones, "
          f"{len(rewire)} base pins to rewire")
    return 0


# Assignment

def read_mapped(path):
    """Cells and port connections of the mapped module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    assigns = dict(re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+?)\s*;", text))
    text = re.sub(r"\bassign\b[^;]*;", "", text)
    cells = []
    for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\?\S+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells.append((name, master, pins))
    return cells, assigns


def assign_spares(options):
    state = json.load(open(os.path.join(options.out_dir, "cone.json")))
    ports = state["ports"]
    cells, assigns = read_mapped(options.mapped)
    base = cone_patch.read_def(options.base)
    liberty = cone_patch.read_liberty(options.liberty)
    base.drivers_and_loads(liberty)

    # Free spares
    # A spare is free when every input that a change may take is on its
    # cluster's tie net and no output drives anything.
    free = collections.defaultdict(list)
    for name, instance in base.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        cell = liberty[instance.master]
        tie = TIE_NET.format(int(match[1]))
        data_inputs = [pin for pin in cell.inputs if pin not in cell.clocks and pin not in ("SE", "SI")]
        if any(instance.pins.get(pin) != tie for pin in data_inputs):
            continue
        if not cell.state and any(instance.pins.get(pin) for pin in cell.outputs):
            continue
        free[instance.master].append(instance)

    def take(master, point):
        if not free[master]:
            raise ValueError(f"no free spare {master} left")
        best = min(free[master], key=lambda spare: (abs(spare.place[0] - point[0]) + abs(spare.place[1] - point[1]), spare.name))
        free[master].remove(best)
        return best

    def driver_place(net):
        driver = base.driver.get(net)
        if driver and driver[0] != "port" and driver[0].place:
            return driver[0].place
        return None

    # Spare flops, each nearest to its clock gate, or to the centre of the
    # registers of its module where it has none
    flop_master = options.flop
    register_spares = {}
    for index, register in enumerate(state["registers"]):
        if register["gate"]:
            anchor = base.instances[register["gate"]].place
        else:
            module = register["name"].rsplit(".", 1)[0] + "."
            places = [instance.place for name, instance in base.instances.items()
                      if name.startswith(module) and instance.place and liberty[instance.master].state]
            anchor = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) if places else None
        if anchor is None:
            raise ValueError(f"no place to anchor the spare flop of {register['name']}")
        spare = take(flop_master, anchor)
        register_spares[index] = spare
        register["spare"] = spare.name
        register["spare_place"] = spare.place
        register["q_net"] = spare.pins.get("QN")
        if not register["q_net"]:
            raise ValueError(f"spare flop {spare.name} has no net on QN")

    # Names of new nets
    # A change made on a layout that an earlier change already edited must
    # not take the names of that change's nets: the layout script would join
    # the existing net. Where a name is taken, every new net of this change
    # takes the first prefix metal2_, metal3_, ... under which none is.
    def plain_name(text):
        return re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_")
    suffixes = {f"{spare.name}_d" for spare in register_spares.values()}
    suffixes |= {plain_name(entry["net"]) for port, entry in ports.items() if entry["kind"] not in ("base", "spare_q", "spare_d")}
    suffixes |= {plain_name(value) for _, _, pins in cells for value in pins.values()}
    suffixes |= {plain_name(value) for value in assigns.values()}
    taken = set(base.driver) | set(base.loads)
    for instance in base.instances.values():
        taken.update(instance.pins.values())
    prefix = "metal_"
    for number in range(2, 100):
        if not any(prefix + suffix in taken for suffix in suffixes):
            break
        prefix = f"metal{number}_"
    else:
        raise ValueError("no free prefix for the names of the new nets")
    if prefix != "metal_":
        print(f"metal: the layout has nets named metal_*, so the new nets are named {prefix}*")

    # Nets of the mapped module's ports in the layout
    port_net = {}
    for port, entry in ports.items():
        if entry["kind"] == "base":
            port_net[port] = ("base", entry["net"])
        elif entry["kind"] == "spare_q":
            index = int(port.split("_")[1])
            port_net[port] = ("base", state["registers"][index]["q_net"])
        elif entry["kind"] == "spare_d":
            index = int(port.split("_")[1])
            port_net[port] = ("new", f"{prefix}{register_spares[index].name}_d")
        else:
            port_net[port] = ("new", prefix + plain_name(entry["net"]))

    def net_of(value):
        value = value.strip()
        if value in ("1'b0", "1'h0"):
            raise ValueError("the mapped cone drives a constant 0; tie cells are not mapped")
        if value in port_net:
            return port_net[value]
        return ("new", prefix + plain_name(value))

    # An output that synthesis joined straight to another net
    for left, right in assigns.items():
        if left not in port_net or port_net[left][0] != "new":
            raise ValueError(f"cannot take assign {left} = {right}")
        port_net[left] = net_of(right)

    # Anchors: the layout places of the base pins that each cell joins,
    # then the places of its neighbours, repeated
    loads_of = collections.defaultdict(list)
    for entry in state["rewire"]:
        if entry["port"]:
            loads_of[port_net[entry["port"]]].append(base.instances[entry["instance"]].place)
    for index, spare in register_spares.items():
        loads_of[port_net[f"d_{index}"]].append(spare.place)

    mapped = []
    for name, master, pins in cells:
        connections = {}
        for pin, value in pins.items():
            connections[pin] = net_of(value)
        mapped.append({"name": name, "master": master, "pins": connections})
    cell_lib = {cell["master"]: liberty[cell["master"]] for cell in mapped}
    driven_by = {}
    for cell in mapped:
        for pin, net in cell["pins"].items():
            if pin in cell_lib[cell["master"]].outputs:
                driven_by[net] = cell["name"]

    fixed = {}
    for cell in mapped:
        points = []
        for pin, (kind, net) in cell["pins"].items():
            if kind == "base":
                place = driver_place(net)
                if place:
                    points.append(place)
            points += [place for place in loads_of.get((kind, net), []) if place]
        fixed[cell["name"]] = points
    place = {cell["name"]: None for cell in mapped}
    for cell in mapped:
        points = fixed[cell["name"]]
        if points:
            place[cell["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for _ in range(30):
        for cell in mapped:
            points = list(fixed[cell["name"]])
            for pin, key in cell["pins"].items():
                for other in mapped:
                    if other is cell:
                        continue
                    if key in other["pins"].values() and place[other["name"]]:
                        points.append(place[other["name"]])
            if points:
                place[cell["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Spares, cells with most fixed pins first
    order = sorted(mapped, key=lambda cell: (-len(fixed[cell["name"]]), cell["name"]))
    for cell in order:
        if place[cell["name"]] is None:
            raise ValueError(f"{cell['name']} has no anchor")
        spare = take(cell["master"], place[cell["name"]])
        cell["spare"] = spare.name
        cell["spare_place"] = spare.place
        cell["spare_master"] = cell["master"]
        cell["spare_pins"] = dict(cell["pins"])
        cell["distance"] = abs(spare.place[0] - place[cell["name"]][0]) + abs(spare.place[1] - place[cell["name"]][1])
    if options.refine:
        arrivals = requireds = None
        if options.timing:
            timing = read_timing(options.timing)
            arrivals = timing["net"]
            requireds = {}
            for entry in state["rewire"]:
                if entry["port"]:
                    required = timing["pin"].get((entry["instance"], entry["pin"]))
                    if required is not None:
                        key = port_net[entry["port"]]
                        requireds[key] = min(required, requireds.get(key, required))
            for index, spare in register_spares.items():
                if spare.name not in timing["flop"]:
                    raise ValueError(f"{options.timing}: no clock arrival at {spare.name}")
                requireds[port_net[f"d_{index}"]] = timing["flop"][spare.name] + timing["period"] - REFINE_FLOP_SETUP_PS
        flop_nets = [register["q_net"] for register in state["registers"]]
        refine(options, mapped, free, base, liberty, loads_of, place, arrivals, requireds, flop_nets)

    # Tcl data for the layout script
    def quote(text):
        return "{" + text + "}"

    new_nets = sorted({net for cell in mapped for kind, net in cell["pins"].values() if kind == "new"}
                      | {port_net[f"d_{index}"][1] for index in register_spares})
    with open(options.out, "w") as out:
        out.write("# Generated by eco/metal_patch.py\n")
        out.write(f"set metal_new_nets {{{' '.join(quote(net) for net in new_nets)}}}\n")
        out.write("set metal_cells {\n")
        for cell in sorted(mapped, key=lambda cell: cell["spare"]):
            connections = " ".join(f"{pin} {quote(net)}" for pin, (kind, net) in sorted(cell["spare_pins"].items()))
            out.write(f"    {{{cell['spare']} {cell['spare_master']} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set metal_registers {\n")
        for index, register in enumerate(state["registers"]):
            out.write(f"    {{{register['spare']} {quote(port_net[f'd_{index}'][1])} {quote(register['name'])}}}\n")
        out.write("}\n")
        out.write("set metal_rewire {\n")
        for entry in state["rewire"]:
            net = port_net[entry["port"]][1] if entry["port"] else entry["net"]
            out.write(f"    {{{quote(entry['instance'])} {entry['pin']} {quote(net)}}}\n")
        out.write("}\n")

    # Register map for the proof's ladder
    with open(os.path.join(options.out_dir, "registers.tsv"), "w") as handle:
        handle.write("# new registers and their spare flops, generated by eco/metal_patch.py\n")
        for register in state["registers"]:
            handle.write(f"{register['name']}\t{register['spare']}\n")

    microns = options.dbu
    with open(options.report, "w") as report:
        report.write(f"changed ends ({len(state['changed'])}):\n")
        for end in state["changed"]:
            report.write(f"  {end}\n")
        report.write(f"registers on spare flops ({len(state['registers'])}):\n")
        for register in state["registers"]:
            x, y = register["spare_place"]
            select = f"hold select {register['enable']}" if register["enable"] else "enable in its own cone"
            report.write(f"  {register['name']} -> {register['spare']} at ({x / microns:.1f}, {y / microns:.1f}) um, {select}\n")
        report.write(f"gates on spares ({len(mapped)}):\n")
        for cell in sorted(mapped, key=lambda cell: cell["spare"]):
            x, y = cell["spare_place"]
            role = "" if cell["spare_master"] == cell["master"] else f" as {cell['master']}"
            report.write(f"  {cell['spare']} {cell['spare_master']}{role} at ({x / microns:.1f}, {y / microns:.1f}) um, "
                         f"{cell['distance'] / microns:.1f} um from its anchor\n")
        report.write(f"rewired base pins ({len(state['rewire'])}):\n")
        for entry in state["rewire"]:
            net = port_net[entry["port"]][1] if entry["port"] else entry["net"]
            report.write(f"  {entry['instance']}/{entry['pin']} -> {net} (for {entry['end']})\n")
    by_master = collections.Counter(cell["spare_master"] for cell in mapped)
    print(f"metal: {len(register_spares)} spare flops and {len(mapped)} spare gates "
          f"({', '.join(f'{count} {master}' for master, count in sorted(by_master.items()))}), "
          f"{len(state['rewire'])} base pins rewired")
    return 0

# Refinement of the spare choice
# The nearest free spare of each cell's own master can leave a chain of
# cells spread over distant clusters once the near spares are taken. The
# refinement moves and swaps cells among the free spares of their own or a
# substitute master, by annealing with a fixed seed, against an estimate in
# microns: the half-perimeter of every new net, the branch from each base net
# to its new pin, the chain of cells and wires to each end of the cones (the
# longest weighted again), and a small charge for each substitute.
REFINE_GATE = 10.0
REFINE_PATH_WEIGHT = 2.0
REFINE_END_WEIGHT = 1.0
REFINE_SUBSTITUTE = 2.0
# With the start's timing at the cuts (--timing), the chain terms give way to
# an estimate of each end's slack at the slow corner: a spare gate's delay
# and its wire's by length, the branch on a base net by length, and a spare
# flop's setup with the clock's uncertainty. Each picosecond that an end
# falls short of the margin costs as much as REFINE_SLACK_WEIGHT microns of
# wire. The figures are rough fits to the spare gates' paths at the slow
# corner of the layouts made so far.
REFINE_GATE_PS = 30.0
REFINE_WIRE_PS = 2.5
REFINE_BRANCH_PS = 2.5
REFINE_FLOP_SETUP_PS = 60.0
REFINE_MARGIN_PS = 60.0
REFINE_SLACK_WEIGHT = 2.0
# A spare gate or spare flop drives at most this half-perimeter of wire
# before each further micron costs REFINE_OVER_WEIGHT: the grade's first
# refined layout broke the slew limit at SS (0.32 ns) on a spare flop's
# output spread over 108 um.
REFINE_MAX_WIRE = 60.0
REFINE_OVER_WEIGHT = 10.0


def substitutes_of(liberty, master):
    """The spare masters that give a mapped master's function, with their pins."""
    cell = liberty[master]
    outputs = list(cell.outputs)
    found = [(master, {pin: pin for pin in cell.inputs + outputs})]
    for other, pins in SUBSTITUTES.get(master, []):
        spare = liberty[other]
        if len(outputs) != 1 or list(spare.outputs) != outputs:
            raise ValueError(f"{other} cannot stand for {master}: outputs differ")
        want = cone_patch.compile_function(cell.outputs[outputs[0]], cell.inputs, 1)
        got = cone_patch.compile_function(spare.outputs[outputs[0]], spare.inputs, 1)
        for bits in range(1 << len(cell.inputs)):
            values = {pin: (bits >> index) & 1 for index, pin in enumerate(cell.inputs)}
            tied = [values[pins[pin]] if pin in pins else 0 for pin in spare.inputs]
            if want(*[values[pin] for pin in cell.inputs]) != got(*tied):
                raise ValueError(f"{other} with pins {pins} does not give the function of {master}")
        found.append((other, dict(pins, **{pin: pin for pin in outputs})))
    return found


def read_timing(path):
    """The start's timing at the cuts, as flow/metal_timing.tcl writes it."""
    timing = {"net": {}, "pin": {}, "flop": {}, "period": None}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "period" and len(fields) == 2:
            timing["period"] = float(fields[1])
        elif fields[0] in ("net", "flop") and len(fields) == 3:
            timing[fields[0]][fields[1]] = float(fields[2])
        elif fields[0] == "pin" and len(fields) == 4:
            timing["pin"][(fields[1], fields[2])] = float(fields[3])
        else:
            raise ValueError(f"{path}: line not read: {line.rstrip()}")
    if timing["period"] is None:
        raise ValueError(f"{path}: no period")
    return timing


def refine(options, mapped, free, base, liberty, loads_of, anchor, arrivals=None, requireds=None, flop_nets=()):
    microns = options.dbu
    generator = random.Random(options.refine_seed)
    instances = base.instances

    # Pool: the free spares and the ones that the first choice took
    pool = {}
    for master, spares in free.items():
        for spare in spares:
            pool[spare.name] = spare
    for cell in mapped:
        pool[cell["spare"]] = instances[cell["spare"]]
    choices = {}
    for cell in mapped:
        ways = substitutes_of(liberty, cell["master"])
        choices[cell["name"]] = [(spare.name, master, pins) for master, pins in ways
                                 for spare in pool.values() if spare.master == master]
    by_name = {cell["name"]: cell for cell in mapped}
    where = {cell["name"]: (cell["spare"], cell["master"], {pin: pin for pin in cell["pins"]}) for cell in mapped}
    holder = {cell["spare"]: cell["name"] for cell in mapped}

    def point(name):
        return instances[where[name][0]].place

    base_points = {}

    def branch(net, place):
        if net not in base_points:
            points = []
            driver = base.driver.get(net)
            if driver and driver[0] != "port" and driver[0].place:
                points.append(driver[0].place)
            points += [load[0].place for load in base.loads.get(net, []) if load[0] != "port" and load[0].place]
            base_points[net] = points
        points = base_points[net]
        if not points:
            return 0.0
        return min(abs(x - place[0]) + abs(y - place[1]) for x, y in points) / microns

    # Cells in an order where each follows the drivers of its inputs
    driver_of = {}
    for cell in mapped:
        outputs = liberty[cell["master"]].outputs
        for pin, key in cell["pins"].items():
            if pin in outputs:
                driver_of[key] = cell["name"]
    order, seen = [], set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        cell = by_name[name]
        for pin, key in cell["pins"].items():
            if pin not in liberty[cell["master"]].outputs and key in driver_of:
                visit(driver_of[key])
        order.append(name)
    for cell in mapped:
        visit(cell["name"])
    members = collections.defaultdict(list)
    for cell in mapped:
        for key in set(cell["pins"].values()):
            members[key].append(cell["name"])
    # Ends: nets with a load outside the cones (a rewired base pin or a spare
    # flop's data input)
    end_keys = {key for key, places in loads_of.items() if places}

    timed = requireds is not None

    def cost():
        total = 0.0
        length = {}
        for key, names in members.items():
            if key[0] != "new":
                continue
            points = [point(name) for name in names] + [place for place in loads_of.get(key, []) if place]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            length[key] = (max(xs) - min(xs) + max(ys) - min(ys)) / microns
            total += length[key]
            total += REFINE_OVER_WEIGHT * max(0.0, length[key] - REFINE_MAX_WIRE)
        for net in flop_nets:
            names = members.get(("base", net), [])
            if not names:
                continue
            branch(net, point(names[0]))
            points = [point(name) for name in names] + base_points[net]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            total += REFINE_OVER_WEIGHT * max(0.0, (max(xs) - min(xs) + max(ys) - min(ys)) / microns - REFINE_MAX_WIRE)
        arrival = {}
        longest = 0.0
        ends = 0.0
        timed_arrival = {}
        for name in order:
            cell = by_name[name]
            outputs = liberty[cell["master"]].outputs
            latest = 0.0
            latest_ps = 0.0
            for pin, key in cell["pins"].items():
                if pin in outputs:
                    continue
                if key[0] == "new" and key in arrival:
                    latest = max(latest, arrival[key])
                    latest_ps = max(latest_ps, timed_arrival[key])
                elif key[0] == "base":
                    distance = branch(key[1], point(name))
                    total += distance
                    latest = max(latest, distance)
                    if timed:
                        latest_ps = max(latest_ps, arrivals.get(key[1], 0.0) + REFINE_BRANCH_PS * distance)
            for pin, key in cell["pins"].items():
                if pin in outputs:
                    arrival[key] = latest + REFINE_GATE + length.get(key, 0.0)
                    timed_arrival[key] = latest_ps + REFINE_GATE_PS + REFINE_WIRE_PS * length.get(key, 0.0)
                    longest = max(longest, arrival[key])
                    if key in end_keys:
                        ends += arrival[key]
            if where[name][1] != cell["master"]:
                total += REFINE_SUBSTITUTE
        if timed:
            short = 0.0
            worst = None
            for key, required in requireds.items():
                if key in timed_arrival:
                    slack = required - timed_arrival[key]
                    worst = slack if worst is None else min(worst, slack)
                    short += max(0.0, REFINE_MARGIN_PS - slack)
            return total + REFINE_SLACK_WEIGHT * short, total, worst if worst is not None else 0.0
        return total + REFINE_PATH_WEIGHT * longest + REFINE_END_WEIGHT * ends, total, longest

    start = cost()
    current = start[0]
    best = (current, dict(where))
    names = sorted(by_name)
    moves = options.refine
    for step in range(moves):
        temperature = 20.0 * (0.005 ** (step / moves))
        name = generator.choice(names)
        here = point(name)
        near = sorted(choices[name], key=lambda way: (abs(pool[way[0]].place[0] - here[0]) + abs(pool[way[0]].place[1] - here[1]), way[0], way[1]))[:30]
        spare, master, pins = generator.choice(near)
        if spare == where[name][0]:
            continue
        other = holder.get(spare)
        old = dict(where)
        if other is not None:
            # Swap, when the other cell can take this one's spare
            mine = where[name][0]
            fits = [way for way in choices[other] if way[0] == mine]
            if not fits:
                continue
            where[other] = fits[0]
            holder[mine] = other
        else:
            del holder[where[name][0]]
        where[name] = (spare, master, pins)
        holder[spare] = name
        trial = cost()[0]
        if trial <= current or generator.random() < pow(2.718281828, (current - trial) / temperature):
            current = trial
            if current < best[0]:
                best = (current, dict(where))
        else:
            where.clear()
            where.update(old)
            holder.clear()
            holder.update({spare_name: cell_name for cell_name, (spare_name, _, _) in where.items()})
    where.clear()
    where.update(best[1])
    end = cost()
    last = (f"worst estimated slack {start[2]:.1f} to {end[2]:.1f} ps" if timed
            else f"longest chain {start[2]:.1f} to {end[2]:.1f} um")
    print(f"metal: spare choice refined in {moves} moves (seed {options.refine_seed}): estimate {start[0]:.1f} to {end[0]:.1f} um, "
          f"wires {start[1]:.1f} to {end[1]:.1f} um, {last}")
    for cell in mapped:
        spare, master, pins = where[cell["name"]]
        cell["spare"] = spare
        cell["spare_place"] = pool[spare].place
        cell["spare_master"] = master
        cell["spare_pins"] = {spare_pin: cell["pins"][pin] for spare_pin, pin in pins.items()}
        target = anchor[cell["name"]]
        cell["distance"] = abs(pool[spare].place[0] - target[0]) + abs(pool[spare].place[1] - target[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["cone", "assign"])
    parser.add_argument("--base", required=True, help="routed base layout, DEF")
    parser.add_argument("--revised", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--exclude-port", nargs="*", default=[])
    parser.add_argument("--zero-port", nargs="*", default=["scan_en"])
    parser.add_argument("--layout-only", nargs="*", default=["spare_*"])
    parser.add_argument("--redrive-depth", type=int, default=0,
                        help="gates back from a changed end within which a base net may be driven anew (0: none)")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--mapped", help="the cone mapped onto spare masters")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", help="Tcl data for the layout script")
    parser.add_argument("--report")
    parser.add_argument("--refine", type=int, default=0,
                        help="moves of the refinement of the spare choice (0: the nearest spare of each cell's own master)")
    parser.add_argument("--refine-seed", type=int, default=1)
    parser.add_argument("--timing", help="the start's timing at the cuts, from flow/metal_timing.tcl, for the refinement")
    options = parser.parse_args()
    if options.step == "cone":
        return write_cone(options)
    return assign_spares(options)


if __name__ == "__main__":
    sys.exit(main())
