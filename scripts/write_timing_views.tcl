# ============================================================================
# write_timing_views.tcl : parasitics and timing model of one corner
# ============================================================================

# Usage: VIEW_DB=<db.odb> CORNER=<slow|fast> HANDOFF=<folder> openroad -exit scripts/write_timing_views.tcl

source flow/settings.tcl
source flow/checks.tcl
source scripts/liberty_files.tcl
set_thread_count $thread_count

set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set kit     [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------

# One corner alone in the session, since with both loaded the fast model
# can take the slow corner's clock to output.
foreach file [liberty_files $kit] {
    read_liberty $file
}
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one rule set, so both corners get the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $handoff/${design_name}_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written from the functional constraints less every
# set_driving_cell, since the clock driver's delay would be counted into
# each arc of the model.
set work $build_dir/handoff_work
file mkdir $work
set source [open constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*\n} $text {} text
set undriven [open $work/func_undriven.sdc w]
puts -nonewline $undriven $text
close $undriven

set ::clock_tree_built 1
read_checked_sdc $work/func_undriven.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $handoff/${design_name}_$corner.lib
puts "write_timing_views: $corner parasitics and timing model written to $handoff"
