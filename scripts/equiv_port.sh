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
modules="pse_cand_in pse_ready pse_reset"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ============================================================================
# Reference sources
# ============================================================================

mkdir -p "$work/gold"
for module in $modules; do
    git -C "$root" show "$revision:rtl/top/$module.sv" > "$work/gold/$module.sv"
done

# ============================================================================
# Proof
# ============================================================================

status=0
for module in $modules; do
    if EQUIV_MODULE=$module \
       EQUIV_GOLD=$work/gold/$module.sv \
       EQUIV_GATE=$sources/$module.sv \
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
