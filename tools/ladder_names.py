# Register ladder of the synthesis stages, renamed to the flip-flops of a netlist
import re
import sys

ladder_path, netlist_path = sys.argv[1:3]
moved = {}
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        if line.strip() and not line.startswith("#"):
            register, flop = line.split()
            moved[register] = flop
kind = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")

# Flip-flops of the netlist by name without the cell kind
instance = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
names = {match.group(1).lstrip("\\") for match in instance.finditer(open(netlist_path).read())}
by_stem = {}
for name in names:
    found = kind.match(name)
    if found:
        by_stem.setdefault(found.group(1), []).append(name)

# Only a name that differs in the cell kind alone is taken. The checker
# believes nothing in the hints, so a wrong name costs search time only.
lines = open(ladder_path).read().splitlines(keepends=True)
renamed = 0
registers = 0
for index, line in enumerate(lines):
    if line.startswith("#") or line.startswith("stage\t"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 3 or fields[2] == "-":
        continue
    registers += 1
    if fields[2] in moved:
        fields[2] = moved[fields[2]]
        lines[index] = "\t".join(fields) + "\n"
        renamed += 1
        continue
    found = kind.match(fields[2])
    if fields[2] in names or not found or len(by_stem.get(found.group(1), [])) != 1:
        continue
    fields[2] = by_stem[found.group(1)][0]
    lines[index] = "\t".join(fields) + "\n"
    renamed += 1

open(ladder_path, "w").write("".join(lines))
print(f"ladder_names: {renamed} of {registers} registers renamed to the netlist's flip-flops")
