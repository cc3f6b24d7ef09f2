#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh    Four-state reset check in Icarus
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: scripts/reset_xcheck.sh [-o OUTPUT_DIR] [-r RTL_FILE]... [NETLIST]" >&2
    echo "  without NETLIST the RTL of design.json is simulated;" >&2
    echo "  -r puts RTL_FILE in place of the design file of the same name" >&2
    exit 2
}

output=""
replacements=()
while getopts "o:r:h" option; do
    case $option in
        o) output=$OPTARG ;;
        r) replacements+=("$OPTARG") ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
netlist=${1:-}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [[ -n $netlist ]]; then
    [[ -f $netlist ]] || { echo "reset_xcheck: error: netlist $netlist not found"; exit 2; }
    [[ ${#replacements[@]} == 0 ]] || { echo "reset_xcheck: error: -r applies to the RTL only"; exit 2; }
    sources=("$netlist")
    output=${output:-build/reset_xcheck/netlist}
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    for replacement in "${replacements[@]}"; do
        [[ -f $replacement ]] || { echo "reset_xcheck: error: $replacement not found"; exit 2; }
        found=0
        for index in "${!sources[@]}"; do
            if [[ $(basename "${sources[$index]}") == $(basename "$replacement") ]]; then
                sources[$index]=$replacement
                found=1
            fi
        done
        [[ $found == 1 ]] || { echo "reset_xcheck: error: no design file named $(basename "$replacement")"; exit 2; }
    done
    output=${output:-build/reset_xcheck/rtl}
fi

for source in "${sources[@]}" "${models[@]}"; do
    [[ -f $source ]] || { echo "reset_xcheck: error: $source not found"; exit 2; }
    echo "read $source"
done
mkdir -p "$output"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# FUNCTIONAL selects the SRAM models without timing checks. The cell models
# print a "sorry" for every ifnone path, and those lines are dropped.
rm -f "$output/reset_xcheck.vvp"
status=0
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$output/reset_xcheck.vvp" \
    tests/reset_xcheck_tb.sv "${sources[@]}" "${models[@]}" > "$output/iverilog.log" 2>&1 || status=$?
grep -v "sorry: ifnone" "$output/iverilog.log" > "$output/compile.log" || true
if [[ $status != 0 || ! -s $output/reset_xcheck.vvp ]]; then
    tail -20 "$output/compile.log"
    echo "reset_xcheck: error: build failed, see $output/compile.log"
    exit 2
fi

vvp -n "$output/reset_xcheck.vvp" > "$output/simulation.log" 2>&1 || true
grep -v "\$finish called" "$output/simulation.log" || true
echo "log $output/simulation.log"

if grep -q "^reset_xcheck: PASS" "$output/simulation.log"; then
    exit 0
fi
echo "reset_xcheck: FAILED, a control output is unknown after reset"
exit 1
