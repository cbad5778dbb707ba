#!/bin/sh
# Tracker equivalence with a read port that takes a request only where rd_ready is high and rd_valid low

# Usage: tests/cases/rtl_equiv_late_accept.sh
# The copy is release 1.4's tracker (e359124), which make rtl-equiv proves, with read_accept
# ~rd_valid & rd_ready in place of ~rd_valid | rd_ready, so the proof must fail.
set -e
work=$(mktemp -d)
git show e359124:rtl/pwc_tracker.sv > "$work/tracker_e359124.sv"
sed 's/assign read_accept = ~rd_valid | rd_ready;/assign read_accept = ~rd_valid \& rd_ready;/' "$work/tracker_e359124.sv" > "$work/pwc_tracker.sv"
if cmp -s "$work/tracker_e359124.sv" "$work/pwc_tracker.sv"; then
    echo "rtl equivalence case: the copy is unchanged, so the case tests nothing"
    exit 1
fi
if scripts/rtl_equiv.sh 8b753d9 "$work/out" "$work/pwc_tracker.sv"; then
    echo "rtl equivalence case: the proof passed on a tracker whose read port differs"
    exit 1
fi
echo "rtl equivalence case: the proof failed, as it must"
