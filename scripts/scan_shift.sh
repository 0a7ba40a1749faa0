#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/scan_shift}
levels=${LEVELS:-hit_partition ishim_hf}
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

finish() {
    echo "scan_shift: $passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

# The routed netlist is used once it is newer than the placed database,
# else the netlist is written from the placed database.
netlist() {
    local level=$1 db=build/$1/4_place.odb final=build/$1/6_final.v
    if [ -r "$final" ] && { [ ! -e "$db" ] || [ "$final" -nt "$db" ]; }; then
        cp "$final" "$out/$level.v" && echo "$final"
    elif [ -r "$db" ]; then
        echo -e "read_db $db\nwrite_verilog $out/$level.v" > "$out/$level.write.tcl"
        openroad -no_init -exit "$out/$level.write.tcl" > "$out/$level.write.log" 2>&1 && echo "$db"
    else
        return 1
    fi
}

rm -f "$out"/*.v
source=$(netlist hit_partition) || { result "FAIL hit_partition: no netlist, run make hit_partition-place"; finish; }
echo "hit_partition netlist: $source"
if [ -n "${NETLIST_EDIT:-}" ]; then
    cp "$out/hit_partition.v" "$out/hit_partition.unedited.v"
    sed -i -f "$NETLIST_EDIT" "$out/hit_partition.v"
    if cmp -s "$out/hit_partition.v" "$out/hit_partition.unedited.v"; then
        result "FAIL hit_partition: $NETLIST_EDIT changed nothing"
        finish
    fi
    echo "hit_partition netlist edited by $NETLIST_EDIT"
fi
if [[ " $levels " == *" ishim_hf "* ]]; then
    source=$(netlist ishim_hf) || { result "FAIL ishim_hf: no netlist, run make ishim_hf-place"; finish; }
    echo "ishim_hf netlist: $source"
fi

# cell models from Liberty, SRAMs as empty boxes since no chain enters them
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=""
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
    RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
    srams+="read_liberty -lib $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib; "
done
if ! yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" \
    || ! yosys -q -p "$srams write_verilog -noattr -blackboxes $out/srams.v" >> "$out/models.log" 2>&1; then
    result "FAIL models: yosys could not read the kit's Liberty, see $out/models.log"
    finish
fi

# chains traced through SCD and Q, and one bench build for each level
# The DFG optimizer of Verilator takes most of two minutes on the top with
# its four partitions, so it is turned off.
for level in $levels; do
    files=("$out/$level.v")
    [ "$level" = ishim_hf ] && files+=("$out/hit_partition.v")
    python3 scripts/scan_chains.py "$level" "${files[@]}" > "$out/$level.chains" 2> "$out/$level.trace.log"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -fno-dfg -j 2 \
        -DDESIGN="$level" --top-module scan_shift_tb --Mdir "$out/$level" \
        tests/scan_shift_tb.sv tests/scan_shift_cells.v "$out/cells.v" "$out/srams.v" "${files[@]}" \
        > "$out/$level.build.log" 2>&1 &
done
wait

for level in $levels; do
    if ! grep -q "^scan_flops" "$out/$level.chains"; then
        result "FAIL $level: chains cannot be traced, see $out/$level.trace.log"
        continue
    fi
    flops=$(awk '/^scan_flops/ {print $2}' "$out/$level.chains")
    own=$(awk '/^chain/ {sum += $4} END {print sum + 0}' "$out/$level.chains")
    if [ "$own" -eq "$flops" ]; then
        result "PASS $level every scan flop on a chain: $own of $flops"
    else
        result "FAIL $level scan flops on no traced chain: $((flops - own)) of $flops"
    fi

    plusargs=()
    for number in 0 1 2 3 4 5 6 7; do
        length=$(awk -v n="$number" '$1 == "chain" && $2 == n {print $3}' "$out/$level.chains")
        plusargs+=("+length$number=${length:-0}")
        broken=$(awk -v n="$number" '$1 == "broken" && $2 == n {$1 = ""; $2 = ""; print substr($0, 3)}' "$out/$level.chains")
        [ -n "$broken" ] && result "FAIL $level trace $broken"
    done
    if [ ! -x "$out/$level/Vscan_shift_tb" ]; then
        result "FAIL $level: bench does not build, see $out/$level.build.log"
        continue
    fi
    "$out/$level/Vscan_shift_tb" "${plusargs[@]}" > "$out/$level.log" 2>&1
    count=0
    while read -r verdict chain number rest; do
        parts=$(awk -v n="${number%:}" '$1 == "chain" && $2 == n {$1 = $2 = $3 = $4 = ""; print substr($0, 5)}' "$out/$level.chains")
        [ "$level" = ishim_hf ] && rest="$rest ($parts)"
        result "$verdict $level chain $number $rest"
        count=$((count + 1))
    done < <(grep -E "^(PASS|FAIL) chain " "$out/$level.log")
    [ "$count" -eq 8 ] || result "FAIL $level: $count of 8 chains reported, see $out/$level.log"
done
finish
