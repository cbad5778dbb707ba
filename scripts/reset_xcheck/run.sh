#!/bin/bash
# Reset X-check simulation

# XCHECK_REPLACE may name source files whose modules replace those of the RTL files of the same name.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${XCHECK_WORK:?XCHECK_WORK names the scratch folder}
fail() {
  echo "CHECK reset_xcheck FAIL $1"
  exit 1
}
mkdir -p "$work" || fail "cannot make $work"

# list the RTL from the design file, with any replacements
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
files=()
for source in $sources; do
  module=$(basename "$source" .sv)
  for replacement in $XCHECK_REPLACE; do
    if grep -q "^module $module\b" "$replacement"; then
      echo "reset_xcheck: $source replaced by $replacement"
      source=$replacement
    fi
  done
  [ -f "$root/$source" ] && source=$root/$source
  [ -f "$source" ] || fail "no source $source"
  files+=("$source")
done
echo "reset_xcheck: ${#files[@]} source files"

# compile with the macro models and the own cell models
echo "reset_xcheck: compiling"
iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb "$here/reset_xcheck_tb.sv" "${files[@]}" \
  "$root"/tb/models/*.sv "$here"/*.v >"$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"

# run both orders of release
verdict="CHECK reset_xcheck PASS"
for order in bus_first core_first; do
  echo "reset_xcheck: simulating, $order"
  vvp -n "$work/reset_xcheck.vvp" +$order >"$work/$order.log" 2>&1
  grep -v '^CHECK' "$work/$order.log"
  result=$(grep '^CHECK reset_xcheck ' "$work/$order.log" | tail -1)
  [ -n "$result" ] || result="CHECK reset_xcheck FAIL the simulation gave no verdict, see $work/$order.log"
  if [[ $result != "CHECK reset_xcheck PASS" && $verdict == "CHECK reset_xcheck PASS" ]]; then
    verdict="$result ($order)"
  fi
done
echo "$verdict"
[[ $verdict == "CHECK reset_xcheck PASS" ]]
