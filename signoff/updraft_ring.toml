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
# Power
# =============================================================================

# The segment is fed from the die's bumps, each rail's 50 um apart, which
# land on the M7 straps: VDD at x = 25 + 50k um and VSS between them, in two
# rows across the height. Each point is on the nearest strap of its rail.
[power]
sources.VDD = [
  ["M7",  25.704, 30.0], ["M7",  79.704, 30.0], ["M7", 122.904, 30.0], ["M7", 176.904, 30.0],
  ["M7", 220.104, 30.0], ["M7", 274.104, 30.0], ["M7", 328.104, 30.0], ["M7", 371.304, 30.0],
  ["M7", 425.304, 30.0], ["M7", 479.304, 30.0], ["M7", 522.504, 30.0], ["M7", 576.504, 30.0],
  ["M7",  25.704, 90.0], ["M7",  79.704, 90.0], ["M7", 122.904, 90.0], ["M7", 176.904, 90.0],
  ["M7", 220.104, 90.0], ["M7", 274.104, 90.0], ["M7", 328.104, 90.0], ["M7", 371.304, 90.0],
  ["M7", 425.304, 90.0], ["M7", 479.304, 90.0], ["M7", 522.504, 90.0], ["M7", 576.504, 90.0],
]
sources.VSS = [
  ["M7",  46.280, 30.0], ["M7", 100.280, 30.0], ["M7", 154.280, 30.0], ["M7", 197.480, 30.0],
  ["M7", 251.480, 30.0], ["M7", 294.680, 30.0], ["M7", 348.680, 30.0], ["M7", 402.680, 30.0],
  ["M7", 445.880, 30.0], ["M7", 499.880, 30.0], ["M7", 553.880, 30.0], ["M7", 597.080, 30.0],
  ["M7",  46.280, 90.0], ["M7", 100.280, 90.0], ["M7", 154.280, 90.0], ["M7", 197.480, 90.0],
  ["M7", 251.480, 90.0], ["M7", 294.680, 90.0], ["M7", 348.680, 90.0], ["M7", 402.680, 90.0],
  ["M7", 445.880, 90.0], ["M7", 499.880, 90.0], ["M7", 553.880, 90.0], ["M7", 597.080, 90.0],
]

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
# Constant outputs and unread inputs
# =============================================================================

# Interface, section 7.1: a response is OKAY (2'b00) or SLVERR (2'b10), so
# bit 0 of each response is always 0.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

# Bits 313 to 319 of a flit are its zero field, which the segment drives low
# at both of its outgoing links.
[[allow]]
what   = "constant_output"
names  = ["ring_east_out_flit[313]", "ring_east_out_flit[314]", "ring_east_out_flit[315]",
          "ring_east_out_flit[316]", "ring_east_out_flit[317]", "ring_east_out_flit[318]",
          "ring_east_out_flit[319]", "ring_west_out_flit[313]", "ring_west_out_flit[314]",
          "ring_west_out_flit[315]", "ring_west_out_flit[316]", "ring_west_out_flit[317]",
          "ring_west_out_flit[318]", "ring_west_out_flit[319]"]
reason = "the zero field of a flit is driven low at the segment's outgoing links"

# Interface, section 7.1: registers are word aligned and the two low address
# bits are ignored; no register field lies above bit 15 (section 7.2).
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the slave ignores the two low address bits, and no register has a field above bit 15"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n", "rst_agent_n", "rst_power_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through a two-stage reset synchronizer"

# The scan ports carry no functional data: with scan_en low no flip-flop
# selects its scan input, and scan_mode holds every scan_out at 0.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_stop*.scan_in"]
modes  = ["func"]
reason = "scan_in is read only through scan inputs of flip-flops, which scan_en low leaves unselected in functional mode"

[[crossing]]
scheme = "static"
from   = ["u_stop*.scan_out"]
to     = ["scan_out"]
modes  = ["func"]
reason = "each stop gates its scan_out with scan_mode, which holds it at 0 in functional mode"

# Shift mode only shifts the scan chains, and the sign-off command searches
# no crossing there, so the resets need no entry of that mode.
