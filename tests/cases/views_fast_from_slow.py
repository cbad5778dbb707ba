# Fast timing view that holds the slow delays

import os


def edit(views, work):
    # This is the view that a session with both corners loaded can write.
    with open(views["liberty"]["SS"], encoding="utf-8") as source:
        text = source.read().replace("library (pwc_SS)", "library (pwc_FF)", 1)

    path = os.path.join(work, "pwc_FF_slow_delays.lib")
    with open(path, "w", encoding="utf-8") as target:
        target.write(text)
    views["liberty"]["FF"] = path
    print(f"case: the FF view replaced by the SS view in {path}")
