# ============================================================================
# equiv_top_faults.tcl : RTL copies with a miswired top and an edited unit
# ============================================================================

# Usage: FAULTY_RTL=<folder> tclsh tests/cases/equiv_top_faults.tcl
# Writes two copies of rtl/ into the folder, credit/ and unit/.

proc copy_rtl {folder} {
    file delete -force $folder
    file mkdir $folder
    foreach name [glob rtl/*.sv] {
        file copy $name $folder
    }
}

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {name text} {
    set handle [open $name w]
    puts -nonewline $handle $text
    close $handle
}

# Swapped credit pins
# Links 2 and 3 exchange their tx_credit pins in the gathered array, so
# output ports 2 and 3 and the clock regions see each other's credit.
set credit $::env(FAULTY_RTL)/credit
copy_rtl $credit
set source [read_file rtl/sagebrush_gw.sv]
set faulty [string map {"lnk3_tx_credit, lnk2_tx_credit," "lnk2_tx_credit, lnk3_tx_credit,"} $source]
if {$faulty eq $source} {
    error "equiv_top_faults: the tx_credit array of rtl/sagebrush_gw.sv was not found"
}
write_file $credit/sagebrush_gw.sv $faulty
puts "equiv_top_faults: $credit has the tx_credit pins of links 2 and 3 swapped"

# Edited unit
# A comment added to the crossbar changes nothing in function, but the
# black-box argument no longer holds for it.
set unit $::env(FAULTY_RTL)/unit
copy_rtl $unit
write_file $unit/crossbar.sv "[read_file rtl/crossbar.sv]// edited\n"
puts "equiv_top_faults: $unit has a comment added to crossbar.sv"
