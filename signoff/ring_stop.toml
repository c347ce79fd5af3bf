# =============================================================================
# ring_stop.toml : sign-off configuration of the stop partition
# =============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"
