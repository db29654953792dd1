#!/usr/bin/env python3
"""Die, core, signal pins and supply pins of a DEF, written as a reference or checked against one."""

import argparse
import hashlib
import re
import shlex
import sys
from collections import Counter

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "FILLS",
            "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
GROUPS = ["die", "core", "signal pins", "supply pins"]
SHOWN = 10


class DefError(Exception):
    pass


def read_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return [int(tokens[index + 1]), int(tokens[index + 2])], index + 4
    except ValueError:
        raise DefError(f"{where}: point '{' '.join(tokens[index:index + 4])}' is not in database units")


def read_pin(tokens):
    """One PINS entry as its attributes and a list of shapes, each (place, kind, layer, coordinates)."""
    try:
        return read_pin_words(tokens)
    except IndexError:
        raise DefError(f"PINS: '{' '.join(tokens[:6])}' ends too soon")


def read_pin_words(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"PINS: cannot read '{' '.join(tokens[:6])}'")
    name = tokens[1]
    where = f"pin {name}"
    attributes = {"net": name, "direction": "-", "use": "-"}
    special = False
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{where}: cannot read '{' '.join(tokens[index:index + 4])}'")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            attributes[key.lower()] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            special = True
        elif key == "PORT":
            port = {"place": None, "shapes": []}
            ports.append(port)
        elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"place": None, "shapes": []}
                ports.append(port)
            if key in ("PLACED", "FIXED", "COVER"):
                point, index = read_point(tokens, index, where)
                if index >= len(tokens) or tokens[index] == "+":
                    raise DefError(f"{where}: {key} without an orientation")
                port["place"] = (point[0], point[1], tokens[index])
                index += 1
                continue
            # Mask, spacing and width options stay with the layer name.
            layer = [tokens[index]]
            index += 1
            while index < len(tokens) and tokens[index] not in ("(", "+"):
                layer.append(tokens[index])
                index += 1
            coordinates = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, where)
                coordinates += point
            wanted = {"LAYER": 4, "VIA": 2}.get(key)
            if (wanted and len(coordinates) != wanted) or (key == "POLYGON" and len(coordinates) < 6):
                raise DefError(f"{where}: {key} {layer[0]} has {len(coordinates) // 2} points")
            kind = {"LAYER": "rect", "POLYGON": "polygon", "VIA": "via"}[key]
            port["shapes"].append((kind, ",".join(layer), tuple(coordinates)))
        elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise DefError(f"{where}: unknown keyword {key}")

    shapes = [(port["place"],) + shape for port in ports for shape in port["shapes"]]
    group = "supply pins" if special or attributes["use"] in ("POWER", "GROUND") else "signal pins"
    return name, group, (attributes["net"], attributes["direction"], attributes["use"]), shapes


def read_def(path):
    """Units, die, core, and the pins of each group, from a DEF."""
    units = None
    die = None
    rows = []
    pins = {"signal pins": {}, "supply pins": {}}
    declared = None
    read_pins = 0
    section = None
    statement = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section] or (section == "BEGINEXT" and words[0] == "ENDEXT"):
                    section = None
                elif section == "PINS":
                    statement += words
                    if statement[-1] == ";":
                        try:
                            name, group, attributes, shapes = read_pin(statement[:-1])
                        except DefError as error:
                            raise DefError(f"{path}:{number}: {error}")
                        if name in pins["signal pins"] or name in pins["supply pins"]:
                            raise DefError(f"{path}: pin {name} appears twice")
                        pins[group][name] = (attributes, shapes)
                        read_pins += 1
                        statement = []
                continue
            if not statement and (words[0] in SECTIONS or words[0] == "BEGINEXT"):
                section = words[0]
                continue
            if not statement and words[0] == "PINS":
                if len(words) != 3 or not words[1].isdigit():
                    raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
                declared = int(words[1])
                section = "PINS"
                continue
            if not statement and words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            statement += words
            if statement[-1] != ";":
                continue
            try:
                if statement[0] == "UNITS":
                    units = int(statement[3])
                elif statement[0] == "DIEAREA":
                    index = 1
                    die = []
                    while statement[index] == "(":
                        point, index = read_point(statement, index, "DIEAREA")
                        die += point
                elif statement[0] == "ROW":
                    rows.append(read_row(statement))
            except (IndexError, ValueError):
                raise DefError(f"{path}:{number}: cannot read '{' '.join(statement)}'")
            statement = []

    if section or statement:
        raise DefError(f"{path}: ends inside {section or statement[0]}")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, so the DEF is cut short")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or no DIEAREA")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if read_pins != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {read_pins} read")
    return units, die, core_of(rows), pins


def read_row(statement):
    try:
        name, site, x, y = statement[1], statement[2], int(statement[3]), int(statement[4])
        columns, lines, step_x, step_y = 1, 1, 0, 0
        if "DO" in statement:
            at = statement.index("DO")
            columns, lines = int(statement[at + 1]), int(statement[at + 3])
        if "STEP" in statement:
            at = statement.index("STEP")
            step_x, step_y = int(statement[at + 1]), int(statement[at + 2])
    except (IndexError, ValueError):
        raise DefError(f"cannot read '{' '.join(statement)}'")
    if lines != 1 or step_y != 0 or step_x <= 0:
        raise DefError(f"row {name} is not one horizontal row of abutting sites")
    return site, x, y, columns * step_x


def core_of(rows):
    """Sites and bounding box of the rows, or None without rows."""
    if not rows:
        return None
    # The DEF does not give the site's height, so the smallest pitch between
    # rows stands in for it. Rows of a standard-cell core abut.
    heights = sorted({row[2] for row in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        raise DefError("the rows stand on one line, which gives no row height")
    height = min(pitches)
    sites = ",".join(sorted({row[0] for row in rows}))
    box = (min(row[1] for row in rows), min(row[2] for row in rows),
           max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + height)
    return sites, box


# Records
# Every value is a string of whole words, the same in the reference and
# in the DEF read, so that the two compare as text.
def records(units, die, core, pins):
    found = {"die": {"die": f"units {units} points {' '.join(map(str, die))}"}}
    found["core"] = {"core": f"site {core[0]} box {' '.join(map(str, core[1]))}"} if core else {}
    for group in ("signal pins", "supply pins"):
        found[group] = {}
        for name, (attributes, shapes) in pins[group].items():
            found[group][name] = ("net {} direction {} use {}".format(*attributes),
                                  Counter(shape_text(shape) for shape in shapes))
    return found


def shape_text(shape):
    place, kind, layer, coordinates = shape
    at = "unplaced" if place is None else "at {} {} {}".format(*place)
    return f"{at} {kind} {layer} {' '.join(map(str, coordinates))}"


def microns(text, units):
    words = text.split()
    for index, word in enumerate(words):
        if re.fullmatch(r"-?\d+", word) and words[index - 1] != "units":
            words[index] = f"{int(word) / units:.3f}"
    return " ".join(words)


def numeric_order(text):
    return [(0, int(word), "") if re.fullmatch(r"-?\d+", word) else (1, 0, word) for word in text.split()]


def write_reference(path, def_path, found):
    with open(def_path, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    lines = [f"# Generated from {def_path} by scripts/outline_compare.py, not edited by hand",
             f"# Command: {command}",
             f"# DEF sha256: {digest}"]
    lines.append(f"die {found['die']['die']}")
    lines.append(f"core {found['core']['core']}")
    for group, tag in (("signal pins", "signal"), ("supply pins", "supply")):
        for name in sorted(found[group]):
            attributes, shapes = found[group][name]
            lines.append(f"{tag} {name} pin {attributes}")
            for shape in sorted(shapes.elements(), key=numeric_order):
                lines.append(f"{tag} {name} shape {shape}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_reference(path):
    found = {group: {} for group in GROUPS}
    source = None
    tags = {"signal": "signal pins", "supply": "supply pins"}
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if text.startswith("# DEF sha256:"):
            source = text.split(":", 1)[1].strip()
        if not text.strip() or text.startswith("#"):
            continue
        words = text.split(" ", 3)
        if words[0] in ("die", "core"):
            found[words[0]][words[0]] = text.split(" ", 1)[1]
        elif words[0] in tags and len(words) == 4 and words[2] in ("pin", "shape"):
            entry = found[tags[words[0]]].setdefault(words[1], [None, Counter()])
            if words[2] == "pin":
                entry[0] = words[3]
            else:
                entry[1][words[3]] += 1
        else:
            raise DefError(f"{path}:{number}: cannot read '{text}'")
    for group in ("signal pins", "supply pins"):
        for name, entry in found[group].items():
            if entry[0] is None:
                raise DefError(f"{path}: {group[:-5]} pin {name} has shapes but no pin line")
            found[group][name] = tuple(entry)
    return found, source


# Comparison
def describe(text, units):
    """A die or core record in microns."""
    words = text.split()
    points = microns(" ".join(words[3:]), units).split()
    corners = " ".join(f"({x} {y})" for x, y in zip(points[::2], points[1::2]))
    if words[0] == "units":
        return f"{corners} um, {words[1]} units per um"
    return f"{corners} um, rows of {words[1]}"


def compare_pins(kind, reference, actual, units):
    differences = []
    for name in sorted(set(reference) | set(actual)):
        if name not in actual:
            differences.append(f"{kind} pin {name}: in the reference, not in the DEF")
            continue
        if name not in reference:
            differences.append(f"{kind} pin {name}: not in the reference")
            continue
        (wanted, wanted_shapes), (found, found_shapes) = reference[name], actual[name]
        if found != wanted:
            differences.append(f"{kind} pin {name}: {found}, reference {wanted}")
        missing = sorted((wanted_shapes - found_shapes).elements(), key=numeric_order)
        new = sorted((found_shapes - wanted_shapes).elements(), key=numeric_order)
        for index in range(max(len(missing), len(new))):
            if index < len(missing) and index < len(new):
                text = f"{microns(new[index], units)}, reference {microns(missing[index], units)}"
            elif index < len(new):
                text = f"{microns(new[index], units)}, not in the reference"
            else:
                text = f"reference {microns(missing[index], units)} is missing"
            differences.append(f"{kind} pin {name}: {text}")
    return differences


def check(reference_path, def_path):
    reference, source = read_reference(reference_path)
    units, die, core, pins = read_def(def_path)
    actual = records(units, die, core, pins)
    print(f"outline_compare: {def_path} against {reference_path} (from a DEF with sha256 {source})")

    failed = 0
    for group in GROUPS:
        wanted, found = reference[group], actual[group]
        if not wanted:
            raise DefError(f"{reference_path}: no {group}")
        if not found:
            print(f"FAIL {group}: none in {def_path}")
            failed += 1
            continue
        if group in ("die", "core"):
            summary = describe(found[group], units)
            differences = [] if found == wanted else [f"{summary}, reference {describe(wanted[group], units)}"]
        else:
            differences = compare_pins(group.split()[0], wanted, found, units)
            shapes = sum(sum(entry[1].values()) for entry in found.values())
            summary = f"{len(found)} pins, {shapes} shapes"
        if not differences:
            print(f"PASS {group}: {summary}, as in the reference")
            continue
        failed += 1
        print(f"FAIL {group}: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        for difference in differences[:SHOWN]:
            print(f"  {difference}")
        if len(differences) > SHOWN:
            print(f"  and {len(differences) - SHOWN} more")
    print(f"outline_compare: {len(GROUPS) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="REFERENCE", help="write the reference of the DEF")
    action.add_argument("--check", metavar="REFERENCE", help="compare the DEF with the reference")
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()

    try:
        if options.check:
            return check(options.check, options.def_file)
        found = records(*read_def(options.def_file))
        empty = [group for group in GROUPS if not found[group]]
        if empty:
            raise DefError(f"{options.def_file}: no {' and no '.join(empty)}")
        write_reference(options.write, options.def_file, found)
        print(f"outline_compare: wrote {options.write}: " +
              ", ".join(f"{len(found[group])} {group}" for group in GROUPS[2:]))
        return 0
    except (DefError, OSError) as error:
        print(f"ERROR outline_compare: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
