#!/usr/bin/env bash
# ============================================================================
# clock_balance.sh    aclk against clk insertion at both corners
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: scripts/clock_balance.sh [-o OUTPUT_DIR] [-s SLOW_SPEF -f FAST_SPEF] [-l LIMIT_PS]" >&2
    echo "                                [-c REFERENCE_DIR [-d LIMIT_PS]] DATABASE" >&2
    echo "  without SPEF files the parasitics are estimated from placement" >&2
    echo "  -c compares the mean insertions with those in slow.log and fast.log of REFERENCE_DIR" >&2
    echo "  -d limit of that comparison, 50 ps by default" >&2
    exit 2
}

output=build/clock_balance
declare -A spef=([slow]="" [fast]="")
limit=100
reference=""
drift=50
while getopts "o:s:f:l:c:d:h" option; do
    case $option in
        o) output=$OPTARG ;;
        s) spef[slow]=$OPTARG ;;
        f) spef[fast]=$OPTARG ;;
        l) limit=$OPTARG ;;
        c) reference=$OPTARG ;;
        d) drift=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# == 1 ]] || usage
[[ -z ${spef[slow]} && -z ${spef[fast]} || -n ${spef[slow]} && -n ${spef[fast]} ]] || usage
[[ $drift =~ ^[0-9]+$ ]] || usage
database=$1
mkdir -p "$output"

# ----------------------------------------------------------------------------
# Reference insertion
# ----------------------------------------------------------------------------

# insertion LOG CLOCK prints the mean insertion in ns from exactly one line
insertion() {
    local values
    values=$(sed -n "s/^clock_balance: $2 \+[0-9]\+ registers \+mean insertion \+\(-\?[0-9]\+\.[0-9]\+\) ns$/\1/p" "$1")
    [[ $values =~ ^-?[0-9]+\.[0-9]+$ ]] || return 1
    echo "$values"
}

# parasitics LOG CORNER prints estimate or spef
parasitics() {
    local line
    line=$(grep "^clock_balance: $2 corner, .*, parasitics from " "$1") || return 1
    [[ $(wc -l <<< "$line") == 1 ]] || return 1
    if [[ $line == *"parasitics from placement estimate" ]]; then echo estimate; else echo spef; fi
}

declare -A reference_ns reference_parasitics
if [[ -n $reference ]]; then
    if [[ $(realpath -m "$reference") == $(realpath -m "$output") ]]; then
        echo "clock_balance: error: the reference folder $reference is the output folder"
        exit 2
    fi
    for corner in slow fast; do
        log=$reference/$corner.log
        if [[ ! -f $log ]]; then
            echo "clock_balance: error: no reference log $log"
            exit 2
        fi
        if ! reference_parasitics[$corner]=$(parasitics "$log" $corner); then
            echo "clock_balance: error: no $corner corner parasitics line in $log"
            exit 2
        fi
        for clock in clk aclk; do
            if ! reference_ns[$clock:$corner]=$(insertion "$log" $clock); then
                echo "clock_balance: error: no single $clock mean insertion in $log"
                exit 2
            fi
        done
    done
fi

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
status=0
for corner in slow fast; do
    value=${difference[$corner]}
    if (( ${value#-} > limit )); then
        echo "clock_balance: FAILED, aclk is $value ps from clk at the $corner corner, more than $limit ps"
        status=1
        break
    fi
done
(( status )) || echo "clock_balance: aclk is within $limit ps of clk at both corners"
[[ -n $reference ]] || exit $status

# ----------------------------------------------------------------------------
# Insertion against the reference
# ----------------------------------------------------------------------------

# Means from SPEF and from the placement estimate are not comparable, so both
# runs must use the same kind of parasitics.
for corner in slow fast; do
    if ! kind=$(parasitics "$output/$corner.log" $corner); then
        echo "clock_balance: error: no $corner corner parasitics line in $output/$corner.log"
        exit 2
    fi
    if [[ $kind != "${reference_parasitics[$corner]}" ]]; then
        echo "clock_balance: error: $corner parasitics from $kind here, from ${reference_parasitics[$corner]} in $reference"
        exit 2
    fi
done

declare -A change_ps
printf "%-6s %-7s %12s %8s %14s\n" clock corner "reference ns" "this ns" "difference ps"
for clock in clk aclk; do
    for corner in slow fast; do
        if ! measured=$(insertion "$output/$corner.log" $clock); then
            echo "clock_balance: error: no single $clock mean insertion in $output/$corner.log"
            exit 2
        fi
        change_ps[$clock:$corner]=$(awk -v this="$measured" -v before="${reference_ns[$clock:$corner]}" \
            'BEGIN { ps = (this - before) * 1000.0; printf "%d", ps < 0 ? -int(0.5 - ps) : int(ps + 0.5) }')
        printf "%-6s %-7s %12s %8s %14s\n" $clock $corner "${reference_ns[$clock:$corner]}" "$measured" \
            "${change_ps[$clock:$corner]}"
    done
done
echo "clock_insertion_ps ${change_ps[clk:slow]} ${change_ps[clk:fast]} ${change_ps[aclk:slow]} ${change_ps[aclk:fast]}"

drifted=0
for clock in clk aclk; do
    for corner in slow fast; do
        value=${change_ps[$clock:$corner]}
        if (( ${value#-} > drift )); then
            echo "clock_balance: FAILED, $clock insertion is $value ps from the reference at the $corner corner, more than $drift ps"
            drifted=1
        fi
    done
done
(( drifted )) || echo "clock_balance: clk and aclk insertion within $drift ps of $reference at both corners"
(( drifted == 0 )) || status=1
exit $status
