#!/usr/bin/env bash
# ============================================================================
# enable_duty.sh    Load-enable duty of every register bank
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: scripts/enable_duty.sh -o OUTPUT_DIR [-j DESIGN_JSON] [-t TOP] SOURCE_DIR" >&2
    exit 2
}

scripts=$(cd "$(dirname "$0")" && pwd)
output=""
design=""
top=""
while getopts "o:j:t:h" option; do
    case $option in
        o) output=$OPTARG ;;
        j) design=$OPTARG ;;
        t) top=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# == 1 && -n $output ]] || usage

fail() {
    echo "enable_duty: error: $*" >&2
    exit 1
}

source=$(cd "$1" && pwd) || fail "source folder $1 not found"
design=${design:-$source/design.json}
[[ -f $design ]] || fail "$design not found"
mkdir -p "$output"
output=$(cd "$output" && pwd)
[[ $output != "$source"* ]] || fail "output folder $output lies inside the source folder"

for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

helper="python3 $scripts/enable_duty.py"
top=${top:-$($helper sources "$design" "$source" top)}
rtl=$($helper sources "$design" "$source" files)
bench=$($helper sources "$design" "$source" bench)
bench_top=$($helper sources "$design" "$source" bench_top)

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=(
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
)
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${liberty[@]}" "${models[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

# ----------------------------------------------------------------------------
# Elaboration and counters
# ----------------------------------------------------------------------------

echo "enable_duty: elaborating $top from $source"
DUTY_TOP=$top DUTY_OUTPUT=$output DUTY_SOURCES="$rtl" DUTY_LIBERTY="${liberty[*]}" \
    yosys -q -c "$scripts/enable_duty.tcl" -l "$output/yosys.log" > /dev/null \
    || fail "Yosys failed, see $output/yosys.log"

$helper instrument "$output/design.il" "$output/design.v" --top "$top" \
    --output "$output/instrumented.v" --banks "$output/banks.json"

# ----------------------------------------------------------------------------
# Workload simulation
# ----------------------------------------------------------------------------

# The bench's initial block becomes one C++ function of several megabytes,
# which takes about twenty minutes at the default -Os, so the model is
# compiled at -O0. The workload still runs in seconds.
echo "enable_duty: building the bench in $output/obj"
rm -rf "$output/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --main --exe --top-module "$bench_top" \
    --build -j 4 --MAKEFLAGS OPT_FAST=-O0 --MAKEFLAGS OPT_SLOW=-O0 --MAKEFLAGS OPT_GLOBAL=-O0 --Mdir "$output/obj" \
    "$output/instrumented.v" "${models[@]}" $bench > "$output/verilator.log" 2>&1 \
    || { tail -20 "$output/verilator.log"; fail "Verilator build failed, see $output/verilator.log"; }

# The bench reads tests/cases relative to the working directory. A stamp
# taken before the run shows whether anything in the source folder changed.
touch "$output/run.stamp"
echo "enable_duty: running +test=workload"
status=0
(cd "$source" && "$output/obj/V$bench_top" +verilator+seed+1 +test=workload +period_ns=8.138) \
    > "$output/simulation.log" 2>&1 || status=$?
grep -E "^BENCH (PASS|FAIL)" "$output/simulation.log" || true
changed=$(find "$source" -newer "$output/run.stamp" | head -5)
[[ -z $changed ]] || fail "the run wrote into the source folder: $changed"
[[ $status == 0 ]] || fail "simulation exited with $status, see $output/simulation.log"
grep -q "^BENCH PASS" "$output/simulation.log" || fail "the bench did not pass, see $output/simulation.log"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

$helper report "$output/banks.json" "$output/simulation.log" \
    --title "$top from $source, +test=workload" --report "$output/enable_duty.rpt"
echo "enable_duty: report $output/enable_duty.rpt"
