#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift simulation of a placed or routed database
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: scripts/scan_shift.sh [-o OUTPUT_DIR] [-r CHAIN_REPORT] [-n NETLIST] [-a VCD] [-m] DATABASE" >&2
    echo "  -n simulates NETLIST in place of the one written from DATABASE" >&2
    echo "  -a also writes the shift activity of the dut to VCD" >&2
    echo "  -m also requires A_MEN of every SRAM macro low in every shift cycle" >&2
    exit 2
}

output=build/scan_shift
report=""
netlist=""
activity=""
watch=""
while getopts "o:r:n:a:mh" option; do
    case $option in
        o) output=$OPTARG ;;
        r) report=$OPTARG ;;
        n) netlist=$OPTARG ;;
        a) activity=$OPTARG ;;
        m) watch=1 ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# == 1 ]] || usage
database=$1
report=${report:-$(dirname "$database")/../place/scan_chains.rpt}

# ----------------------------------------------------------------------------
# Chains and netlist
# ----------------------------------------------------------------------------

mkdir -p "$output"
status=0
SCAN_ODB=$database SCAN_OUTPUT=$output SCAN_REPORT=$report \
    openroad -no_init -threads 1 -exit scripts/scan_netlist.tcl > "$output/netlist.log" 2>&1 || status=$?
grep '^scan_netlist' "$output/netlist.log" || true
if [[ $status != 0 ]]; then
    [[ -f $output/chains.rpt ]] && cat "$output/chains.rpt"
    echo "scan_shift: FAILED, the chains in $database do not match $report"
    exit 1
fi
cat "$output/chains.rpt"
netlist=${netlist:-$output/scan.v}

# ----------------------------------------------------------------------------
# Build and run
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

# The scan flip-flop comes from tests/scan_shift_cells.v with its
# clock-to-Q delay, so the kit's own model of it is renamed in a run-time
# copy of the cell models.
sed 's/^module sg13g2_sdfrbpq_1 (/module sg13g2_sdfrbpq_1_kit (/' "${models[0]}" > "$output/sg13g2_stdcell.v"
if cmp -s "${models[0]}" "$output/sg13g2_stdcell.v"; then
    echo "scan_shift: error: no model of sg13g2_sdfrbpq_1 found in ${models[0]}"
    exit 2
fi
models[0]=$output/sg13g2_stdcell.v

# SRAM enables
defines=()
if [[ -n $watch ]]; then
    mapfile -t srams < <(awk '$1 ~ /^RM_IHPSG13_1P_/ { print $2 }' "$netlist")
    if (( ${#srams[@]} == 0 )); then
        echo "scan_shift: error: no SRAM macro (RM_IHPSG13_1P_*) found in $netlist"
        exit 2
    fi
    {
        echo "localparam int SRAMS = ${#srams[@]};"
        echo "wire   [SRAMS - 1:0] sram_enable;"
        echo "string sram_name [SRAMS];"
        for index in "${!srams[@]}"; do
            echo "assign sram_enable[$index] = dut.${srams[$index]} .A_MEN;"
            echo "initial sram_name[$index] = \"${srams[$index]#\\}\";"
        done
    } > "$output/sram_watch.svh"
    defines=(-DSRAM_WATCH -I "$output")
fi

# The cell models print a "sorry" for every ifnone path, and those lines are
# dropped.
rm -f "$output/scan_shift.vvp"
status=0
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_shift_tb -o "$output/scan_shift.vvp" \
    tests/scan_shift_tb.sv "$netlist" tests/scan_shift_cells.v "${models[@]}" > "$output/iverilog.log" 2>&1 || status=$?
grep -v "sorry: ifnone" "$output/iverilog.log" > "$output/compile.log" || true
if [[ $status != 0 || ! -s $output/scan_shift.vvp ]]; then
    tail -20 "$output/compile.log"
    echo "scan_shift: error: build failed, see $output/compile.log"
    exit 2
fi

mapfile -t lengths < "$output/lengths.txt"
rm -f "$output/simulation.vcd"
[[ -z $activity ]] || lengths+=("+activity=$output/simulation.vcd")
vvp -n "$output/scan_shift.vvp" "${lengths[@]}" > "$output/simulation.log" 2>&1 || true
grep -v "\$finish called" "$output/simulation.log" || true
echo "log $output/simulation.log"

failed=0
if ! grep -q "^scan_shift: PASS" "$output/simulation.log"; then
    echo "scan_shift: FAILED, a chain does not shift its scan_in to its scan_out"
    failed=1
fi
if [[ -n $watch ]] && ! grep -q "^scan_shift: SRAM PASS" "$output/simulation.log"; then
    first=$(sed -n '/^scan_shift: sram /{s/^scan_shift: sram \(.*\) A_MEN \(.\) in shift cycle \([0-9]*\)$/\1 has A_MEN \2 in shift cycle \3/p;q}' \
        "$output/simulation.log")
    echo "scan_shift: FAILED, SRAM ${first:-enables not watched}"
    failed=1
fi
(( failed == 0 )) || exit 1
[[ -n $activity ]] || exit 0

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The flops carry their chain names in the simulation, so their scopes get
# the database names back from the map before the timer reads the dump.
if [[ ! -s $output/simulation.vcd ]]; then
    echo "scan_shift: error: the simulation wrote no $output/simulation.vcd"
    exit 2
fi
mkdir -p "$(dirname "$activity")"
status=0
awk 'FNR == NR { gsub(/\\/, "", $2); names[$1] = $2; flops++; next }
     !body {
         if ($1 == "$enddefinitions") body = 1
         else if ($1 == "$scope" && ($3 in names)) { $3 = names[$3]; renamed++ }
     }
     { print }
     END { if (renamed != flops) { print renamed + 0 " of " flops " flops renamed" > "/dev/stderr"; exit 1 } }' \
    "$output/names.map" "$output/simulation.vcd" > "$activity" || status=$?
if [[ $status != 0 ]]; then
    echo "scan_shift: error: the flop scopes of $output/simulation.vcd do not match $output/names.map"
    exit 2
fi
rm -f "$output/simulation.vcd"
echo "scan_shift: activity $activity"
