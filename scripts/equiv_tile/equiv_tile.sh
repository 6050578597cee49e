#!/bin/bash
# ============================================================================
# equiv_tile.sh  Tile stages against release 1.0
# ============================================================================

# Usage: scripts/equiv_tile/equiv_tile.sh [revision] [source folder]
# The revision defaults to a11a709 (release 1.0) and the source folder to
# rtl/tile. EQUIV_TIME_LIMIT bounds each proof in seconds (default 300),
# EQUIV_THREADS sets the simulator's threads (default 4) and EQUIV_KEEP names
# a folder that keeps the models and logs.

set -euo pipefail

for tool in yosys yosys-abc python3 timeout git cc; do
    command -v $tool > /dev/null || { echo "$tool not found"; exit 1; }
done

here=$(dirname "$(realpath "$0")")
root=$(git -C "$here" rev-parse --show-toplevel)
revision=${1:-a11a709}
sources=$(realpath "${2:-$root/rtl/tile}")
limit=${EQUIV_TIME_LIMIT:-300}

if [ -n "${EQUIV_KEEP:-}" ]; then
    work=$(realpath -m "$EQUIV_KEEP")
    rm -rf "$work"
    mkdir -p "$work"
else
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
fi

# ============================================================================
# Reference sources
# ============================================================================

mkdir -p "$work/gold"
for file in $(git -C "$root" ls-tree --name-only "$revision" rtl/tile/); do
    git -C "$root" show "$revision:$file" > "$work/gold/$(basename $file)"
done

# ============================================================================
# Models
# ============================================================================

echo "tile stages of $sources against $revision"
if ! EQUIV_GOLD="$(ls $work/gold/*.sv)" \
     EQUIV_GATE="$(ls $sources/*.sv)" \
     EQUIV_COMMON=$root/rtl/common \
     EQUIV_WORK=$work \
     timeout $limit yosys -q -l "$work/model.log" -c "$here/model.tcl" > /dev/null 2>&1; then
    echo "models: FAILED"
    grep -E "ERROR" "$work/model.log" || tail -20 "$work/model.log"
    exit 1
fi

# ============================================================================
# Proofs
# ============================================================================

# Each proof ends in ABC's or the simulator's own verdict. A time-out, a
# crash or an undecided run fails the check like a counterexample does.
status=0

report() {
    echo "$1: $2"
    case $2 in
        proven*) ;;
        *) status=1 ;;
    esac
}

prove_cec() {
    local group=$1 start=$(date +%s) verdict
    timeout $limit yosys-abc -c "&r $work/${group}_gold.aig; &cec -T $limit $work/${group}_gate.aig" \
        >> "$work/$group.log" 2>&1 || true
    verdict=$(grep -E "^Networks are" "$work/$group.log" | tail -1 || true)
    case $verdict in
        "Networks are equivalent"*)     report $group "proven by &cec in $(( $(date +%s) - start )) s" ;;
        "Networks are NOT EQUIVALENT"*) report $group "NOT EQUIVALENT, &cec counterexample in $work/$group.log" ;;
        *)                              report $group "UNDECIDED by &cec after $(( $(date +%s) - start )) s" ;;
    esac
}

# The simulator numbers inputs, and the values set to 1 are named here
name_inputs() {
    local verdict=$1 names=$2 pair ones=""
    for pair in ${verdict#*inputs}; do
        [ "${pair#*=}" = 1 ] && ones="$ones $(sed -n "$(( ${pair%=*} + 1 ))p" "$names")"
    done
    echo "${verdict#exhaust: } (inputs at 1:${ones:- none})" | sed 's/ for inputs.*(inputs/ (inputs/'
}

# Every channel's word on its own, so that no cone has more inputs than
# the simulator takes
prove_exhaustive() {
    local group=$1 width=$2 start=$(date +%s) first verdict
    for first in $(seq 0 $width $(( $(grep -c "^output" "$work/${group}_gold.map") - 1 ))); do
        for side in gold gate; do
            yosys-abc -c "&r $work/${group}_$side.aig; &cone -a -O $first -R $width; &w $work/${group}_${first}_$side.aig" \
                >> "$work/$group.log" 2>&1
        done
        timeout $limit "$work/exhaust" "$work/${group}_${first}_gold.aig" "$work/${group}_${first}_gate.aig" \
            ${EQUIV_THREADS:-4} >> "$work/$group.log" 2>&1 || true
        verdict=$(grep -E "^exhaust: " "$work/$group.log" | tail -1 || true)
        case $verdict in
            *"equal for all"*) ;;
            *"differs"*) report $group "NOT EQUIVALENT in word $first, $(name_inputs "$verdict" "$work/${group}_gold.aig.inputs")"; return ;;
            *)           report $group "UNDECIDED by exhaustive simulation after $(( $(date +%s) - start )) s"; return ;;
        esac
    done
    report $group "proven by exhaustive simulation in $(( $(date +%s) - start )) s"
}

# SAT on the dot product's two adder structures stays undecided, so both
# tiles' dot paths are proven against the exact sum of products instead
prove_algebraic() {
    local group=$1 start=$(date +%s)
    if EQUIV_KEEP="$work/equiv_dot" "$root/scripts/equiv_dot/equiv_dot.sh" "$sources" "$revision" \
            >> "$work/$group.log" 2>&1; then
        report $group "proven against the exact sum of products in $(( $(date +%s) - start )) s (scripts/equiv_dot)"
    else
        report $group "NOT PROVEN by scripts/equiv_dot, see $work/$group.log"
    fi
}

cc -O3 -mavx2 -pthread -o "$work/exhaust" "$here/exhaust.c"

for group in rest position dot scale; do
    if ! python3 "$here/order_aiger.py" \
            "$work/${group}_gold.map" "$work/${group}_gold.aag" \
            "$work/${group}_gate.map" "$work/${group}_gate.aag" \
            "$work/${group}_gold.aig" "$work/${group}_gate.aig" > "$work/$group.log" 2>&1; then
        report $group "FAILED, $(cat "$work/$group.log")"
        continue
    fi
    case $group in
        scale) prove_exhaustive $group 33 ;;
        dot)   prove_algebraic $group ;;
        *)     prove_cec $group ;;
    esac
done

exit $status
