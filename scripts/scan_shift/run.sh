#!/bin/bash
# Scan shift simulation

# Each step fails the check on its own error, so a crash or a missing file is never a pass.
here=$(cd "$(dirname "$0")" && pwd)
odb=${SCAN_ODB:?SCAN_ODB names the database}
work=${SCAN_WORK:?SCAN_WORK names the scratch folder}
platform=${SCAN_PLATFORM:?SCAN_PLATFORM names the platform folder}
fail() {
  echo "CHECK scan_shift FAIL $1"
  exit 1
}
mkdir -p "$work" || fail "cannot make $work"
[ -f "$odb" ] || fail "no database $odb"

# write the netlist
echo "scan_shift: writing the netlist of $odb"
SCAN_ODB=$odb SCAN_NETLIST=$work/pwc.v openroad -no_splash -exit "$here/netlist.tcl" >"$work/netlist.log" 2>&1 \
  || fail "netlist step failed, see $work/netlist.log"
grep '^scan_shift' "$work/netlist.log"
scan_flops=$(cat "$work/pwc.v.flops")
[ "$scan_flops" -gt 0 ] 2>/dev/null || fail "no scan flops in $odb"

# derive the cell models from the kit's
python3 "$here/models.py" "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$work/pwc.v" "$work/cells.v" \
  || fail "no model for every cell"

# compile with the project's macro models
echo "scan_shift: compiling"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$here/scan_shift_tb.sv" "$work/pwc.v" "$work/cells.v" \
  "$here/../../tb/models/"*.sv >"$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"

# shift far enough for chains a quarter over the mean length
longest=$(( 5 * (scan_flops + 15) / 64 + 64 ))
echo "scan_shift: simulating"
vvp -n "$work/scan_shift.vvp" +longest=$longest +scan_flops=$scan_flops 2>&1 | tee "$work/simulate.log" \
  | grep -v '^CHECK'
verdict=$(grep '^CHECK scan_shift ' "$work/simulate.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $work/simulate.log"
echo "$verdict"
[[ $verdict == "CHECK scan_shift PASS" ]]
