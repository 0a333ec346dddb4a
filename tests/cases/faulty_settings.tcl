# ============================================================================
# faulty_settings.tcl : flow settings off the floorplan targets
# ============================================================================

source flow/settings.tcl

set utilization   0.50
set signal_layers {M2 M8}
