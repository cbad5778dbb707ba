# Abstract with req_valid turned into an output

import os
import re


def edit(views, work):
    with open(views["lef"], encoding="utf-8") as source:
        text = source.read()

    # flip the direction inside the pin's own block
    text, count = re.subn(r"(PIN req_valid\n\s+DIRECTION )INPUT", r"\1OUTPUT", text)
    if count != 1:
        raise RuntimeError("case: the abstract has no input pin req_valid")

    path = os.path.join(work, "pwc_flipped_direction.lef")
    with open(path, "w", encoding="utf-8") as target:
        target.write(text)
    views["lef"] = path
    print(f"case: req_valid made an output in {path}")
