# =============================================================================
# ring_stop.toml : sign-off configuration of the stop partition
# =============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

# The ejection buffer's SRAMs are at the top, which the bench simulates around the stop
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]
