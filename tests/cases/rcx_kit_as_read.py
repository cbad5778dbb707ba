#!/usr/bin/env python3
# Kit's extraction rules as read on the seven-layer stack

# OpenRCX files each over-under table at an index counted with the rules file's LayerCount and
# looks it up with the database's routing layer count. This writes the stack's file with every
# over-under table replaced by the kit's table that the extractor finds at the same index on a
# seven-layer database, so that extracting with it shows whether that alone makes the difference.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import stack


def index(metal, under, over, count):
    return (count - metal - 1) * (under - 1) + (over - metal - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "rcx_patterns.rules"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=7)
    args = parser.parse_args()

    kit = stack.read(args.kit)
    kit_count = int(re.search(r"LayerCount (\d+)", kit).group(1)) + 1
    tables = {section.splitlines()[0].strip(): section for section in re.split(r"\n(?=Metal \d+ )", kit)}
    trimmed, _ = stack.trim_rcx(kit, args.top)

    # swap each over-under table for the one read at its index
    sections = []
    for section in re.split(r"\n(?=Metal \d+ )", trimmed):
        head = section.splitlines()[0].strip()
        found = re.match(r"Metal (\d+) OVER (\d+) UNDER (\d+)$", head)
        if found:
            metal, under, over = map(int, found.groups())
            wanted = index(metal, under, over, args.top + 1)
            for kit_under in range(1, metal):
                for kit_over in range(metal + 1, kit_count):
                    if index(metal, kit_under, kit_over, kit_count) != wanted:
                        continue
                    source = f"Metal {metal} OVER {kit_under} UNDER {kit_over}"
                    if (kit_under, kit_over) != (under, over):
                        empty = "DIST count 0 " in tables[source]
                        print(f"as read: {head} holds {source}{' (empty)' if empty else ''}")
                    section = head + "\n" + tables[source].split("\n", 1)[1]
        sections.append(section)
    stack.write(args.out, "\n".join(sections))
    print(f"as read: wrote {args.out}")


if __name__ == "__main__":
    main()
