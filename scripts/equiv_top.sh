#!/bin/bash
# ============================================================================
# equiv_top.sh : top level wiring proved equal to an earlier revision
# ============================================================================

# Usage: scripts/equiv_top.sh <revision> <folder> [rtl folder]

set -o pipefail
revision=$1
folder=$2
gate_rtl=${3:-rtl}

stop() {
    echo "FAIL equiv_top: $1"
    exit 1
}

[ -n "$revision" ] && [ -n "$folder" ] || stop "usage: scripts/equiv_top.sh <revision> <folder> [rtl folder]"
for tool in git yosys awk; do
    command -v $tool > /dev/null || stop "$tool not found"
done
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$lib" ] || stop "no kit libraries in $lib (FLOW_HOME)"
[ -f "$gate_rtl/sagebrush_gw.sv" ] || stop "no sagebrush_gw.sv in $gate_rtl"

rm -rf "$folder"
mkdir -p "$folder/gold"
git archive "$revision" rtl | tar -x -C "$folder/gold" || stop "revision $revision not read"
gold_rtl=$folder/gold/rtl

# ----------------------------------------------------------------------------
# Unit sources
# ----------------------------------------------------------------------------

# The units are black boxes below, which holds only while every file other
# than the top is the same, byte for byte, on both sides.
differ=0
for name in $( (ls "$gold_rtl"; ls "$gate_rtl") | sort -u ); do
    [ "$name" = sagebrush_gw.sv ] && continue
    cmp -s "$gold_rtl/$name" "$gate_rtl/$name" && continue
    echo "equiv_top: rtl/$name differs from $revision or is missing on one side"
    differ=1
done
[ $differ -eq 0 ] || stop "unit sources differ, so the units cannot be black boxes"
echo "equiv_top: $(ls "$gate_rtl" | grep -vc '^sagebrush_gw.sv$') unit files the same as in $revision"

# ----------------------------------------------------------------------------
# Instance renaming
# ----------------------------------------------------------------------------

# Instance paths of the earlier top and the ones they take in the loops.
# Instances not listed keep their path.
renaming="
    input_ports[0].link.port           input_ports[0].port
    input_ports[1].link.port           input_ports[1].port
    input_ports[2].link.port           input_ports[2].port
    input_ports[3].link.port           input_ports[3].port
    input_ports[4].link.port           input_ports[4].port
    input_ports[5].link.port           input_ports[5].port
    input_ports[6].global_port.port    input_ports[6].port
    input_ports[7].global_port.port    input_ports[7].port
    output_ports[0].link.port          output_ports[0].port
    output_ports[1].link.port          output_ports[1].port
    output_ports[2].link.port          output_ports[2].port
    output_ports[3].link.port          output_ports[3].port
    output_ports[4].link.port          output_ports[4].port
    output_ports[5].link.port          output_ports[5].port
    output_ports[6].global_port.port   output_ports[6].port
    output_ports[7].global_port.port   output_ports[7].port"
gold_renames=$(echo "$renaming" | awk 'NF == 2 { printf "rename %s %s; ", $1, $2 }')

# ----------------------------------------------------------------------------
# Both tops, units as black boxes
# ----------------------------------------------------------------------------

# Every module but the top is read as a black box, and each instance in the
# top is then turned inside out: its output pins become inputs of the top
# and its input pins outputs. The top holds no register, so what is left is
# combinational wiring whose outputs are the proof points.
read_side() {
    local rtl=$1 side=$2 renames=$3
    local files="$rtl/sagebrush_pkg.sv $(ls "$rtl"/*.sv | grep -v '/sagebrush_pkg.sv$' | sort | tr '\n' ' ')"
    local boxes=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/--blackboxed-module \1/p' "$rtl"/*.sv | grep -v ' sagebrush_gw$' | tr '\n' ' ')
    yosys -q -l "$folder/$side.log" -p "
        read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
        read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
        read_liberty -lib $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
        read_liberty -lib $lib/fakeregfile_128x64.lib
        read_liberty -lib $lib/fakeregfile_64x64.lib
        read_slang --top sagebrush_gw $boxes $files
        hierarchy -check -top sagebrush_gw
        proc
        cd sagebrush_gw
        $renames
        select -assert-none t:\$*ff* t:\$*latch* t:\$sr t:\$mem*
        write_rtlil -selected $folder/$side.top.il
        expose -evert c:* t:\$* %d
        rename -hide w:* x:* %d
        opt_clean
        check -assert
        write_rtlil -selected $folder/$side.il" > /dev/null 2>&1 || stop "$side not read, see $folder/$side.log"
}

read_side "$gold_rtl" gold "$gold_renames"
read_side "$gate_rtl" gate ""

# ----------------------------------------------------------------------------
# Instances and ports compared
# ----------------------------------------------------------------------------

# An instance is its path, module and parameters. Both sides must hold the
# same set, so that a pin on one side has its counterpart on the other.
for side in gold gate; do
    awk '/^module / { top = ($2 == "\\sagebrush_gw") }
         top && /^  cell / { if (name != "") print name, kind, values; kind = $2; name = $3; values = "";
                             if (kind ~ /^\$/) name = "" }
         top && /^    parameter / && name != "" { values = values " " $2 "=" $3 }
         END { if (name != "") print name, kind, values }' "$folder/$side.top.il" \
        | sed 's/\\//g' | sort > "$folder/$side.cells"
done
if ! cmp -s "$folder/gold.cells" "$folder/gate.cells"; then
    diff "$folder/gold.cells" "$folder/gate.cells" | grep '^[<>]' | head -10 \
        | sed 's/^</equiv_top: only gold has/; s/^>/equiv_top: only gate has/'
    stop "the unit instances differ"
fi
instances=$(wc -l < "$folder/gate.cells")
[ "$instances" -gt 0 ] || stop "no unit instances found in the top"

for side in gold gate; do
    grep -E '^  wire .*(input|output) [0-9]+ ' "$folder/$side.il" \
        | awk '{ width = ($2 == "width") ? $3 : 1; print $NF, $(NF-2), width }' | sort > "$folder/$side.ports"
done
if ! cmp -s "$folder/gold.ports" "$folder/gate.ports"; then
    diff "$folder/gold.ports" "$folder/gate.ports" | grep '^[<>]' | head -10 \
        | sed 's/^</equiv_top: only gold has/; s/^>/equiv_top: only gate has/'
    stop "the ports and instance pins differ"
fi
output_bits=$(awk '$2 == "output" { bits += $3 } END { print bits + 0 }' "$folder/gate.ports")
echo "equiv_top: $instances unit instances and $(wc -l < "$folder/gate.ports") ports and pins on both sides"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Undefined values are modelled, so that an open pin on one side never
# passes against a tied one on the other.
yosys -q -l "$folder/equiv.log" -p "
    read_rtlil $folder/gold.il
    rename sagebrush_gw gold
    read_rtlil $folder/gate.il
    rename sagebrush_gw gate
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple -undef
    tee -o $folder/status.log equiv_status" > /dev/null 2>&1 || stop "proof did not run, see $folder/equiv.log"

points=$(sed -n 's/^Found \([0-9]*\) \$equiv cells.*/\1/p' "$folder/status.log")
proven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1/p' "$folder/status.log")
unproven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\2/p' "$folder/status.log")
[ -n "$points" ] && [ -n "$proven" ] && [ -n "$unproven" ] \
    && [ $((proven + unproven)) -eq "$points" ] || stop "proof result not parsed, see $folder/status.log"
[ "$points" -eq "$output_bits" ] || stop "$points points against $output_bits output and pin bits"

grep -E '^ *Unproven \$equiv' "$folder/status.log" | head -10 \
    | sed -E 's/.*: \\([^ ]*)_gold( \[([0-9]+)\])?.*/equiv_top: unproven \1[\3]/; s/\[\]$//'
[ "$unproven" -eq 0 ] || stop "$unproven of $points points unproven against $revision, see $folder/status.log"
echo "PASS equiv_top: $proven of $points points proven against $revision"
