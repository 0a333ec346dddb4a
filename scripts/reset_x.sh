#!/bin/bash
# ============================================================================
# reset_x.sh : four-state power-up reset run of the RTL or a netlist
# ============================================================================

# Usage: scripts/reset_x.sh rtl <folder>            (RTL_SOURCES from make)
#        scripts/reset_x.sh <db.odb> <folder>
#        scripts/reset_x.sh <netlist.v> <folder>

set -o pipefail
design=$1
folder=$2
mkdir -p "$folder"
rm -f "$folder"/*.log

stop() {
    grep -h '^FAIL' "$folder"/*.log 2>/dev/null
    echo "reset_x: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Design as Verilog that Icarus reads
# ----------------------------------------------------------------------------

if [ "$design" = rtl ]; then
    [ -n "$RTL_SOURCES" ] || stop "RTL_SOURCES is empty"
    TMPDIR=/tmp RTL_VERILOG=$folder/design.v yosys -q -c scripts/rtl_verilog.tcl \
        > "$folder/rtl_verilog.log" 2>&1 || stop "RTL not elaborated, see $folder/rtl_verilog.log"
elif [[ "$design" == *.v ]]; then
    cp "$design" "$folder/design.v" || stop "no netlist $design"
else
    NETLIST_DB=$design NETLIST=$folder/design.v openroad -no_init -exit scripts/write_netlist.tcl \
        > "$folder/write_netlist.log" 2>&1 || stop "no netlist from $design"
fi

# The RTL holds kit cells too (clock gates, enable merges)
TMPDIR=/tmp CELL_MODELS=$folder/cells.v yosys -q -c scripts/cell_models.tcl \
    > "$folder/cell_models.log" 2>&1 || stop "no cell models"
cells=("$folder/cells.v")

# ----------------------------------------------------------------------------
# Flops whose reset is hidden by their own feedback
# ----------------------------------------------------------------------------

# Synthesis can merge a synchronous reset with a flop's feedback, so that in
# reset the next state reads both the flop's output and its inverse. That is
# constant in silicon but unknown in simulation. At its clock edge, such a
# flop with an unknown state and next state is tried with its output at 0
# and at 1, and it loads the next state after the edge only when both are
# the same known value.
resolve=$folder/resolve.sv
if [ "$design" = rtl ]; then
    printf 'module reset_x_resolve;\nendmodule\n' > "$resolve"
else
    python3 scripts/reset_x_resolve.py "$folder/design.v" "$folder/cells.v" "$resolve" \
        > "$folder/resolve.log" 2>&1 || stop "no resolution list, see $folder/resolve.log"
    cat "$folder/resolve.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

iverilog -g2012 -I scripts -o "$folder/reset_x.vvp" -s reset_x_tb -s reset_x_resolve scripts/reset_x_tb.sv \
    "$folder/design.v" "$resolve" "${cells[@]}" models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/icg_cells.v \
    > "$folder/compile.log" 2>&1 || stop "design does not compile, see $folder/compile.log"

timeout 1800 vvp -n "$folder/reset_x.vvp" > "$folder/reset_x.log" 2>&1
status=$?
grep -E '^(FAIL|reset_x)' "$folder/reset_x.log"
[ $status -eq 0 ] && grep -q "^reset_x: passed" "$folder/reset_x.log" || { echo "reset_x: failed on $design"; exit 1; }
