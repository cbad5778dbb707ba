#!/usr/bin/env python3
# Reset arcs of the AHB-Lite outputs

import re
import sys

LOAD_FF = 5.0


def at_load(index, values):
    """Interpolate a one-dimensional table at LOAD_FF."""
    for low in range(len(index) - 1):
        if index[low] <= LOAD_FF <= index[low + 1]:
            share = (LOAD_FF - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError(f"{LOAD_FF} fF is outside the table's index")


if len(sys.argv) != 2:
    sys.exit("usage: reset_arcs.py LIBERTY_DIR (the views' lib folder, with pwc_SS.lib, pwc_TT.lib and pwc_FF.lib)")

for corner in ["SS", "TT", "FF"]:
    text = open(f"{sys.argv[1]}/pwc_{corner}.lib").read()
    for pin in ["hreadyout", "hresp"]:
        start = text.index(f'pin("{pin}")')
        end = text.index("    pin(", start + 10)
        found = False
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[start:end], re.S):
            body = arc.group(1)
            if '"hresetn"' not in body:
                continue
            found = True
            sense = re.search(r"timing_sense : (\w+)", body).group(1)
            delays = []
            for kind in ["cell_rise", "cell_fall"]:
                table = re.search(kind + r'\(template_1\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', body)
                index = [float(value) for value in table.group(1).split(",")]
                values = [float(value) for value in table.group(2).split(",")]
                delays.append(f"{kind} {at_load(index, values):.1f} ps")
            print(f"{corner} hresetn to {pin}, {sense}: {', '.join(delays)}")
        if not found:
            sys.exit(f"reset_arcs: no hresetn arc on {pin} in pwc_{corner}.lib")
