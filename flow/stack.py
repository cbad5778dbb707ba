#!/usr/bin/env python3
# Seven-layer ASAP7 stack

import argparse
import os
import re
import shutil
import sys

ROUTING_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6",
                 "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]


def removed_layers(top):
    return set(ROUTING_ORDER[ROUTING_ORDER.index(top) + 1:])


def trim_lef(text, removed):
    """Drop every LAYER, VIA and VIARULE block that names a removed layer."""
    kept = []
    dropped = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not match:
            kept.append(line)
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(r"^END\s", lines[end]):
            end += 1
        block = lines[index:end + 1]
        named = set()
        for body in block:
            found = re.match(r"^\s*LAYER\s+(\S+)", body)
            if found:
                named.add(found.group(1))
        if kind == "LAYER":
            named.add(name)
        if named & removed:
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    return "".join(kept), dropped


def trim_rcx(text, top_level):
    """Keep the rule tables of metals 1 to top_level whose neighbours are also kept."""
    sections = re.split(r"\n(?=Metal \d+ )", text)
    # OpenRCX files the over-under tables by LayerCount and finds them by the database's count of
    # routing layers, so the two must agree. The kit's file, at 10, reads other layer pairs' tables here.
    head = re.sub(r"LayerCount \d+", f"LayerCount {top_level}", sections[0])
    kept = [head]
    dropped = 0
    for section in sections[1:]:
        numbers = [int(n) for n in re.findall(r"\d+", section.splitlines()[0])]
        if max(numbers) > top_level:
            dropped += 1
            continue
        kept.append(section)
    trimmed = "\n".join(kept)
    if not trimmed.rstrip().endswith("END DensityModel 0"):
        trimmed = trimmed.rstrip() + "\nEND DensityModel 0\n"
    return trimmed, dropped


def rule_tables(text):
    """The rules file's capacitance and resistance tables: (metal, kind, over, under) -> (width, rows)."""
    tables = {}
    pattern = (r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)((?: \d+)?)((?: UNDER \d+)?)\n"
               r"DIST count (\d+) width (\S+)\n(.*?)END DIST")
    for found in re.finditer(pattern, text, flags=re.M | re.S):
        rows = [[float(value) for value in line.split()] for line in found.group(7).strip().splitlines()
                if line.strip()]
        key = (int(found.group(1)), found.group(2), found.group(3).strip(), found.group(4).strip())
        tables[key] = (float(found.group(6)), rows)
    return tables


def lef_rules(lef):
    """Each routing layer's WIDTH and SPACING in the technology LEF."""
    rules = {}
    for found in re.finditer(r"^LAYER (M\d+)\s*\n(.*?)^END \1", lef, flags=re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", found.group(2), flags=re.M)
        spacing = re.search(r"^\s*SPACING\s+(\S+)\s*;", found.group(2), flags=re.M)
        if width and spacing:
            rules[found.group(1)] = (float(width.group(1)), float(spacing.group(1)))
    return rules


def at_spacing(rows, spacing):
    """Coupling and fringe capacitance of a table at a spacing, linear between its rows."""
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return [low[i] + share * (high[i] - low[i]) for i in (1, 2)]
    if abs(rows[0][0] - spacing) < 1e-9:
        return rows[0][1:3]
    sys.exit(f"stack: no rules row around spacing {spacing}")


def derive_rc(tables, rules, top_level):
    """Resistance in kohm/um and capacitance in fF/um of a routed wire on each layer from M2 up.

    The resistance is the rules file's RESOVER value at the layer's width. The capacitance is that of
    a wire of the layer's width between the layer below and the layer above (the top layer: over the
    layer below), with its two neighbouring tracks each half occupied: each side counts half the
    coupling and fringe of a neighbour at the layer's minimum spacing and half the fringe of an open
    side (the table's widest spacing, which has no coupling). The rules file's units are kohm/um and
    pF/um.
    """
    derived = {}
    for level in range(2, top_level + 1):
        name = f"M{level}"
        width, spacing = rules[name]
        resistance = [rows for key, (table_width, rows) in sorted(tables.items())
                      if key[0] == level and key[1] == "RESOVER" and rows and abs(table_width - width) < 1e-9]
        if not resistance:
            sys.exit(f"stack: no RESOVER table for {name} at width {width}")
        under = f"UNDER {level + 1}" if level < top_level else ""
        key = (level, "OVER", str(level - 1), under)
        if key not in tables or abs(tables[key][0] - width) > 1e-9:
            sys.exit(f"stack: no table {key} at width {width} in the rules file")
        rows = tables[key][1]
        near = at_spacing(rows, spacing)
        far = rows[-1]
        if far[1] != 0:
            sys.exit(f"stack: the widest spacing of {key} still couples")
        side = 0.5 * (near[0] + near[1]) + 0.5 * far[2]
        derived[name] = (resistance[0][0][3], 2 * side * 1000.0)
    return derived


def write_rc(path, derived, top):
    """Replace the layer and wire lines of setRC.tcl with the derived values; keep M1 and the vias."""
    text = read(path)
    kit = {}
    lines = []
    for line in text.splitlines(keepends=True):
        found = re.match(r"^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
        if found and found.group(1) in derived:
            kit[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            continue
        if re.match(r"^set_wire_rc ", line) or line.startswith("#") or not line.strip():
            continue
        lines.append(line)
    if set(kit) != set(derived):
        sys.exit(f"stack: setRC.tcl sets {sorted(kit)}, not {sorted(derived)}")
    out = ["# Generated by flow/stack.py from the stack's rules file (rcx_patterns.rules); do not edit.\n",
           "# Routing layers: resistance at the layer's width, capacitance with both neighbouring tracks\n",
           "# half occupied at the minimum spacing, between the layers below and above.\n"]
    for name, (resistance, capacitance) in derived.items():
        out.append(f"set_layer_rc -layer {name} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
    signal_r = sum(value[0] for value in derived.values()) / len(derived)
    signal_c = sum(value[1] for value in derived.values()) / len(derived)
    out.append("# signal wires before routing: the mean of the routing layers; clock wires: M5, as the tree stage\n")
    out.append(f"set_wire_rc -signal -resistance {signal_r:.6g} -capacitance {signal_c:.6g}\n")
    out.append("set_wire_rc -clock -layer M5\n")
    out.append("# M1, which carries no routing, and the vias keep the kit's values: the rules file gives no via\n")
    out.append("# resistance.\n")
    write(path, "".join(out + lines))
    for name, (resistance, capacitance) in derived.items():
        print(f"stack: {name} {resistance * 1000:.2f} ohm/um {capacitance:.4f} fF/um"
              f" (kit's setRC.tcl {kit[name][0] * 1000:.2f} ohm/um {kit[name][1]:.4f} fF/um)")
    print(f"stack: signal wires {signal_r * 1000:.2f} ohm/um {signal_c:.4f} fF/um, clock wires as M5")


def drop_lines(text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    return "".join(kept), len(text.splitlines()) - len(kept)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="M7")
    args = parser.parse_args()

    removed = removed_layers(args.top)
    top_level = int(args.top[1:])
    words = "|".join(sorted(removed))

    # copy the platform
    print(f"stack: copying {args.kit} to {args.out}")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.kit, args.out)

    # trim the technology LEF
    lef_path = os.path.join(args.out, "lef", "asap7_tech_1x_201209.lef")
    lef, dropped = trim_lef(read(lef_path), removed)
    write(lef_path, lef)
    print(f"stack: technology LEF without {', '.join(dropped)}")
    left = [layer for layer in removed if re.search(rf"\b{re.escape(layer)}\b", lef)]
    if left:
        sys.exit(f"stack: the technology LEF still names {left}")

    # trim the tracks and layer resistances
    for name, pattern in [("openRoad/make_tracks.tcl", rf"^make_tracks\s+({words})\s"),
                          ("setRC.tcl", rf"-(layer|via)\s+({words})\s")]:
        path = os.path.join(args.out, name)
        text, count = drop_lines(read(path), pattern)
        write(path, text)
        print(f"stack: {name} without {count} lines above {args.top}")

    # trim the extraction rules
    routing = len(re.findall(r"^LAYER \S+\s+TYPE ROUTING", lef, flags=re.M))
    if routing != top_level:
        sys.exit(f"stack: the technology LEF has {routing} routing layers, the rules file {top_level}")
    rules_path = os.path.join(args.out, "rcx_patterns.rules")
    rules, count = trim_rcx(read(rules_path), top_level)
    write(rules_path, rules)
    print(f"stack: rcx_patterns.rules without {count} tables above metal {top_level}")

    # derive the routing layers' resistance and capacitance from the trimmed rules file
    derived = derive_rc(rule_tables(rules), lef_rules(lef), top_level)
    write_rc(os.path.join(args.out, "setRC.tcl"), derived, args.top)

    # set the routing and pin layers
    config_path = os.path.join(args.out, "config.mk")
    config = read(config_path)
    for variable, value in [("MAX_ROUTING_LAYER", args.top), ("IO_PLACER_H", "M4"), ("IO_PLACER_V", "M5")]:
        config, found = re.subn(rf"^export {variable}\s*\??=.*$", f"export {variable} = {value}", config,
                                flags=re.M)
        if found != 1:
            sys.exit(f"stack: {variable} not found in config.mk")
        print(f"stack: {variable} = {value}")
    write(config_path, config)

    # record the source
    write(os.path.join(args.out, "stack.txt"), f"derived from {args.kit} with routing on M1 to {args.top}\n")
    print("stack: done")


if __name__ == "__main__":
    main()
