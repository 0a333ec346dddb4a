# ============================================================================
# sagebrush_gw.toml : sign-off configuration of the gateway
# ============================================================================

# The bump feed points of [power] are generated from the grid database by
# scripts/power_sources.tcl (make power-sources).
include = ["signoff/sagebrush_gw.limits.toml", "signoff/sagebrush_gw.power.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/sagebrush_gw/synth.v"
odb   = "build/sagebrush_gw/final.odb"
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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["global_channels[*].ingress.wr_gray[*]_reg", "global_channels[*].ingress.rd_gray[*]_reg"]
reason = "ingress queue write and read pointers per VC, Gray-coded, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["global_channels[*].egress.write_gray[*]_reg", "global_channels[*].egress.read_gray[*]_reg"]
reason = "egress FIFO write and read pointers, Gray-coded, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["global_channels[*].egress.credit_gray[*]_reg"]
reason = "far-end credit count per VC of a global channel, Gray-coded, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring.core_handshake.request_reg", "ring.core_handshake.acknowledge_reg",
          "ring.gl_handshake.request_reg", "ring.gl_handshake.acknowledge_reg"]
reason = "four-phase handshake of the ring transfers, request and acknowledge each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["global_channels[*].ingress.tag_array[*][*]_reg"]
reason = "route tags written on clk_gl are read on clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["global_channels[*].egress.vc_array[*][*]_reg"]
reason = "egress FIFO VC bits written on clk_core are read on clk_gl only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["ring.core_handshake.send_config[*]_reg", "ring.core_handshake.send_changed_reg",
          "ring.gl_handshake.send_config[*]_reg"]
reason = "configuration copy held from load to the next load and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["ring.core_handshake.counts_held[*]_reg", "ring.gl_handshake.counts_held[*]_reg"]
reason = "counter snapshot held while the request is up and taken on the synchronized acknowledge"

# The reset entries hold in functional mode alone. Scan shift only shifts the
# chains and is not searched, so a shift entry would match nothing and fail.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_gl_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["resets.core_pin_core_sync.pin_sync.q_reg", "resets.gl_pin_core_sync.pin_sync.q_reg",
          "resets.core_pin_gl_sync.pin_sync.q_reg", "resets.gl_pin_gl_sync.pin_sync.q_reg",
          "resets.ring_pin_sync.pin_sync.q_reg"]
modes  = ["func"]
reason = "synchronized domain resets, which reach the far side of a ring transfer through its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["ring_in_station"]
reason = "station strap, which must not change while rst_ring_n is high"
