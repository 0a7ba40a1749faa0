#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_root=${RTL_ROOT:-.}
out=${OUT:-build/checks/reset_x}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
passed=0
failed=0

result() {
    echo "$1"
    case $1 in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
}

# level, bench top, expected result lines, file lists, SRAM masters
run_level() {
    local level=$1 bench=$2 expected=$3 lists=$4 macros=$5
    local files=() models=() list file master
    for list in $lists; do
        if [ ! -r "$rtl_root/$list" ]; then
            result "FAIL $level: cannot read $rtl_root/$list"
            return
        fi
        for file in $(cat "$rtl_root/$list"); do
            files+=("$rtl_root/$file")
        done
    done
    models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    for master in $macros; do
        models+=("$kit/sg13g2_sram/verilog/$master.v")
    done
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    if ! iverilog -g2012 -o "$out/$level.vvp" -s "$bench" "tests/$bench.sv" "${files[@]}" "${models[@]}" \
        > "$out/$level.compile.log" 2>&1; then
        result "FAIL $level: bench does not compile, see $out/$level.compile.log"
        return
    fi
    vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1
    local lines
    lines=$(grep -E "^(PASS|FAIL) $level " "$out/$level.log")
    while read -r line; do
        [ -n "$line" ] && result "$line"
    done <<< "$lines"
    local count
    count=$(grep -c . <<< "$lines")
    if [ "$count" -ne "$expected" ]; then
        result "FAIL $level: $count of $expected outputs reported, see $out/$level.log"
    fi
}

run_level partition reset_x_partition_tb 5 rtl/partition/files.f \
    "RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist"
run_level top reset_x_top_tb 11 "rtl/partition/files.f rtl/top/files.f" \
    "RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist"

echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
