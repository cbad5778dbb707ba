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
