# =============================================================================
# updraft_ring.toml : sign-off configuration of the segment
# =============================================================================

include = "signoff/updraft_ring.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# The hardened stop, with views written from its routed layout. The early
# run in CI takes the views of the placed stop (-D stop_views=...).
[vars]
stop_views = "build/flow/ring_stop"

[[macro]]
name = "ring_stop"
lef  = "$stop_views/ring_stop.lef"
gds  = "build/flow/ring_stop/final.gds"
lib  = { slow = "$stop_views/ring_stop_slow.lib", typical = "$stop_views/ring_stop_typical.lib", fast = "$stop_views/ring_stop_fast.lib" }

# =============================================================================
# Layout
# =============================================================================

[files]
synth = "build/flow/updraft_ring/synth.v"
odb   = "build/flow/updraft_ring/final.odb"
gds   = "build/flow/updraft_ring/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/updraft_ring/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/updraft_ring/shift.sdc"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into chains on the placed database"

# scan_out is held at 0 by scan_mode in functional mode, and takes the ring
# links' budget there
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.311]

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n", "rst_agent_n", "rst_power_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through a two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["rst_ring_n", "rst_agent_n", "rst_power_n"]
modes  = ["shift"]
reason = "scan_mode holds every reset synchronizer released in shift mode"
