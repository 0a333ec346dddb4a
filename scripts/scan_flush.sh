#!/bin/bash
# ============================================================================
# scan_flush.sh : shift simulation through every chain of a database
# ============================================================================

# Usage: scripts/scan_flush.sh <db.odb> <folder>

set -o pipefail
database=$1
folder=$2
openroad="openroad -no_init -exit"
mkdir -p "$folder"
rm -f "$folder"/*.log

stop() {
    grep -h '^FAIL' "$folder"/*.log 2>/dev/null
    echo "scan_flush: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist, chains and cells
# ----------------------------------------------------------------------------

NETLIST_DB=$database NETLIST=$folder/netlist.v $openroad scripts/write_netlist.tcl \
    > "$folder/write_netlist.log" 2>&1 || stop "no netlist from $database"
SCAN_DB=$database SCAN_OUT=$folder $openroad scripts/scan_chains.tcl \
    > "$folder/scan_chains.log" 2>&1 || stop "chains of $database not traced"
TMPDIR=/tmp CELL_MODELS=$folder/cells.v yosys -q -c scripts/cell_models.tcl \
    > "$folder/cell_models.log" 2>&1 || stop "no cell models"
cat "$folder/chains.txt"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Icarus rather than Verilator, so that an unknown at scan_out shows. A shift
# through all chains takes about 11 minutes.
iverilog -g2012 -I scripts -o "$folder/flush.vvp" -s scan_flush_tb scripts/scan_flush_tb.sv \
    "$folder/netlist.v" "$folder/cells.v" models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
    models/icg_cells.v > "$folder/compile.log" 2>&1 || stop "netlist does not compile, see $folder/compile.log"

timeout 3600 vvp -n "$folder/flush.vvp" $(cat "$folder/flush.args") > "$folder/flush.log" 2>&1
status=$?
grep -E '^(FAIL|scan_flush)' "$folder/flush.log"
[ $status -eq 0 ] && grep -q "^scan_flush: passed" "$folder/flush.log" || { echo "scan_flush: failed on $database"; exit 1; }
