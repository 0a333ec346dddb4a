# ============================================================================
# sagebrush_gw.toml : sign-off configuration of the gateway
# ============================================================================

include = "signoff/sagebrush_gw.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/sagebrush_gw/synth.v"
odb   = "build/sagebrush_gw/placed.odb"
gds   = "build/sagebrush_gw/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_en is 0 in functional mode"

# ----------------------------------------------------------------------------
# Port budgets the limits leave open
# ----------------------------------------------------------------------------
# Scan ports are timed against their chain's clock at 40% of its period in
# functional mode, as the scan-shift mode times every port.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
