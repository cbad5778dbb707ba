#!/usr/bin/env python3
"""Group the setup paths of scripts/period_paths.tcl by path class and unit.

Usage: period_classes.py REPORT.json [REPORT.json ...]

Each report is the timer's JSON path report of one mode and stage. For every class and unit the
table gives the endpoints under 0 ps, their total negative slack, the worst slack, and the worst
path's logic depth (cell arcs after the launching register or port), cell delay and wire delay.
A class with no endpoint under 0 ps shows its worst slack within the report's window.
Times are in ps. The script stops on a path that it cannot file, so every path is counted.
"""

import json
import re
import sys

# class of a path, by its start and end, the first rule that matches wins
CLASSES = [
    ("scan_en", "scan_en to clock-gate test enables and scan inputs"),
    ("gate_enable", "clock-gate enables"),
    ("macro_input", "macro inputs"),
    ("reset", "synchronized reset fan-out"),
    ("port_in", "port inputs"),
    ("port_out", "port outputs"),
    ("data_read", "data macro read to the entry compares"),
    ("select", "entry compares to the first-match select and response"),
    ("dep_merge", "dependency merge"),
    ("dep_drain", "dependency drain"),
    ("dep_other", "into the dependency unit, other"),
    ("snoop", "snoop compare across the tracker"),
    ("tracker", "tracker read and re-issue"),
    ("other", "other register paths"),
]
TITLES = dict(CLASSES)


def unit(name):
    """The top-level unit of an instance pin, with generate indices folded."""
    if "/" not in name:
        return "port " + re.sub(r"\[.*", "", name)
    top = name.split("/")[0]
    top = re.sub(r"_u_cell_split_\d+$", "", top)
    top = re.sub(r"\[\d+\]", "[*]", top)
    top = re.sub(r"_(\d+)__", "[*].", top)
    for part in ("u_fill_stage", "u_entry_match", "u_data", "u_tracker", "u_dep", "u_snoop", "u_array_pipe",
                 "u_select", "u_ahb_regs", "u_cfg_sync", "u_reset_sync", "u_tag", "u_duplicate_tag"):
        if part in top:
            prefix = top[: top.index(part)]
            return ("g_pair[*]." if "pair" in prefix else "g_entry[*]." if "entry" in prefix else "") + part
    return top


def classify(path):
    start = path["startpoint"]
    end = path["endpoint"]
    first = path["source_path"][0]
    last = path["source_path"][-1]
    start_unit = unit(start)
    end_unit = unit(end)
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and re.sub(r"\[.*", "", start) == "scan_en":
        return "scan_en", end_unit
    if "ICG" in last["cell"] and end.endswith(("/ENA", "/SE")):
        return "gate_enable", end_unit
    if "fakeram" in last["cell"]:
        return "macro_input", end_unit
    if start_unit == "u_reset_sync" or (start_port and re.sub(r"\[.*", "", start) == "rst_n"):
        return "reset", end_unit
    if start_port:
        return "port_in", f"{start_unit} to {end_unit}"
    if end_port:
        return "port_out", f"{start_unit} to {end_unit}"
    if "fakeram" in first["cell"] and start_unit.endswith("u_data"):
        return "data_read", end_unit
    if start_unit.endswith("u_entry_match"):
        return "select", end_unit
    if end_unit == "u_dep" and start_unit != "u_dep":
        end_reg = end.split("/", 1)[1]
        if re.match(r"(s3_|drain_slot_|l5_|l6_)", end_reg):
            return "dep_merge", f"{start_unit} to u_dep"
        return "dep_other", f"{start_unit} to u_dep"
    if start_unit == "u_dep" and end_unit == "u_dep":
        return "dep_drain", "u_dep"
    if "snoop" in end or start_unit == "u_snoop" or end_unit == "u_snoop":
        return "snoop", f"{start_unit} to {end_unit}"
    if start_unit == "u_tracker" and end_unit == "u_tracker":
        return "tracker", "u_tracker"
    return "other", f"{start_unit} to {end_unit}"


def measure(path):
    """Logic depth, cell delay and wire delay of a path, in ps."""
    clock_path = path.get("source_clock_path") or []
    last = clock_path[-1]["arrival"] if clock_path else None
    # With ideal clocks the report gives the clock pin its wire estimate, later than the launch itself,
    # so the launch then counts from the clock's edge.
    if last is not None and last > path["source_path"][0]["arrival"]:
        last = clock_path[0]["arrival"]
    depth = 0
    cell = 0.0
    wire = 0.0
    for index, point in enumerate(path["source_path"]):
        arrival = point["arrival"]
        if last is None:
            last = arrival
        step = (arrival - last) * 1e12
        last = arrival
        driver = "capacitance" in point
        if index == 0:
            # launch: a register's clock to output, or a port's input delay, which is neither
            if point["instance"]:
                cell += step
            continue
        if driver:
            cell += step
            depth += 1
        else:
            wire += step
    return depth, cell, wire


def load(file_name):
    with open(file_name) as handle:
        text = handle.read()
    begin = text.find('{"checks"')
    if begin < 0:
        sys.exit(f"period classes: {file_name} holds no path report")
    return json.loads(text[begin:])["checks"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for file_name in sys.argv[1:]:
        groups = {}
        for path in load(file_name):
            if path.get("path_type") != "max":
                sys.exit(f"period classes: {file_name} holds a {path.get('path_type')} path")
            key = classify(path)
            slack = path["slack"] * 1e12
            group = groups.setdefault(key, {"ends": 0, "tns": 0.0, "worst": None})
            if slack < 0:
                group["ends"] += 1
                group["tns"] += slack
            if group["worst"] is None or slack < group["worst"][0]:
                group["worst"] = (slack, path)
        print(f"# {file_name}")
        print("\t".join(["class", "unit", "endpoints under 0", "TNS", "worst", "depth", "cell", "wire",
                         "worst path"]))
        order = {name: index for index, (name, _) in enumerate(CLASSES)}
        for (name, where), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[1]["worst"][0])):
            slack, path = group["worst"]
            depth, cell, wire = measure(path)
            print("\t".join([TITLES[name], where, str(group["ends"]), f"{group['tns']:.1f}", f"{slack:.1f}",
                             str(depth), f"{cell:.1f}", f"{wire:.1f}",
                             f"{path['startpoint']} -> {path['endpoint']}"]))


if __name__ == "__main__":
    main()
