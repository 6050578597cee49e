#!/bin/bash
# ============================================================================
# port.sh  Whole-tile port equality against release 1.0
# ============================================================================

# Usage: scripts/equiv_tile/port.sh [revision] [source folder]
# Same arguments and variables as equiv_tile.sh. SBY runs PDR on a miter
# of both tiles, bounded by EQUIV_TIME_LIMIT.

set -euo pipefail

for tool in yosys sby yosys-abc git; do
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

mkdir -p "$work/gold"
for file in $(git -C "$root" ls-tree --name-only "$revision" rtl/tile/); do
    git -C "$root" show "$revision:$file" > "$work/gold/$(basename $file)"
done

# ============================================================================
# Miter
# ============================================================================

echo "tile ports of $sources against $revision"
if ! EQUIV_GOLD="$(ls $work/gold/*.sv)" \
     EQUIV_GATE="$(ls $sources/*.sv)" \
     EQUIV_COMMON=$root/rtl/common \
     EQUIV_GATE_MODEL=$root/scripts/xprop/ICGx1_ASAP7_75t_R.v \
     EQUIV_WORK=$work \
     yosys -q -l "$work/miter.log" -c "$here/port.tcl" > /dev/null 2>&1; then
    echo "miter: FAILED"
    grep -E "ERROR" "$work/miter.log" || tail -20 "$work/miter.log"
    exit 1
fi

# ============================================================================
# Proof
# ============================================================================

cat > "$work/port.sby" << EOF
[options]
mode prove
multiclock on
timeout $limit

[engines]
abc pdr

[script]
read_rtlil miter.il
read_verilog -formal -sv port_check.sv
prep -top port_check

[files]
$work/miter.il
$here/port_check.sv
EOF

start=$(date +%s)
sby -f "$work/port.sby" > "$work/sby.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

if grep -q "DONE (PASS" "$work/sby.log"; then
    echo "ports: proven by PDR in ${seconds} s"
else
    echo "ports: NOT PROVEN after ${seconds} s"
    grep -E "summary|DONE|Timing out|ERROR" "$work/sby.log" | tail -4
    exit 1
fi
