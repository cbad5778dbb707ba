#!/bin/bash
# Dependency drain figures on the bench's workload and first-use runs
# Usage: scripts/dep_probe.sh [CHECKOUT] [OUT]; CHECKOUT defaults to this one.
set -euo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(cd "${1:-$here}" && pwd)
out=$(mkdir -p "${2:-$here/build/dep_probe}" && cd "${2:-$here/build/dep_probe}" && pwd)

# list the design and bench files
files=$(cd "$source_dir" && python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
# the core clock period of the design file
period=$(cd "$source_dir" && python3 -c "import json; print([c for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0]['period_ns'])")
sources=""
for file in $files; do sources="$sources $source_dir/$file"; done

# build the bench with the probe bound into the dependency unit
echo "dep_probe: building the bench of $source_dir in $out"
cd "$source_dir"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --prefix Vprobe --top-module pwc_tb -o probe \
  -j 4 -I"$source_dir/tb" -I"$source_dir/rtl" "$here/scripts/dep_probe/cell_models.sv" $source_dir/tb/models/*.sv \
  $sources "$here/scripts/dep_probe/pwc_dep_probe.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# run the two runs that open a measuring window
for test in workload first_use; do
  echo "dep_probe: running test=$test"
  "$out/obj/probe" +verilator+seed+1 +test=$test +period_ns="$period" > "$out/$test.log" 2>&1
  grep -q '^BENCH PASS' "$out/$test.log" || { echo "dep_probe: test=$test did not pass"; tail -5 "$out/$test.log"; exit 1; }
  grep -q '^PROBE window' "$out/$test.log" || { echo "dep_probe: test=$test printed no probe figures"; exit 1; }
  echo "== test=$test"
  grep -E '^(PROBE|FIGURE imprecise|pwc_tb: [0-9])' "$out/$test.log"
done
