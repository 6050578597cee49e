#!/bin/bash
# ============================================================================
# equiv_dot.sh  Dot product against the exact sum of products
# ============================================================================

# Usage: scripts/equiv_dot/equiv_dot.sh [source folder] [revision]
# The source folder defaults to rtl/tile and the revision to a11a709
# (release 1.0). EQUIV_TIME_LIMIT bounds each step in seconds (default 300)
# and EQUIV_KEEP names a folder that keeps the models and logs.

set -euo pipefail

for tool in yosys yosys-abc z3 python3 timeout git; do
    command -v $tool > /dev/null || { echo "$tool not found"; exit 1; }
done

here=$(dirname "$(realpath "$0")")
root=$(git -C "$here" rev-parse --show-toplevel)
sources=$(realpath "${1:-$root/rtl/tile}")
revision=${2:-a11a709}
limit=${EQUIV_TIME_LIMIT:-300}

if [ -n "${EQUIV_KEEP:-}" ]; then
    work=$(realpath -m "$EQUIV_KEEP")
    rm -rf "$work"
    mkdir -p "$work"
else
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
fi

# A crash, a time-out or an undecided query fails the run like a
# counterexample does
status=0

# ============================================================================
# Rebuilt unit
# ============================================================================

echo "pse_tile_dot of $sources against the exact sum of products"
if ! EQUIV_DOT_SOURCES=$sources EQUIV_DOT_WORK=$work \
     timeout $limit yosys -q -l "$work/netlist.log" -c "$here/dot_netlist.tcl" > /dev/null 2>&1; then
    echo "netlist: FAILED"
    grep -E "ERROR" "$work/netlist.log" || tail -20 "$work/netlist.log"
    exit 1
fi

start=$(date +%s)
timeout $limit yosys-abc -c "&r $work/extraction_miter.aig; &cec -m -T $limit" > "$work/extraction.log" 2>&1 || true
if grep -q "^Networks are equivalent" "$work/extraction.log"; then
    echo "extraction: proven by &cec in $(( $(date +%s) - start )) s"
else
    echo "extraction: FAILED, $(grep -E "^Networks are" "$work/extraction.log" || echo "no verdict") (see $work/extraction.log)"
    status=1
fi

timeout $(( 4 * limit )) python3 "$here/dot_algebra.py" \
    "$work/registers.json" "$work/adders.json" "$work" $limit || status=1

# ============================================================================
# Release 1.0
# ============================================================================

mkdir -p "$work/release"
for file in $(git -C "$root" ls-tree --name-only "$revision" rtl/tile/); do
    git -C "$root" show "$revision:$file" > "$work/release/$(basename $file)"
done

# The clock gates are taken out, so every register loads at each step
if ! timeout $limit yosys -q -l "$work/release.log" -p "
        read_verilog -sv -lib $root/rtl/common/pse_clock_gate.sv
        read_slang --top pse_tile $(ls $work/release/*.sv | tr '\n' ' ')
        hierarchy -check -top pse_tile
        proc
        flatten
        delete t:pse_clock_gate
        opt_clean
        write_smt2 -wires $work/release.smt2" > /dev/null 2>&1; then
    echo "release model: FAILED"
    grep -E "ERROR" "$work/release.log" || tail -20 "$work/release.log"
    exit 1
fi

timeout $(( 5 * limit )) python3 "$here/release_dot.py" "$work" $limit || status=1

exit $status
