#!/bin/bash
# Global route's estimate against the routed extraction of one build, on global route's worst setup paths
# Usage: scripts/grt_correlation.sh   (after make route; writes build/correlation/report.txt)
# Global route writes its final estimate, its worst setup paths at SS and their nets' lengths
# (flow/grt_paths.tcl); the ECO writes the extraction of the routed database before it edits it. Each
# path is timed again through the same pins on the routed database, with these parasitics:
#   estimate  global route's estimate for every net
#   clock     the clock nets routed, every other net estimated
#   detour    as clock, with each path net's estimate scaled by its routed length over its global route length
#   paths     as clock, with the path nets routed
#   routed    the routed extraction for every net, as the ECO's first reading
# Each session also reports the worst 1000 endpoints of each path group, so that classes that global
# route's sample leaves out are compared too (the estimate read on the routed database against the routed
# extraction). scripts/grt_correlation.py then gives the drop by class and its parts, the same paths stage by stage,
# the path nets' capacitance, resistance, lengths and vias, and the cells that changed between the two.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=build/flow/results/asap7/pwc/base
reports=build/flow/reports/asap7/pwc/base
logs=build/flow/logs/asap7/pwc/base
out=$root/build/correlation
fail() {
  echo "grt correlation: $1"
  exit 1
}
for file in $reports/5_1_grt_paths.json $reports/5_1_grt_lengths.txt $results/5_1_grt_estimate_slow.spef \
    $results/5_1_grt.odb $results/5_1_grt.sdc $results/5_2_route.odb $results/5_2_route.spef; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$out"
mkdir -p "$out"
cp $reports/5_1_grt_paths.json "$out/grt_paths.json"
cp $reports/5_1_grt_lengths.txt "$out/grt_lengths.txt"
ln -s "$root/$results/5_1_grt_estimate_slow.spef" "$out/grt_estimate.spef"
ln -s "$root/$results/5_2_route.spef" "$out/routed.spef"
python3 scripts/grt_correlation.py paths "$out/grt_paths.json" "$out/paths.tcl"

# one session: CASE DATABASE DETAIL
session() {
  spef="$out/mix_$1.spef"
  if [ "$1" = routed ]; then
    spef="$out/routed.spef"
  fi
  CORR_DATABASE=$2 CORR_DETAIL=$3 CORR_DIR="$out" CORR_SPEF="$spef" CORR_PATHS="$out/paths.tcl" CORR_CASE=$1 CORR_WORST=1000 \
    CORR_SLACKS="$out/slack_$1.tsv" make --no-print-directory -f flow/flow.mk grt-correlation-session \
    CORR_LOG=correlation_$1 > "$out/$1.log" 2>&1 || true
}
check() {
  grep -q "^grt correlation: $2" "$out/$1.log" || { tail -5 "$out/$1.log"; fail "the $1 session did not finish"; }
}

# the routed case first: it writes the routed lengths and the clock nets that the mixes read
session routed 5_2_route.odb 1 &
session cells 5_1_grt.odb cells &
wait
check routed "[0-9]* of [0-9]* paths timed again"
check cells "cells of"
grep '^grt correlation:' "$out/routed.log"
for case in estimate clock detour paths; do
  python3 scripts/grt_correlation.py mix $case "$out/routed.spef" "$out/grt_estimate.spef" "$out/grt_lengths.txt" \
    "$out/routed_lengths.txt" "$out/clock_nets.txt" "$out/mix_$case.spef" > "$out/mix_$case.log" 2>&1 &
done
wait
for case in estimate clock detour paths; do
  grep -q "^grt correlation: $case:" "$out/mix_$case.log" || { cat "$out/mix_$case.log"; fail "the $case mix failed"; }
  cat "$out/mix_$case.log"
done
for case in estimate clock detour paths; do
  session $case 5_2_route.odb 0 &
done
wait
for case in estimate clock detour paths; do
  check $case "[0-9]* of [0-9]* paths timed again"
  grep '^grt correlation:' "$out/$case.log"
done
python3 scripts/grt_correlation.py report "$out" > "$out/report.txt"
cat "$out/report.txt"
