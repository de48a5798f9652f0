#------------------------------------------------------------------------------
# strip_ports.py
# Copy of a netlist with given outputs made internal
#------------------------------------------------------------------------------

# The equivalence check compares functional ports only, so the scan outputs
# that stitching drives leave the top module's port list and stay as wires.
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

start = re.search(rf"module\s+{re.escape(top)}\s*\(", text)
if not start:
    sys.exit(f"strip_ports: module {top} not found in {source}")
header_end = text.index(");", start.end())
header = text[start.end():header_end]
names = [name.strip() for name in header.split(",")]
kept = [name for name in names if name not in ports]
if len(kept) + len(ports) != len(names):
    sys.exit(f"strip_ports: not every port of {ports} is a port of {top}")

body_end = text.index("endmodule", header_end)
body = text[header_end + 2:body_end]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port}")

text = text[:start.end()] + ",\n    ".join(kept) + ");" + body + text[body_end:]
open(target, "w").write(text)
