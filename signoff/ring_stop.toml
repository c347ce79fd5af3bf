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
# Port budgets
# =============================================================================

# The partition's share of the segment's budgets, as the partition SDC sets
# them. Times count from the mean clock arrival at the partition's registers.

[[timing.port]]
name      = ["ring_east_in_*", "ring_west_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.341]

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
name      = ["ring_reset", "agent_reset", "config_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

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
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
