"""Pin and supply-strap tables of a routed block, read from its DEF."""

import argparse
import re
from collections import defaultdict


def read_die(path):
    """Database units per micron, die width and height."""
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None:
                    raise SystemExit(f"{path}: DIEAREA before UNITS")
                return units, x1 - x0, y1 - y0
    raise SystemExit(f"{path}: no DIEAREA")


def read_pins(path):
    """Yield (name, direction, use, layer, box, place) for every pin shape of the DEF."""
    inside = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                entry = {"name": words[1], "shapes": [], "direction": "", "use": ""}
                if "DIRECTION" in words:
                    entry["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    entry["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                entry["shapes"].append((layer, numbers))
            if "PLACED" in words or "FIXED" in words:
                if words[-2] != "N":
                    raise SystemExit(f"{path}: pin {entry['name']} is not in orientation N")
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                place = numbers[-2:]
                for layer, box in entry["shapes"]:
                    yield entry["name"], entry["direction"], entry["use"], layer, box, place


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, width, height = read_die(arguments.def_file)
    signals = defaultdict(list)
    supplies = defaultdict(list)
    for name, direction, use, layer, box, place in read_pins(arguments.def_file):
        x0, y0 = place[0] + box[0], place[1] + box[1]
        x1, y1 = place[0] + box[2], place[1] + box[3]
        if use in ("POWER", "GROUND"):
            supplies[name].append((layer, x0, y0, x1, y1))
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = edge_of(x, y, width, height)
        along = y if edge in ("west", "east") else x
        signals[(edge, group_of(name))].append((name, direction, layer, along, x1 - x0, y1 - y0))

    lines = [f"die {width / units:.3f} x {height / units:.3f} um", ""]

    # Signal pins by edge
    if not signals or not supplies:
        raise SystemExit(f"{arguments.def_file}: no signal or no supply pins read")
    lines.append(f"{'edge':6} {'pins':28} {'dir':6} {'count':>5} {'layer':5} {'from um':>8} {'to um':>8} {'size um':>12}")
    total = 0
    for (edge, group) in sorted(signals, key=lambda key: (["west", "north", "east", "south"].index(key[0]), key[1])):
        pins = signals[(edge, group)]
        layers = ",".join(sorted({pin[2] for pin in pins}))
        directions = ",".join(sorted({pin[1].lower() for pin in pins}))
        positions = [pin[3] / units for pin in pins]
        size = f"{pins[0][4] / units:.3f}x{pins[0][5] / units:.3f}"
        lines.append(f"{edge:6} {group:28} {directions:6} {len(pins):5d} {layers:5} "
                     f"{min(positions):8.3f} {max(positions):8.3f} {size:>12}")
        total += len(pins)
    edges = defaultdict(int)
    for (edge, _), pins in signals.items():
        edges[edge] += len(pins)
    lines.append("")
    lines.append("signal pins: " + ", ".join(f"{edge} {edges[edge]}" for edge in ["west", "north", "east", "south"])
                 + f", total {total}")

    # Supply straps
    lines.append("")
    lines.append(f"{'net':4} {'layer':5} {'straps':>6} {'width um':>9} {'pitch um':>9} {'first um':>9} {'last um':>9} "
                 f"{'from y':>8} {'to y':>8}")
    for net in sorted(supplies):
        shapes = sorted(supplies[net], key=lambda shape: shape[1])
        centers = [(shape[1] + shape[3]) / 2 / units for shape in shapes]
        pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
        widths = sorted({round((shape[3] - shape[1]) / units, 3) for shape in shapes})
        layers = ",".join(sorted({shape[0] for shape in shapes}))
        lines.append(f"{net:4} {layers:5} {len(shapes):6d} {'/'.join(map(str, widths)):>9} "
                     f"{'/'.join(map(str, pitches)):>9} {centers[0]:9.3f} {centers[-1]:9.3f} "
                     f"{min(shape[2] for shape in shapes) / units:8.3f} {max(shape[4] for shape in shapes) / units:8.3f}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
