# Copy of a flat netlist with an output port turned into an inner wire
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {source} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if not count:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")
open(target, "w").write(text)
