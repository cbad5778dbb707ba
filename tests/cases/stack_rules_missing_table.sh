#!/bin/sh
# The stack script on a kit whose rules file lacks M4's table between M3 and M5
# Usage: tests/cases/stack_rules_missing_table.sh
# The script must stop, since it cannot derive M4's capacitance without that table.
set -e
work=$(mktemp -d)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cp -r "$kit" "$work/kit"
python3 - "$work/kit/rcx_patterns.rules" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"^Metal 4 OVER 3 UNDER 5\n.*?END DIST\n", "", text, flags=re.M | re.S)
assert count == 1, count
open(sys.argv[1], "w").write(cut)
PY
if python3 flow/stack.py --kit "$work/kit" --out "$work/out" --top M7 > "$work/log" 2>&1; then
    cat "$work/log"
    echo "stack case: the stack script passed a rules file without M4's table"
    rm -rf "$work"
    exit 1
fi
tail -1 "$work/log"
echo "stack case: the stack script stopped, as it must"
rm -rf "$work"
