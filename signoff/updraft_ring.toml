# =============================================================================
# updraft_ring.toml : sign-off configuration of the segment
# =============================================================================

include = "signoff/updraft_ring.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]
