# ============================================================================
# reset_x_faults.tcl : RTL copy whose credit return loses its reset
# ============================================================================

# Usage: FAULTY_RTL=<folder> tclsh tests/cases/reset_x_faults.tcl
# Writes the faulty input_port.sv into the folder, to stand in for the RTL's.

set handle [open rtl/input_port.sv]
set source [read $handle]
close $handle

# Pending credit counts keep their power-up value through reset, so the
# credit return words stay unknown after it.
set faulty [string map {"credit_pending\[v\] <= 6'd0;" "credit_pending\[v\] <= credit_pending\[v\];"} $source]
if {$faulty eq $source} {
    error "reset_x_faults: the credit reset of rtl/input_port.sv was not found"
}

file mkdir $::env(FAULTY_RTL)
set handle [open $::env(FAULTY_RTL)/input_port.sv w]
puts -nonewline $handle $faulty
close $handle
puts "reset_x_faults: credit_pending of every input port keeps its value in reset"
