#!/bin/sh
# Endpoint classes of a path report that holds a hold path

# Usage: tests/cases/period_classes_hold_path.sh REPORT_JSON
# Turn the first path of a period_paths.tcl report into a hold path, so that the grouping must stop.
set -e
work=$(mktemp -d)
python3 - "$1" "$work/report.json" <<'PY'
import json, sys
text = open(sys.argv[1]).read()
report = json.loads(text[text.index('{"checks"'):])
report["checks"][0]["path_type"] = "min"
json.dump(report, open(sys.argv[2], "w"))
PY
if python3 scripts/period_classes.py "$work/report.json"; then
    echo "period classes case: the grouping passed on a report with a hold path"
    exit 1
fi
echo "period classes case: the grouping stopped, as it must"
