#!/usr/bin/env bash
# usage: scripts/equiv/progress_tracker.sh [COMMIT]
# Proves rtl/top/progress_tracker.sv cycle-exact at its ports against the
# tracker of COMMIT (default 4c5651a, the last before the compare-only
# version), by k-induction on a miter of both.
set -euo pipefail
cd "$(dirname "$0")/../.."
commit=${1:-4c5651a}
out=build/checks/equiv_progress_tracker
mkdir -p "$out"
git show "$commit:rtl/top/progress_tracker.sv" | sed 's/^module progress_tracker /module progress_tracker_old /' > "$out/progress_tracker_old.sv"
cp rtl/top/progress_tracker.sv "$out/progress_tracker_new.sv"
cp scripts/equiv/progress_tracker_miter.sv "$out/miter.sv"
cp scripts/equiv/progress_tracker.sby "$out/progress_tracker.sby"
cd "$out"
sby -f progress_tracker.sby > sby.log 2>&1 || true
if grep -q "DONE (PASS, rc=0)" sby.log; then
    echo "PASS progress tracker equivalence ($(grep -m1 'summary: successful proof' sby.log | sed 's/.*summary: //'))"
else
    echo "FAIL progress tracker equivalence, see $out/sby.log"
    exit 1
fi
