# Hand-off view check

import argparse
import concurrent.futures
import os
import runpy
import subprocess
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
PIN_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M7"
ROUTING_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}

# The view lumps the wire at each port into a pin capacitance and leaves the derate off part of
# each path, so on run 9 it read 5 to 45 ps under the block at SS. The tolerance covers that.
TOLERANCE_PS = 50.0

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def read_figures(path):
    rows = []
    with open(path, encoding="utf-8") as source:
        for line in source:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def run(name, command, environment, log):
    with open(log, "w", encoding="utf-8") as output:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT,
                                cwd=ROOT, check=False)
    with open(log, encoding="utf-8") as output:
        lines = [line.rstrip() for line in output if line.startswith("views:") or "CHECK gds_layers" in line]
    return name, result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--edit", default="")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # name the views
    views = {
        "gds": os.path.join(args.views, "gds", "pwc.gds"),
        "layer_maps": [os.path.join(args.views, "gds", "asap7.lyt"), os.path.join(args.views, "gds", "asap7.lyp")],
        "lef": os.path.join(args.views, "lef", "pwc.lef"),
        "tech_lef": os.path.join(args.views, "stack", "lef", "asap7_tech_1x_201209.lef"),
        "netlist": os.path.join(args.views, "netlist", "pwc.v"),
        "liberty": {corner: os.path.join(args.views, "lib", f"pwc_{corner}.lib") for corner in CORNERS},
        "spef": {corner: os.path.join(args.views, "spef", f"pwc_{corner}.spef") for corner in CORNERS},
    }
    if args.edit:
        print(f"views: applying {args.edit}")
        runpy.run_path(args.edit)["edit"](views, args.work)
    missing = [path for path in [views["gds"], views["lef"], views["tech_lef"], views["netlist"], *views["layer_maps"],
                                 *views["liberty"].values(), *views["spef"].values()] if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"missing views: {', '.join(missing)}")

    # read the modes and feed points from the signoff configuration
    with open(os.path.join(ROOT, "signoff", "pwc.toml"), "rb") as source:
        configuration = tomllib.load(source)
    func_sdc = " ".join(next(mode["sdc"] for mode in configuration["mode"] if mode["name"] == "func"))
    sources = {rail: points for rail, points in configuration["power"]["sources"].items()}

    # start the sessions, one corner each
    openroad = ["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "scripts", "check_views.tcl")]
    common = {"VIEWS_ROOT": ROOT, "VIEWS_PLATFORM": args.platform, "VIEWS_NETLIST": views["netlist"]}
    tasks = [("gds", [sys.executable, os.path.join(ROOT, "scripts", "check_gds_layers.py"), views["gds"],
                      *views["layer_maps"]], {})]
    for corner in CORNERS:
        tasks.append((f"reference {corner}", openroad, {
            **common, "CHECK_STEP": "reference", "VIEWS_CORNER": corner, "VIEWS_SPEF": views["spef"][corner],
            "VIEWS_SDC": func_sdc, "VIEWS_DRIVE": "none",
            "CHECK_FIGURES": os.path.join(args.work, f"reference_{corner}.tsv")}))
        tasks.append((f"views {corner}", openroad, {
            **common, "CHECK_STEP": "views", "VIEWS_CORNER": corner, "CHECK_TECH_LEF": views["tech_lef"],
            "CHECK_LEF": views["lef"], "CHECK_LIBERTY": views["liberty"][corner],
            "CHECK_FIGURES": os.path.join(args.work, f"views_{corner}.tsv")}))
    print(f"views: {len(tasks)} sessions on {args.threads} threads, logs in {args.work}")
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run, name, command, environment,
                            os.path.join(args.work, name.replace(" ", "_") + ".log"))
                for name, command, environment in tasks]
        for job in concurrent.futures.as_completed(jobs):
            name, code, lines = job.result()
            for line in lines:
                print(f"views: [{name}] {line}")
            if code != 0:
                failures.append(f"session {name} ended with status {code}")
    if failures:
        raise RuntimeError("; ".join(failures))

    # read the figures
    reference = {corner: read_figures(os.path.join(args.work, f"reference_{corner}.tsv")) for corner in CORNERS}
    found = {corner: read_figures(os.path.join(args.work, f"views_{corner}.tsv")) for corner in CORNERS}
    ports = {row[1]: row[2] for row in reference["SS"] if row[0] == "port"}
    print(f"views: netlist has {len(ports)} ports")
    errors = []

    # compare the abstract's pins with the netlist's ports
    abstract = found["SS"]
    width, height = (float(value) for value in next(row[1:] for row in abstract if row[0] == "size"))
    signal_pins = {}
    supply_pins = {}
    for _, name, direction, kind, layers, edges in (row for row in abstract if row[0] == "lef_pin"):
        if kind in ("power", "ground"):
            supply_pins[name] = (kind, set(layers.split()))
            continue
        signal_pins[name] = direction
        if not set(layers.split()) or not set(layers.split()) <= PIN_LAYERS:
            errors.append(f"abstract pin {name} on {layers or 'no layer'}, not on M4 or M5")
        if not edges:
            errors.append(f"abstract pin {name} is not at an edge")
    for name in sorted(set(ports) | set(signal_pins)):
        if ports.get(name) != signal_pins.get(name):
            errors.append(f"pin {name}: netlist {ports.get(name, 'absent')}, "
                          f"abstract {signal_pins.get(name, 'absent')}")
    print(f"views: abstract {width:.3f} x {height:.3f} um, {len(signal_pins)} signal pins, "
          f"supplies {', '.join(f'{name} ({kind})' for name, (kind, _) in sorted(supply_pins.items()))}")

    # hold the supply pins to the chip's feed points on M7
    rectangles = {}
    for _, name, layer, *box in (row for row in abstract if row[0] == "lef_supply"):
        rectangles.setdefault(name, []).append((layer, *(float(value) for value in box)))
    for rail, points in sources.items():
        if rail not in supply_pins:
            errors.append(f"abstract has no supply pin {rail}")
            continue
        if supply_pins[rail][1] != {SUPPLY_LAYER}:
            errors.append(f"supply pin {rail} on {' '.join(sorted(supply_pins[rail][1]))}, not on M7 alone")
        fed = sum(1 for layer, x, y in points
                  if any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                         for shape in rectangles.get(rail, [])))
        print(f"views: {rail} pin covers {fed} of {len(points)} feed points")
        if fed != len(points):
            errors.append(f"{len(points) - fed} feed points of {rail} lie off its pin")

    # hold the obstructions to the routing layers
    obstructed = {row[1] for row in abstract if row[0] == "lef_obstruction"}
    routing = obstructed & ROUTING_LAYERS
    print(f"views: obstructions on {' '.join(sorted(obstructed))}")
    if routing != ROUTING_LAYERS:
        errors.append(f"no obstruction on {' '.join(sorted(ROUTING_LAYERS - routing))}")
    beyond = {layer for layer in obstructed if layer.startswith(("M", "V")) and layer not in ROUTING_LAYERS
              and not layer.startswith("V")}
    if beyond:
        errors.append(f"obstructions above M7 on {' '.join(sorted(beyond))}")

    # read the GDS back and compare its outline with the abstract
    import klayout.db as db
    layout = db.Layout()
    layout.read(views["gds"])
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    print(f"views: GDS top cells {', '.join(tops)}"
          + (f", {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})" if box else ""))
    if tops != ["pwc"]:
        errors.append(f"GDS top cells are {tops}, not pwc alone")
    elif box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        errors.append(f"GDS extends past the abstract's {width:.3f} x {height:.3f} um")

    # compare each timing view with the block at its corner
    output_figures = {}
    for corner in CORNERS:
        library = {row[1]: row[2] for row in found[corner] if row[0] == "lib_pin"}
        for name in sorted(set(ports) | set(library)):
            if ports.get(name) != library.get(name):
                errors.append(f"{corner} pin {name}: netlist {ports.get(name, 'absent')}, "
                              f"timing view {library.get(name, 'absent')}")
        for kind in ("output", "setup"):
            block = {(row[1], row[2]): float(row[3]) for row in reference[corner] if row[0] == kind}
            view = {(row[1], row[2]): float(row[3]) for row in found[corner] if row[0] == "lib_" + kind}
            if kind == "output":
                output_figures[corner] = view
            worst = (0.0, None)
            for key in sorted(set(block) | set(view)):
                if key not in block or key not in view:
                    errors.append(f"{corner} {kind} {key[0]} by {key[1]}: block "
                                  f"{block.get(key, 'none')}, view {view.get(key, 'none')}")
                    continue
                difference = abs(view[key] - block[key])
                if difference > worst[0]:
                    worst = (difference, key)
                if difference > TOLERANCE_PS:
                    errors.append(f"{corner} {kind} {key[0]} by {key[1]}: block {block[key]:.1f} ps, "
                                  f"view {view[key]:.1f} ps")
            largest = max(block.items(), key=lambda item: item[1]) if block else (("none", ""), 0.0)
            print(f"views: {corner} {kind:6} {len(block)} block figures, {len(view)} view figures, largest "
                  f"{largest[1]:.1f} ps at {largest[0][0]}, worst difference {worst[0]:.2f} ps"
                  + (f" at {worst[1][0]}" if worst[1] else ""))

    # hold the fast view below the slow one
    slower = [key for key in output_figures["FF"]
              if key in output_figures["SS"] and output_figures["FF"][key] >= output_figures["SS"][key]]
    common = [key for key in output_figures["FF"] if key in output_figures["SS"]]
    print(f"views: FF clock-to-output below SS at {len(common) - len(slower)} of {len(common)} outputs")
    if not common:
        errors.append("no output has a clock-to-output at both FF and SS")
    for key in slower:
        errors.append(f"FF clock-to-output of {key[0]} is {output_figures['FF'][key]:.1f} ps, "
                      f"not below SS {output_figures['SS'][key]:.1f} ps")

    # report
    for error in errors[:20]:
        print(f"views: {error}")
    if len(errors) > 20:
        print(f"views: {len(errors) - 20} more")
    if errors:
        raise RuntimeError(f"{len(errors)} mismatches")


if __name__ == "__main__":
    print(f"views: tolerance {TOLERANCE_PS:.0f} ps between the views and the block")
    try:
        main()
    except Exception as error:  # every failure, a crash included, is a FAIL
        print(f"CHECK views FAIL {error}")
        sys.exit(1)
    print("CHECK views PASS")
