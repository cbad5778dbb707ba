#!/bin/sh
# Power breakdown with an instance missing from the power table

# Usage: tests/cases/power_causes_dropped_instance.sh CAUSES_TSV INSTANCES_TSV
# Drop one instance from sign-off's table, so the breakdown must stop.
set -e
work=$(mktemp -d)
head -2 "$2" > "$work/instances.tsv"
tail -n +4 "$2" >> "$work/instances.tsv"
echo "power causes case: dropped $(sed -n 3p "$2" | cut -f1)"
if python3 scripts/power_causes.py "$1" "$work/instances.tsv" 24.4; then
    echo "power causes case: the breakdown passed on a table with an instance missing"
    exit 1
fi
echo "power causes case: the breakdown stopped, as it must"
