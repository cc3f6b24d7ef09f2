#!/usr/bin/env bash
# ============================================================================
# clock_balance.sh    aclk against clk insertion at both corners
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: scripts/clock_balance.sh [-o OUTPUT_DIR] [-s SLOW_SPEF -f FAST_SPEF] [-l LIMIT_PS] DATABASE" >&2
    echo "  without SPEF files the parasitics are estimated from placement" >&2
    exit 2
}

output=build/clock_balance
declare -A spef=([slow]="" [fast]="")
limit=100
while getopts "o:s:f:l:h" option; do
    case $option in
        o) output=$OPTARG ;;
        s) spef[slow]=$OPTARG ;;
        f) spef[fast]=$OPTARG ;;
        l) limit=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# == 1 ]] || usage
[[ -z ${spef[slow]} && -z ${spef[fast]} || -n ${spef[slow]} && -n ${spef[fast]} ]] || usage
database=$1
mkdir -p "$output"

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

declare -A difference
for corner in slow fast; do
    status=0
    BALANCE_CORNER=$corner BALANCE_ODB=$database BALANCE_SPEF=${spef[$corner]} \
        openroad -no_init -threads 1 -exit scripts/clock_balance.tcl > "$output/$corner.log" 2>&1 || status=$?
    grep '^clock_balance' "$output/$corner.log" || true
    value=$(sed -n "s/^clock_balance: $corner aclk minus clk \(-\?[0-9]\+\) ps$/\1/p" "$output/$corner.log")
    if [[ $status != 0 || -z $value ]]; then
        tail -20 "$output/$corner.log"
        echo "clock_balance: error: no insertion measured at the $corner corner, see $output/$corner.log"
        exit 2
    fi
    difference[$corner]=$value
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "clock_balance_ps ${difference[slow]} ${difference[fast]}"
for corner in slow fast; do
    value=${difference[$corner]}
    if (( ${value#-} > limit )); then
        echo "clock_balance: FAILED, aclk is $value ps from clk at the $corner corner, more than $limit ps"
        exit 1
    fi
done
echo "clock_balance: aclk is within $limit ps of clk at both corners"
