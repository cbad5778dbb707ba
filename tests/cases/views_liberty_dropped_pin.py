# Slow timing view without rsp_valid

import os


def edit(views, work):
    with open(views["liberty"]["SS"], encoding="utf-8") as source:
        lines = source.readlines()

    # drop the pin group and everything inside it
    start = next(index for index, line in enumerate(lines) if line.strip() == 'pin("rsp_valid") {')
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    kept = lines[:start] + lines[end + 1:]

    path = os.path.join(work, "pwc_SS_dropped_pin.lib")
    with open(path, "w", encoding="utf-8") as target:
        target.writelines(kept)
    views["liberty"]["SS"] = path
    print(f"case: dropped lines {start + 1} to {end + 1}, pin rsp_valid, from the SS view into {path}")
