#!/bin/bash
# ============================================================================
# equiv_top.sh : RTL proved equal to an earlier revision's
# ============================================================================

# Usage: scripts/equiv_top.sh <revision> <folder> [rtl folder]

set -o pipefail
revision=$1
folder=$2
gate_rtl=${3:-rtl}
rm -rf "$folder"
mkdir -p "$folder/gold"

stop() {
    echo "equiv_top: $1"
    exit 1
}

git archive "$revision" rtl | tar -x -C "$folder/gold" || stop "revision $revision not read"

# ----------------------------------------------------------------------------
# Both sides flattened, registers cut
# ----------------------------------------------------------------------------

# Kit cells and macros become pseudo ports, and every register a pseudo
# input at Q and output at D, named after the signal that it holds. The
# proof is then combinational, so a register that one side lacks shows as
# an unmatched port. The top's own wires (names without a dot) are hidden
# first, so that a register takes its name from inside its unit and not
# from the top's wiring, which is what changed. Undefined values, such as a
# shift past the end of a vector, are read as 0 on both sides.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
read_side() {
    local rtl=$1 side=$2
    local files="$rtl/sagebrush_pkg.sv $(ls "$rtl"/*.sv | grep -v '/sagebrush_pkg.sv$' | sort | tr '\n' ' ')"
    yosys -q -l "$folder/$side.log" -p "
        read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
        read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
        read_liberty -lib $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
        read_liberty -lib $lib/fakeregfile_128x64.lib
        read_liberty -lib $lib/fakeregfile_64x64.lib
        read_slang --top sagebrush_gw $files
        hierarchy -check -top sagebrush_gw
        proc
        rename -hide w:* w:*.* %d x:* %d
        flatten
        memory
        opt -fast
        async2sync
        dffunmap
        opt_clean
        expose -evert t:*_ASAP7_* t:fakeregfile_*
        expose -evert-dff w:* %ci1:+\$dff[Q]
        techmap
        opt -fast
        setundef -zero -undriven
        rename -hide w:* x:* %d
        opt_clean
        select sagebrush_gw
        write_rtlil -selected $folder/$side.il" > /dev/null 2>&1 || stop "$side not elaborated, see $folder/$side.log"
}

read_side "$folder/gold/rtl" gold &
read_side "$gate_rtl" gate
wait $! || exit 1

# The top's port blocks were merged into one instance per port, whose
# generate paths lost the link and global_port level.
sed -E -i 's/(input|output)_ports\[([0-9]+)\]\.(link|global_port)\.port\./\1_ports[\2].port./g' "$folder/gold.il"

# ----------------------------------------------------------------------------
# Ports, real and pseudo, then the proof
# ----------------------------------------------------------------------------

for side in gold gate; do
    grep -E '^  wire .*(input|output) [0-9]+ ' "$folder/$side.il" | awk '{ print $NF, $(NF-2) }' | sort > "$folder/$side.ports"
done
if ! cmp -s "$folder/gold.ports" "$folder/gate.ports"; then
    diff "$folder/gold.ports" "$folder/gate.ports" | grep '^[<>]' | head -10 | sed 's/^</FAIL equiv_top: only gold has/; s/^>/FAIL equiv_top: only gate has/'
    stop "the registers or ports differ"
fi
echo "equiv_top: $(wc -l < "$folder/gate.ports") ports and register pins on both sides"

yosys -q -l "$folder/equiv.log" -p "
    read_rtlil $folder/gold.il
    rename sagebrush_gw gold
    read_rtlil $folder/gate.il
    rename sagebrush_gw gate
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple
    equiv_status -assert" > /dev/null 2>&1
status=$?
grep -E 'Found [0-9]+ \$equiv cells|unproven' "$folder/equiv.log" | head -12 | sed 's/^ */equiv_top: /'
[ $status -eq 0 ] || stop "not proved, see $folder/equiv.log"
echo "equiv_top: passed against $revision"
