#!/usr/bin/env python3
# Power and cells by cause

import csv
import sys

ROWS = [
    ("tree", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("free", "Registers on the free-running clock"),
    ("gated", "Registers behind a clock gate"),
    ("hold", "Hold buffers (hold*)"),
    ("placement", "Placement repair buffers (place*)"),
    ("wire", "Long-wire buffers (wire*)"),
    ("slew", "Slew buffers (load_slew*)"),
    ("halfway", "Halfway slew buffers (route_slew*, eco_slew*)"),
    ("port", "Port, rebuffer, clone and scan buffers"),
    ("slvt", "Other logic, SLVT"),
    ("lvt", "Other logic, LVT"),
    ("physical", "Tap, decap and filler cells"),
    ("macro", "SRAM macros, by their Liberty"),
]

if len(sys.argv) != 4:
    sys.exit("usage: power_causes.py CAUSES_TSV INSTANCES_TSV ADDED_MW "
             "(the causes from power_causes.tcl, sign-off's power/instances.tsv, and the macro power that sign-off adds)")

# read the cause of each instance
causes = {}
with open(sys.argv[1]) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"power causes: FAIL line {number} of {sys.argv[1]} has {len(fields)} fields")
        causes[fields[0]] = (fields[2], float(fields[3]))

# add up sign-off's instance power by cause
cells = {key: 0 for key, _ in ROWS}
area = {key: 0.0 for key, _ in ROWS}
power = {key: 0.0 for key, _ in ROWS}
seen = set()
with open(sys.argv[2]) as handle:
    reader = csv.reader(handle, delimiter="\t")
    if next(reader)[:2] != ["instance", "cell"]:
        sys.exit(f"power causes: FAIL {sys.argv[2]} does not start with sign-off's header")
    for row in reader:
        if row[0] not in causes:
            sys.exit(f"power causes: FAIL instance {row[0]} of the power table is not in the database")
        cause, cell_area = causes[row[0]]
        seen.add(row[0])
        cells[cause] += 1
        area[cause] += cell_area
        power[cause] += float(row[5]) * 1e3
missing = set(causes) - seen
if missing:
    sys.exit(f"power causes: FAIL {len(missing)} instances of the database are not in the power table, "
             f"first {sorted(missing)[0]}")

# print the table
added = float(sys.argv[3])
print(f"power causes: {len(seen)} instances, each in the power table and the database")
print(f"{'Cause':48} {'Cells':>8} {'Area (um2)':>11} {'Total (mW)':>11}")
for key, label in ROWS:
    print(f"{label:48} {cells[key]:8,} {area[key]:11,.1f} {power[key]:11.3f}")
print(f"{'SRAM macros, sign-off added power':48} {'':8} {'':11} {added:11.3f}")
print(f"{'Total':48} {sum(cells.values()):8,} {sum(area.values()):11,.1f} {sum(power.values()) + added:11.3f}")
