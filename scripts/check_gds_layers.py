# GDS layer check

import re
import sys

BANNED = ("M8", "M9", "V7", "V8")
ALLOWED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SHOWN = 5


# layer numbers by name from a .lyt layer map or a .lyp
def read_numbers(path):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Za-z]+)?\s*:\s*(\d+)/(\d+)'", text):
        found.setdefault(name, set()).add((int(layer), int(datatype)))
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([A-Za-z0-9]+)\b", text):
        found.setdefault(name, set()).add((int(number), int(datatype)))
    return found


def main():
    import klayout.db as db

    if len(sys.argv) < 3:
        raise RuntimeError("usage: check_gds_layers.py GDS LAYER_MAP [LAYER_MAP ...]")
    gds, maps = sys.argv[1], sys.argv[2:]

    # read the layer numbers
    numbers = {}
    for path in maps:
        for name, pairs in read_numbers(path).items():
            numbers.setdefault(name, set()).update(pairs)
        print(f"gds_layers: layer map {path}")
    missing = [name for name in BANNED + ALLOWED if name not in numbers]
    if missing:
        raise RuntimeError(f"the layer maps name no {', '.join(missing)}")

    # Every datatype of a banned layer number counts, so pins, labels and blockages are caught too.
    banned = {}
    for name in BANNED:
        for layer, _ in numbers[name]:
            banned[layer] = name
    allowed = {layer for name in ALLOWED for layer, _ in numbers[name]}
    clash = sorted(set(banned) & allowed)
    if clash:
        raise RuntimeError(f"layer numbers {clash} are both banned and allowed")
    print("gds_layers: banned layer numbers " + ", ".join(f"{name} {layer}" for layer, name in sorted(banned.items())))

    # read the GDS
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if not tops:
        raise RuntimeError(f"{gds} has no top cell")
    print(f"gds_layers: {gds}, top cells {', '.join(cell.name for cell in tops)}, {layout.cells()} cells")

    # count shapes by layer under every top cell
    banned_shapes = 0
    metal_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                if info.layer in banned and count < SHOWN:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    print(f"gds_layers: {banned[info.layer]} shape {info.layer}/{info.datatype} at "
                          f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
                          f"in {layout.cell(shapes.cell_index()).name}")
                count += 1
                shapes.next()
            if info.layer in banned:
                banned_shapes += count
            elif info.layer in allowed:
                metal_shapes += count
            if count:
                print(f"gds_layers: layer {info.layer}/{info.datatype} {count} shapes under {top.name}")
    print(f"gds_layers: {metal_shapes} shapes on M1 to M7, {banned_shapes} on M8, M9, V7 and V8")
    if metal_shapes == 0:
        raise RuntimeError("no shape on M1 to M7, so the GDS is empty or unmapped")
    if banned_shapes:
        raise RuntimeError(f"{banned_shapes} shapes on M8, M9, V7 or V8")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # every failure, a crash included, is a FAIL
        print(f"CHECK gds_layers FAIL {error}")
        sys.exit(1)
    print("CHECK gds_layers PASS")
