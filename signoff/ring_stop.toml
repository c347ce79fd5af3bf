# =============================================================================
# ring_stop.toml : sign-off configuration of the stop partition
# =============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

# The ejection buffer's SRAMs are at the top, which the bench simulates around the stop
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# =============================================================================
# Layout
# =============================================================================

[files]
synth = "build/flow/ring_stop/synth.v"
odb   = "build/flow/ring_stop/final.odb"
gds   = "build/flow/ring_stop/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop/shift.sdc"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into chains on the placed database"

# =============================================================================
# Netlist structure
# =============================================================================

# Bits 319 to 313 of a flit are its zero field, driven 0 and ignored on input.
[[allow]]
what   = "constant_output"
names  = ["eject_flit[313]", "eject_flit[314]", "eject_flit[315]", "eject_flit[316]",
          "eject_flit[317]", "eject_flit[318]", "eject_flit[319]",
          "ring_east_out_flit[313]", "ring_east_out_flit[314]", "ring_east_out_flit[315]",
          "ring_east_out_flit[316]", "ring_east_out_flit[317]", "ring_east_out_flit[318]",
          "ring_east_out_flit[319]", "ring_west_out_flit[313]", "ring_west_out_flit[314]",
          "ring_west_out_flit[315]", "ring_west_out_flit[316]", "ring_west_out_flit[317]",
          "ring_west_out_flit[318]", "ring_west_out_flit[319]"]
reason = "the zero field of every flit that the stop sends is tied low"

[[allow]]
what   = "unread_input"
names  = ["ring_east_in_flit[313]", "ring_east_in_flit[314]", "ring_east_in_flit[315]",
          "ring_east_in_flit[316]", "ring_east_in_flit[317]", "ring_east_in_flit[318]",
          "ring_east_in_flit[319]", "ring_west_in_flit[313]", "ring_west_in_flit[314]",
          "ring_west_in_flit[315]", "ring_west_in_flit[316]", "ring_west_in_flit[317]",
          "ring_west_in_flit[318]", "ring_west_in_flit[319]"]
reason = "the zero field of an arriving ring flit is ignored"

# The egress FIFO keeps the source, data and parity of a released flit. Its
# destination, sequence number, half, lap count and tag are not needed toward
# the agent.
[[allow]]
what   = "unread_input"
names  = ["release_flit[288]", "release_flit[289]", "release_flit[290]",
          "release_flit[291]", "release_flit[296]", "release_flit[297]",
          "release_flit[298]", "release_flit[299]", "release_flit[300]",
          "release_flit[301]", "release_flit[302]", "release_flit[303]",
          "release_flit[304]", "release_flit[305]", "release_flit[306]",
          "release_flit[307]", "release_flit[308]", "release_flit[309]",
          "release_flit[310]", "release_flit[311]", "release_flit[312]",
          "release_flit[313]", "release_flit[314]", "release_flit[315]",
          "release_flit[316]", "release_flit[317]", "release_flit[318]",
          "release_flit[319]"]
reason = "only the source field of a released flit's header goes on to the agent"

# =============================================================================
# Port budgets
# =============================================================================

# The partition's share of the segment's budgets, as the partition SDC sets
# them. Times count from the mean clock arrival at the partition's registers.

[[timing.port]]
name      = ["ring_east_in_*", "ring_west_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.405]

# Source and sequence bits, then lap bits, which reach the in-order decision
# and the lap count
[[timing.port]]
name      = ["ring_east_in_flit[292]", "ring_east_in_flit[293]", "ring_east_in_flit[294]",
             "ring_east_in_flit[295]", "ring_east_in_flit[296]", "ring_east_in_flit[297]",
             "ring_east_in_flit[298]", "ring_east_in_flit[299]", "ring_east_in_flit[300]",
             "ring_east_in_flit[301]", "ring_east_in_flit[302]", "ring_west_in_flit[292]",
             "ring_west_in_flit[293]", "ring_west_in_flit[294]", "ring_west_in_flit[295]",
             "ring_west_in_flit[296]", "ring_west_in_flit[297]", "ring_west_in_flit[298]",
             "ring_west_in_flit[299]", "ring_west_in_flit[300]", "ring_west_in_flit[301]",
             "ring_west_in_flit[302]"]
modes     = ["func"]
input_ns  = [-0.030, 0.405]

[[timing.port]]
name      = ["ring_east_in_flit[304]", "ring_east_in_flit[305]", "ring_east_in_flit[306]",
             "ring_east_in_flit[307]", "ring_west_in_flit[304]", "ring_west_in_flit[305]",
             "ring_west_in_flit[306]", "ring_west_in_flit[307]"]
modes     = ["func"]
input_ns  = [-0.015, 0.405]

[[timing.port]]
name      = ["ring_east_out_*", "ring_west_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.5508]
load_ff   = 4

[[timing.port]]
name      = ["agent_in_valid", "agent_in_dest*", "agent_in_data*", "agent_in_parity*", "agent_out_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.731]

[[timing.port]]
name      = ["agent_in_ready", "agent_out_valid", "agent_out_source*", "agent_out_data*", "agent_out_parity*"]
modes     = ["func"]
output_ns = [0.0, 0.731]
load_ff   = 4

[[timing.port]]
name      = ["credit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.120]

[[timing.port]]
name      = ["reorder_expected*", "release_valid", "release_flit*", "aclk_phase"]
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = ["ring_reset", "agent_reset", "config_stop_id*", "config_enable", "config_lap_limit*",
             "config_tag_wait*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["config_throttle"]
modes     = ["func"]
input_ns  = [0.0, 0.150]

[[timing.port]]
name      = ["eject_take*"]
modes     = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["eject_valid", "eject_flit*", "eject_in_order", "eject_reserved", "resv_claim_*",
             "event_*", "occupancy_*"]
modes     = ["func"]
output_ns = [0.0, 0.5508]

[[timing.port]]
name      = ["release_credit"]
modes     = ["func"]
output_ns = [0.0, 1.4136]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
