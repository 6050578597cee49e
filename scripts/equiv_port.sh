#!/bin/bash
# ============================================================================
# equiv_port.sh  Candidate-port modules against a committed revision
# ============================================================================

# Usage: scripts/equiv_port.sh [revision] [source folder]
# The revision defaults to HEAD and the source folder to rtl/top.

set -euo pipefail

command -v yosys > /dev/null || { echo "yosys not found"; exit 1; }

root=$(git rev-parse --show-toplevel)
revision=${1:-HEAD}
sources=$(realpath "${2:-$root/rtl/top}")
units="pse_port_pair pse_reset"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ============================================================================
# Reference sources
# ============================================================================

mkdir -p "$work/gold"
for module in pse_cand_in pse_ready pse_pass_test pse_ready_fit pse_reset; do
    git -C "$root" show "$revision:rtl/top/$module.sv" > "$work/gold/$module.sv" 2> /dev/null \
        || rm -f "$work/gold/$module.sv"
done

# Sources of each unit, on the reference side and under test
sources_of() {
    case $1 in
        pse_port_pair) echo "$root/scripts/equiv_port_pair.sv" $2/pse_cand_in.sv $2/pse_ready.sv \
                           $(ls $2/pse_pass_test.sv $2/pse_ready_fit.sv 2> /dev/null) ;;
        *)             echo "$2/$1.sv" ;;
    esac
}

# ============================================================================
# Proof
# ============================================================================

status=0
for module in $units; do
    if EQUIV_MODULE=$module \
       EQUIV_GOLD="$(sources_of $module "$work/gold")" \
       EQUIV_GATE="$(sources_of $module "$sources")" \
       EQUIV_COMMON=$root/rtl/common \
       yosys -q -l "$work/$module.log" -c "$root/scripts/equiv_port.tcl" > /dev/null 2>&1; then
        echo "$module: equivalent to $revision"
    else
        echo "$module: NOT PROVEN against $revision"
        grep -E "ERROR|Unproven|unproven|Found [0-9]+ .equiv" "$work/$module.log" || tail -20 "$work/$module.log"
        status=1
    fi
done

exit $status
