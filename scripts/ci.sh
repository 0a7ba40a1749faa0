#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
        tail -n 25 "$log/$name.log" | sed 's/^/    /'
    fi
}

for tool in yosys openroad sta verilator iverilog klayout signoff; do
    step "tool_$tool" command -v "$tool"
done

step lock signoff lock
for level in hit_partition ishim_hf; do
    step "function_$level" signoff run "signoff/$level.toml" --only "$(cat signoff/ci_checks.txt)" --out "build/signoff_ci/$level"
done

step flow_hit_partition make ci-flow THREADS="$threads"
step early_hit_partition signoff run signoff/hit_partition.toml --early build/hit_partition/4_place.odb
step synth_ishim_hf make ishim_hf-synth THREADS="$threads"
step early_ishim_hf signoff run signoff/ishim_hf.toml --early build/ishim_hf/1_synth.v


echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
