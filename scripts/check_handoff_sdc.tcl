# ============================================================================
# check_handoff_sdc.tcl : hand-off SDC of one mode read back in OpenSTA
# ============================================================================

# Usage: HANDOFF=<folder> MODE=<func|shift> sta -no_init -exit scripts/check_handoff_sdc.tcl

source flow/settings.tcl
source flow/checks.tcl
source scripts/liberty_files.tcl
set handoff $::env(HANDOFF)
set mode    $::env(MODE)

define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach file [liberty_files $kit] {
        read_liberty -corner $corner $file
    }
}
read_verilog $handoff/$design_name.v
link_design $design_name
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/${design_name}_$corner.spef
}

# A name that matches nothing stops the read, and so does any endpoint,
# input or register clock that the file leaves untimed.
read_checked_sdc $handoff/${design_name}_$mode.sdc
check_constrained
report_checks -path_delay min_max -format end -group_path_count 3
report_parasitic_annotation
puts "check_handoff_sdc: $mode constraints read with the netlist and both corners' parasitics"
