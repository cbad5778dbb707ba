#!/bin/bash
# Setup paths of one stage's database at a chosen core period, grouped by class
# Usage: PERIOD_STAGE=place|tree|final PERIOD_MODE=func|shift PERIOD_PS=1176 PERIOD_SLACK_PS=0 scripts/period_paths.sh
# The placed database is timed with ideal clocks and the tree stage's with the built tree, both on the
# placement estimate and with the platform's SS libraries of the three threshold voltages and the SRAMs,
# as the flow's stages read them. The final database is timed with sign-off's parasitics at SS and the
# libraries that sign-off's timing session read at SS in the same mode, so a sign-off run of the build
# comes first.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${PERIOD_STAGE:-final}
mode=${PERIOD_MODE:-func}
results=build/flow/results/asap7/pwc/base
fail() {
  echo "period paths: $1"
  exit 1
}
case "$stage" in
  place) odb=$results/3_place.odb; spef=placement ;;
  tree) odb=$results/4_cts.odb; spef=tree ;;
  final) odb=build/signoff/pwc/layout/final.odb; spef=build/signoff/pwc/parasitics/SS.spef ;;
  *) fail "PERIOD_STAGE is $stage, not place, tree or final" ;;
esac
case "$mode" in
  func) sdc="constraints/pwc_func.sdc constraints/pwc_scan.sdc" ;;
  shift) sdc="constraints/pwc_shift.sdc constraints/pwc_scan.sdc" ;;
  *) fail "PERIOD_MODE is $mode, not func or shift" ;;
esac
[ -f "$odb" ] || fail "no database $odb"
[ "$spef" = placement ] || [ "$spef" = tree ] || [ -f "$spef" ] || fail "no parasitics $spef"
if [ "$stage" = final ]; then
  session=build/signoff/pwc/timing/$mode/SS/sta.tcl
  [ -f "$session" ] || fail "no sign-off timing session $session, whose libraries this reads"
  libs=$(python3 -c 'import re, sys; text = open(sys.argv[1]).read(); found = re.search(r"set ::so::libs \[list (.*?)\]\n", text); print(" ".join(re.findall(r"\"([^\"]+)\"", found.group(1))) if found else "")' "$session")
  [ -n "$libs" ] || fail "no libraries in $session"
else
  nldm=build/flow/platform/asap7/lib/NLDM
  libs=""
  for vt in RVT LVT SLVT; do
    for kind in AO INVBUF OA SEQ SIMPLE; do
      found=$(ls $nldm/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
      [ -n "$found" ] || fail "no $kind $vt library at SS in $nldm"
      libs="$libs $found"
    done
  done
  for sram in fakeram_256x128 fakeram7_64x256 fakeram_256x64; do
    [ -f $nldm/$sram.lib ] || fail "no library $nldm/$sram.lib"
    libs="$libs $nldm/$sram.lib"
  done
fi
mkdir -p build/period
out=build/period/${stage}_${mode}_${PERIOD_PS:?PERIOD_PS is the core period in ps}.json
PERIOD_MODE=$mode PERIOD_ODB=$odb PERIOD_SPEF=$spef PERIOD_LIBS="$libs" PERIOD_SDC="$sdc" PERIOD_ROOT=$root \
  PERIOD_SLACK_PS=${PERIOD_SLACK_PS:-0} PERIOD_OUT=$out PERIOD_SETRC=build/flow/platform/asap7/setRC.tcl \
  openroad -no_splash -threads 4 -exit scripts/period_paths.tcl > build/period/${stage}_${mode}_${PERIOD_PS}.log 2>&1 \
  || { tail -5 build/period/${stage}_${mode}_${PERIOD_PS}.log; fail "the timing session failed"; }
grep '^period paths:' build/period/${stage}_${mode}_${PERIOD_PS}.log
python3 scripts/period_classes.py "$out"
