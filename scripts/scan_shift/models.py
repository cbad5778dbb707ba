# Cell models for the scan shift simulation

import re
import sys

# Read the kit's RVT models and the netlist, and write a model of every cell master of the netlist's
# threshold voltages. The kit's models have zero delays, so flop and latch outputs get 20 ps here:
# without it a flop behind a deeper clock buffer would take its neighbour's new value.
kit_files, netlist, output = sys.argv[1:-2], sys.argv[-2], sys.argv[-1]

# split the kit's files into primitives and modules
primitives = {}
modules = {}
for path in kit_files:
    with open(path, encoding="utf-8") as source:
        text = source.read()
    for match in re.finditer(r"(?ms)^primitive\s+(\w+)\b.*?^endprimitive", text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"(?ms)^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text):
        modules.setdefault(match.group(1), match.group(0))
print(f"scan_shift: {len(modules)} kit cell models, {len(primitives)} primitives")

# find the masters that the netlist uses
with open(netlist, encoding="utf-8") as source:
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s", source.read(), re.M))
missing = sorted(f"{cell}_ASAP7_75t_{threshold}" for cell, threshold in used if cell not in modules)
if missing:
    print(f"scan_shift: no kit model for {', '.join(missing)}")
    sys.exit(1)

# write each used master under its own name
with open(output, "w", encoding="utf-8") as target:
    target.write("`timescale 1ns/10ps\n")
    for body in primitives.values():
        target.write(body + "\n\n")
    for cell, threshold in sorted(used):
        body = modules[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{threshold}")
        body = re.sub(r"^(\s*)buf \((Q|QN),", r"\1buf #0.02 (\2,", body, flags=re.M)
        target.write(body + "\n\n")
print(f"scan_shift: wrote {len(used)} cell models to {output}")
