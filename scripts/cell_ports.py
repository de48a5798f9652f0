#------------------------------------------------------------------------------
# cell_ports.py
# Port-only modules of kit cells for RTL lint
#------------------------------------------------------------------------------

import os
import re
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
]

output, cells = sys.argv[1], sys.argv[2:]
text = "".join(open(model).read() for model in MODELS)
declarations = []

for cell in cells:
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(cell), text, re.S)
    if body is None:
        sys.exit("cell_ports: no model of %s" % cell)
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*;", body.group(1), re.M)
    names = []
    for direction, width, group in ports:
        for name in group.split(","):
            names.append("%s %s %s" % (direction, width, name.strip()))
    declarations.append("module %s (%s);\nendmodule\n" % (cell, ", ".join(names)))

with open(output, "w") as stream:
    stream.write("\n".join(declarations))
