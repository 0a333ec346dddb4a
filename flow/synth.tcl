# ============================================================================
# synth.tcl : Yosys synthesis to the ASAP7 slow corner
# ============================================================================

yosys -import
source flow/settings.tcl

set lib_dir $platform_dir/lib/NLDM
set logic_libs {}
foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
    lappend logic_libs $lib_dir/asap7sc7p5t_${group}${vt_main}VT_SS_nldm_$stamp
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt_main}VT_SS_nldm_220123.lib
set out_dir $::env(BUILD_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and macros are read as black boxes so that the clock gates and
# the register files pass through as instances, whatever their Vt.
foreach lib [list {*}$logic_libs $seq_lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach vt $vt_repair {
    read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

set parameters {}
if {[info exists ::env(OUTPUT_BUFFER_DEPTH)]} {
    lappend parameters -G OUTPUT_BUFFER_DEPTH=$::env(OUTPUT_BUFFER_DEPTH)
}
read_slang --top $design_name {*}$parameters {*}$::env(RTL_SOURCES)
hierarchy -check -top $design_name

# Arrays become flops before the memory passes can reshape them. Those
# passes dropped the constant lane of the global ingress tag array and
# widened one egress credit counter array, so that flops carried the names
# of other RTL bits, and sign-off's RTL comparison failed on e5.
yosys proc
memory_collect
memory_map
opt_clean

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Carry chains of adders, counters and compares map to a Han-Carlson prefix
# network rather than the default ripple, which left 20 gates in series in
# a 32-bit event counter.
synth -top $design_name -flatten -noabc -extra-map +/choices/han-carlson.v
opt -purge
check -assert

# Registers are named after the signals that they hold, so that placement,
# scan and timing reports can be read against the RTL.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell [list {*}$dont_use_cells {*}$synth_dont_use] {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

set liberty_args {}
foreach lib [list {*}$logic_libs $seq_lib] {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_delay_ps

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_main H -locell TIELOx1_ASAP7_75t_$vt_main L
insbuf -buf {*}$synth_driver A Y
opt_clean -purge
check -assert

tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
