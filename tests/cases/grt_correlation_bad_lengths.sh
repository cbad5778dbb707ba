#!/bin/sh
# The correlation study on a global route length report with a line that it cannot read
# Usage: tests/cases/grt_correlation_bad_lengths.sh GRT_LENGTHS ROUTED.spef ESTIMATE.spef ROUTED_LENGTHS CLOCK_NETS
# The second data line loses its M7 column, so the mix of parasitics must stop.
set -e
work=$(mktemp -d)
awk 'NR == 3 { $NF = ""; sub(/ +$/, "") } { print }' "$1" > "$work/lengths.txt"
if python3 scripts/grt_correlation.py mix detour "$2" "$3" "$work/lengths.txt" "$4" "$5" "$work/mix.spef" \
    > "$work/log" 2>&1; then
    cat "$work/log"
    echo "grt correlation case: the mix passed a length report with a short line"
    rm -rf "$work"
    exit 1
fi
tail -1 "$work/log"
echo "grt correlation case: the mix stopped, as it must"
rm -rf "$work"
