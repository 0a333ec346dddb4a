#!/bin/bash
# ============================================================================
# check_handoff.sh : read-back of every hand-off view by a tool
# ============================================================================

# Usage: scripts/check_handoff.sh <hand-off folder> <log folder>

set -o pipefail
handoff=$1
folder=$2
design=sagebrush_gw
mkdir -p "$folder"
rm -f "$folder"/*.log
failed=0

fail() {
    echo "FAIL check_handoff: $1"
    failed=$((failed + 1))
}

# ----------------------------------------------------------------------------
# LEF and Liberty in OpenROAD
# ----------------------------------------------------------------------------

HANDOFF=$handoff openroad -no_init -exit scripts/check_handoff.tcl > "$folder/lef_liberty.log" 2>&1 \
    && ! grep -q '^\[ERROR' "$folder/lef_liberty.log" \
    || fail "LEF and Liberty, see $folder/lef_liberty.log"
grep -h '^check_handoff:' "$folder/lef_liberty.log"

# ----------------------------------------------------------------------------
# Netlists in Yosys
# ----------------------------------------------------------------------------

for supplies in 0 1; do
    netlist=$handoff/$design.v
    [ $supplies = 1 ] && netlist=$handoff/${design}_supplies.v
    log=$folder/netlist_$(basename "$netlist" .v).log
    NETLIST=$netlist NETLIST_SUPPLIES=$supplies yosys -c scripts/check_handoff_netlist.tcl > "$log" 2>&1 \
        || fail "netlist $netlist, see $log"
    grep -m1 -E '^ +[0-9]+ +cells$|Number of cells' "$log" | sed "s|^ *|check_handoff: $(basename "$netlist") |"
done

# ----------------------------------------------------------------------------
# GDS in KLayout
# ----------------------------------------------------------------------------

klayout -b -r scripts/check_handoff_gds.py -rd gds="$handoff/$design.gds" -rd top=$design > "$folder/gds.log" 2>&1 \
    && grep -q '^check_handoff_gds:' "$folder/gds.log" \
    || fail "GDS, see $folder/gds.log"
grep -h '^check_handoff_gds:' "$folder/gds.log"

# ----------------------------------------------------------------------------
# Constraints in OpenSTA with the netlist and parasitics
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name matches nothing or an endpoint is left
# untimed, so such warnings fail the read as well. The kit's Liberty warns
# of arcs not found, which are no SDC matter.
for mode in func shift; do
    log=$folder/sdc_$mode.log
    HANDOFF=$handoff MODE=$mode sta -no_init -exit scripts/check_handoff_sdc.tcl > "$log" 2>&1 \
        && grep -q '^check_handoff_sdc:' "$log" \
        && ! grep -qE "^Error|^Warning.* '[^']*' not found|unconstrained endpoint" "$log" \
        || fail "$mode constraints, see $log"
    grep -h '^check_handoff_sdc:' "$log"
done

if [ $failed -gt 0 ]; then
    echo "check_handoff: $failed views failed to read back"
    exit 1
fi
echo "check_handoff: every view read back"
