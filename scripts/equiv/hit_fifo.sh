#!/usr/bin/env bash
# usage: scripts/equiv/hit_fifo.sh [COMMIT]
# Proves rtl/partition/hit_fifo.sv cycle-exact at its ports against the FIFO
# of COMMIT (default 80110e4, the last with the rippled held search and the
# crossing numbers inside the entries), by
# k-induction on a miter of both at the partition's depth of 32.
set -euo pipefail
cd "$(dirname "$0")/../.."
commit=${1:-80110e4}
out=build/checks/equiv_hit_fifo
mkdir -p "$out"
git show "$commit:rtl/partition/hit_fifo.sv" | sed 's/^module hit_fifo /module hit_fifo_old /' > "$out/hit_fifo_old.sv"
cp rtl/partition/hit_fifo.sv "$out/hit_fifo_new.sv"
cp rtl/common/clock_gate.sv "$out/clock_gate.sv"
cp tests/scan_shift_cells.v "$out/scan_shift_cells.v"
cp scripts/equiv/hit_fifo_miter.sv "$out/miter.sv"
cp scripts/equiv/hit_fifo.sby "$out/hit_fifo.sby"
cd "$out"
sby -f hit_fifo.sby > sby.log 2>&1 || true
if grep -q "DONE (PASS, rc=0)" sby.log; then
    echo "PASS hit FIFO equivalence ($(grep -m1 'summary: successful proof' sby.log | sed 's/.*summary: //'))"
else
    echo "FAIL hit FIFO equivalence, see $out/sby.log"
    exit 1
fi
