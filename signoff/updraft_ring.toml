# =============================================================================
# updraft_ring.toml : sign-off configuration of the segment
# =============================================================================

include = "signoff/updraft_ring.limits.toml"
design  = "design.json"

# The timing audit of the segment's 6,000 ports took over an hour a mode.
patience = 6

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# The hardened stop, with views written from its routed layout. The early
# run in CI takes the views of the placed stop (-D stop_views=...).
[vars]
stop_views = "build/flow/ring_stop"
top_build  = "build/flow/updraft_ring"

[[macro]]
name   = "ring_stop"
lef    = "$stop_views/ring_stop.lef"
gds    = "build/flow/ring_stop/final.gds"
report = "build/backend/signoff_ring_stop/report.json"
lib    = { slow = "$stop_views/ring_stop_slow.lib", typical = "$stop_views/ring_stop_typical.lib", fast = "$stop_views/ring_stop_fast.lib" }

# =============================================================================
# Layout
# =============================================================================

[files]
synth = "$top_build/synth.v"
odb   = "$top_build/final.odb"
gds   = "$top_build/final.gds"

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

# The segment sits under the chip's M8 and M9 mesh. The chip's M8 straps,
# one of each rail every 10.8 um, cross every M7 strap of the segment and
# feed it through vias there, so each crossing is a feed point.
[power]
macro_mw.fakeregfile_64x64 = 2.0

# power sources: begin (written by scripts/power_sources.py)
sources.VDD = [
  ["M7", 4.104, 5.4], ["M7", 14.904, 5.4], ["M7", 25.704, 5.4], ["M7", 36.504, 5.4],
  ["M7", 47.304, 5.4], ["M7", 58.104, 5.4], ["M7", 68.904, 5.4], ["M7", 79.704, 5.4],
  ["M7", 90.504, 5.4], ["M7", 101.304, 5.4], ["M7", 112.104, 5.4], ["M7", 122.904, 5.4],
  ["M7", 133.704, 5.4], ["M7", 144.504, 5.4], ["M7", 155.304, 5.4], ["M7", 166.104, 5.4],
  ["M7", 176.904, 5.4], ["M7", 187.704, 5.4], ["M7", 198.504, 5.4], ["M7", 209.304, 5.4],
  ["M7", 220.104, 5.4], ["M7", 230.904, 5.4], ["M7", 241.704, 5.4], ["M7", 252.504, 5.4],
  ["M7", 263.304, 5.4], ["M7", 274.104, 5.4], ["M7", 284.904, 5.4], ["M7", 295.704, 5.4],
  ["M7", 306.504, 5.4], ["M7", 317.304, 5.4], ["M7", 328.104, 5.4], ["M7", 338.904, 5.4],
  ["M7", 349.704, 5.4], ["M7", 360.504, 5.4], ["M7", 371.304, 5.4], ["M7", 382.104, 5.4],
  ["M7", 392.904, 5.4], ["M7", 403.704, 5.4], ["M7", 414.504, 5.4], ["M7", 425.304, 5.4],
  ["M7", 436.104, 5.4], ["M7", 446.904, 5.4], ["M7", 457.704, 5.4], ["M7", 468.504, 5.4],
  ["M7", 479.304, 5.4], ["M7", 490.104, 5.4], ["M7", 500.904, 5.4], ["M7", 511.704, 5.4],
  ["M7", 522.504, 5.4], ["M7", 533.304, 5.4], ["M7", 544.104, 5.4], ["M7", 554.904, 5.4],
  ["M7", 565.704, 5.4], ["M7", 576.504, 5.4], ["M7", 587.304, 5.4], ["M7", 598.104, 5.4],
  ["M7", 608.904, 5.4], ["M7", 619.704, 5.4], ["M7", 4.104, 16.2], ["M7", 14.904, 16.2],
  ["M7", 25.704, 16.2], ["M7", 36.504, 16.2], ["M7", 47.304, 16.2], ["M7", 58.104, 16.2],
  ["M7", 68.904, 16.2], ["M7", 79.704, 16.2], ["M7", 90.504, 16.2], ["M7", 101.304, 16.2],
  ["M7", 112.104, 16.2], ["M7", 122.904, 16.2], ["M7", 133.704, 16.2], ["M7", 144.504, 16.2],
  ["M7", 155.304, 16.2], ["M7", 166.104, 16.2], ["M7", 176.904, 16.2], ["M7", 187.704, 16.2],
  ["M7", 198.504, 16.2], ["M7", 209.304, 16.2], ["M7", 220.104, 16.2], ["M7", 230.904, 16.2],
  ["M7", 241.704, 16.2], ["M7", 252.504, 16.2], ["M7", 263.304, 16.2], ["M7", 274.104, 16.2],
  ["M7", 284.904, 16.2], ["M7", 295.704, 16.2], ["M7", 306.504, 16.2], ["M7", 317.304, 16.2],
  ["M7", 328.104, 16.2], ["M7", 338.904, 16.2], ["M7", 349.704, 16.2], ["M7", 360.504, 16.2],
  ["M7", 371.304, 16.2], ["M7", 382.104, 16.2], ["M7", 392.904, 16.2], ["M7", 403.704, 16.2],
  ["M7", 414.504, 16.2], ["M7", 425.304, 16.2], ["M7", 436.104, 16.2], ["M7", 446.904, 16.2],
  ["M7", 457.704, 16.2], ["M7", 468.504, 16.2], ["M7", 479.304, 16.2], ["M7", 490.104, 16.2],
  ["M7", 500.904, 16.2], ["M7", 511.704, 16.2], ["M7", 522.504, 16.2], ["M7", 533.304, 16.2],
  ["M7", 544.104, 16.2], ["M7", 554.904, 16.2], ["M7", 565.704, 16.2], ["M7", 576.504, 16.2],
  ["M7", 587.304, 16.2], ["M7", 598.104, 16.2], ["M7", 608.904, 16.2], ["M7", 619.704, 16.2],
  ["M7", 4.104, 27.0], ["M7", 14.904, 27.0], ["M7", 25.704, 27.0], ["M7", 36.504, 27.0],
  ["M7", 47.304, 27.0], ["M7", 58.104, 27.0], ["M7", 68.904, 27.0], ["M7", 79.704, 27.0],
  ["M7", 90.504, 27.0], ["M7", 101.304, 27.0], ["M7", 112.104, 27.0], ["M7", 122.904, 27.0],
  ["M7", 133.704, 27.0], ["M7", 144.504, 27.0], ["M7", 155.304, 27.0], ["M7", 166.104, 27.0],
  ["M7", 176.904, 27.0], ["M7", 187.704, 27.0], ["M7", 198.504, 27.0], ["M7", 209.304, 27.0],
  ["M7", 220.104, 27.0], ["M7", 230.904, 27.0], ["M7", 241.704, 27.0], ["M7", 252.504, 27.0],
  ["M7", 263.304, 27.0], ["M7", 274.104, 27.0], ["M7", 284.904, 27.0], ["M7", 295.704, 27.0],
  ["M7", 306.504, 27.0], ["M7", 317.304, 27.0], ["M7", 328.104, 27.0], ["M7", 338.904, 27.0],
  ["M7", 349.704, 27.0], ["M7", 360.504, 27.0], ["M7", 371.304, 27.0], ["M7", 382.104, 27.0],
  ["M7", 392.904, 27.0], ["M7", 403.704, 27.0], ["M7", 414.504, 27.0], ["M7", 425.304, 27.0],
  ["M7", 436.104, 27.0], ["M7", 446.904, 27.0], ["M7", 457.704, 27.0], ["M7", 468.504, 27.0],
  ["M7", 479.304, 27.0], ["M7", 490.104, 27.0], ["M7", 500.904, 27.0], ["M7", 511.704, 27.0],
  ["M7", 522.504, 27.0], ["M7", 533.304, 27.0], ["M7", 544.104, 27.0], ["M7", 554.904, 27.0],
  ["M7", 565.704, 27.0], ["M7", 576.504, 27.0], ["M7", 587.304, 27.0], ["M7", 598.104, 27.0],
  ["M7", 608.904, 27.0], ["M7", 619.704, 27.0], ["M7", 4.104, 37.8], ["M7", 14.904, 37.8],
  ["M7", 25.704, 37.8], ["M7", 36.504, 37.8], ["M7", 47.304, 37.8], ["M7", 58.104, 37.8],
  ["M7", 68.904, 37.8], ["M7", 79.704, 37.8], ["M7", 90.504, 37.8], ["M7", 101.304, 37.8],
  ["M7", 112.104, 37.8], ["M7", 122.904, 37.8], ["M7", 133.704, 37.8], ["M7", 144.504, 37.8],
  ["M7", 155.304, 37.8], ["M7", 166.104, 37.8], ["M7", 176.904, 37.8], ["M7", 187.704, 37.8],
  ["M7", 198.504, 37.8], ["M7", 209.304, 37.8], ["M7", 220.104, 37.8], ["M7", 230.904, 37.8],
  ["M7", 241.704, 37.8], ["M7", 252.504, 37.8], ["M7", 263.304, 37.8], ["M7", 274.104, 37.8],
  ["M7", 284.904, 37.8], ["M7", 295.704, 37.8], ["M7", 306.504, 37.8], ["M7", 317.304, 37.8],
  ["M7", 328.104, 37.8], ["M7", 338.904, 37.8], ["M7", 349.704, 37.8], ["M7", 360.504, 37.8],
  ["M7", 371.304, 37.8], ["M7", 382.104, 37.8], ["M7", 392.904, 37.8], ["M7", 403.704, 37.8],
  ["M7", 414.504, 37.8], ["M7", 425.304, 37.8], ["M7", 436.104, 37.8], ["M7", 446.904, 37.8],
  ["M7", 457.704, 37.8], ["M7", 468.504, 37.8], ["M7", 479.304, 37.8], ["M7", 490.104, 37.8],
  ["M7", 500.904, 37.8], ["M7", 511.704, 37.8], ["M7", 522.504, 37.8], ["M7", 533.304, 37.8],
  ["M7", 544.104, 37.8], ["M7", 554.904, 37.8], ["M7", 565.704, 37.8], ["M7", 576.504, 37.8],
  ["M7", 587.304, 37.8], ["M7", 598.104, 37.8], ["M7", 608.904, 37.8], ["M7", 619.704, 37.8],
  ["M7", 4.104, 48.6], ["M7", 14.904, 48.6], ["M7", 25.704, 48.6], ["M7", 36.504, 48.6],
  ["M7", 47.304, 48.6], ["M7", 58.104, 48.6], ["M7", 68.904, 48.6], ["M7", 79.704, 48.6],
  ["M7", 90.504, 48.6], ["M7", 101.304, 48.6], ["M7", 112.104, 48.6], ["M7", 122.904, 48.6],
  ["M7", 133.704, 48.6], ["M7", 144.504, 48.6], ["M7", 155.304, 48.6], ["M7", 166.104, 48.6],
  ["M7", 176.904, 48.6], ["M7", 187.704, 48.6], ["M7", 198.504, 48.6], ["M7", 209.304, 48.6],
  ["M7", 220.104, 48.6], ["M7", 230.904, 48.6], ["M7", 241.704, 48.6], ["M7", 252.504, 48.6],
  ["M7", 263.304, 48.6], ["M7", 274.104, 48.6], ["M7", 284.904, 48.6], ["M7", 295.704, 48.6],
  ["M7", 306.504, 48.6], ["M7", 317.304, 48.6], ["M7", 328.104, 48.6], ["M7", 338.904, 48.6],
  ["M7", 349.704, 48.6], ["M7", 360.504, 48.6], ["M7", 371.304, 48.6], ["M7", 382.104, 48.6],
  ["M7", 392.904, 48.6], ["M7", 403.704, 48.6], ["M7", 414.504, 48.6], ["M7", 425.304, 48.6],
  ["M7", 436.104, 48.6], ["M7", 446.904, 48.6], ["M7", 457.704, 48.6], ["M7", 468.504, 48.6],
  ["M7", 479.304, 48.6], ["M7", 490.104, 48.6], ["M7", 500.904, 48.6], ["M7", 511.704, 48.6],
  ["M7", 522.504, 48.6], ["M7", 533.304, 48.6], ["M7", 544.104, 48.6], ["M7", 554.904, 48.6],
  ["M7", 565.704, 48.6], ["M7", 576.504, 48.6], ["M7", 587.304, 48.6], ["M7", 598.104, 48.6],
  ["M7", 608.904, 48.6], ["M7", 619.704, 48.6], ["M7", 4.104, 59.4], ["M7", 14.904, 59.4],
  ["M7", 25.704, 59.4], ["M7", 36.504, 59.4], ["M7", 47.304, 59.4], ["M7", 58.104, 59.4],
  ["M7", 68.904, 59.4], ["M7", 79.704, 59.4], ["M7", 90.504, 59.4], ["M7", 101.304, 59.4],
  ["M7", 112.104, 59.4], ["M7", 122.904, 59.4], ["M7", 133.704, 59.4], ["M7", 144.504, 59.4],
  ["M7", 155.304, 59.4], ["M7", 166.104, 59.4], ["M7", 176.904, 59.4], ["M7", 187.704, 59.4],
  ["M7", 198.504, 59.4], ["M7", 209.304, 59.4], ["M7", 220.104, 59.4], ["M7", 230.904, 59.4],
  ["M7", 241.704, 59.4], ["M7", 252.504, 59.4], ["M7", 263.304, 59.4], ["M7", 274.104, 59.4],
  ["M7", 284.904, 59.4], ["M7", 295.704, 59.4], ["M7", 306.504, 59.4], ["M7", 317.304, 59.4],
  ["M7", 328.104, 59.4], ["M7", 338.904, 59.4], ["M7", 349.704, 59.4], ["M7", 360.504, 59.4],
  ["M7", 371.304, 59.4], ["M7", 382.104, 59.4], ["M7", 392.904, 59.4], ["M7", 403.704, 59.4],
  ["M7", 414.504, 59.4], ["M7", 425.304, 59.4], ["M7", 436.104, 59.4], ["M7", 446.904, 59.4],
  ["M7", 457.704, 59.4], ["M7", 468.504, 59.4], ["M7", 479.304, 59.4], ["M7", 490.104, 59.4],
  ["M7", 500.904, 59.4], ["M7", 511.704, 59.4], ["M7", 522.504, 59.4], ["M7", 533.304, 59.4],
  ["M7", 544.104, 59.4], ["M7", 554.904, 59.4], ["M7", 565.704, 59.4], ["M7", 576.504, 59.4],
  ["M7", 587.304, 59.4], ["M7", 598.104, 59.4], ["M7", 608.904, 59.4], ["M7", 619.704, 59.4],
  ["M7", 4.104, 70.2], ["M7", 14.904, 70.2], ["M7", 25.704, 70.2], ["M7", 36.504, 70.2],
  ["M7", 47.304, 70.2], ["M7", 58.104, 70.2], ["M7", 68.904, 70.2], ["M7", 79.704, 70.2],
  ["M7", 90.504, 70.2], ["M7", 101.304, 70.2], ["M7", 112.104, 70.2], ["M7", 122.904, 70.2],
  ["M7", 133.704, 70.2], ["M7", 144.504, 70.2], ["M7", 155.304, 70.2], ["M7", 166.104, 70.2],
  ["M7", 176.904, 70.2], ["M7", 187.704, 70.2], ["M7", 198.504, 70.2], ["M7", 209.304, 70.2],
  ["M7", 220.104, 70.2], ["M7", 230.904, 70.2], ["M7", 241.704, 70.2], ["M7", 252.504, 70.2],
  ["M7", 263.304, 70.2], ["M7", 274.104, 70.2], ["M7", 284.904, 70.2], ["M7", 295.704, 70.2],
  ["M7", 306.504, 70.2], ["M7", 317.304, 70.2], ["M7", 328.104, 70.2], ["M7", 338.904, 70.2],
  ["M7", 349.704, 70.2], ["M7", 360.504, 70.2], ["M7", 371.304, 70.2], ["M7", 382.104, 70.2],
  ["M7", 392.904, 70.2], ["M7", 403.704, 70.2], ["M7", 414.504, 70.2], ["M7", 425.304, 70.2],
  ["M7", 436.104, 70.2], ["M7", 446.904, 70.2], ["M7", 457.704, 70.2], ["M7", 468.504, 70.2],
  ["M7", 479.304, 70.2], ["M7", 490.104, 70.2], ["M7", 500.904, 70.2], ["M7", 511.704, 70.2],
  ["M7", 522.504, 70.2], ["M7", 533.304, 70.2], ["M7", 544.104, 70.2], ["M7", 554.904, 70.2],
  ["M7", 565.704, 70.2], ["M7", 576.504, 70.2], ["M7", 587.304, 70.2], ["M7", 598.104, 70.2],
  ["M7", 608.904, 70.2], ["M7", 619.704, 70.2], ["M7", 4.104, 81.0], ["M7", 14.904, 81.0],
  ["M7", 25.704, 81.0], ["M7", 36.504, 81.0], ["M7", 47.304, 81.0], ["M7", 58.104, 81.0],
  ["M7", 68.904, 81.0], ["M7", 79.704, 81.0], ["M7", 90.504, 81.0], ["M7", 101.304, 81.0],
  ["M7", 112.104, 81.0], ["M7", 122.904, 81.0], ["M7", 133.704, 81.0], ["M7", 144.504, 81.0],
  ["M7", 155.304, 81.0], ["M7", 166.104, 81.0], ["M7", 176.904, 81.0], ["M7", 187.704, 81.0],
  ["M7", 198.504, 81.0], ["M7", 209.304, 81.0], ["M7", 220.104, 81.0], ["M7", 230.904, 81.0],
  ["M7", 241.704, 81.0], ["M7", 252.504, 81.0], ["M7", 263.304, 81.0], ["M7", 274.104, 81.0],
  ["M7", 284.904, 81.0], ["M7", 295.704, 81.0], ["M7", 306.504, 81.0], ["M7", 317.304, 81.0],
  ["M7", 328.104, 81.0], ["M7", 338.904, 81.0], ["M7", 349.704, 81.0], ["M7", 360.504, 81.0],
  ["M7", 371.304, 81.0], ["M7", 382.104, 81.0], ["M7", 392.904, 81.0], ["M7", 403.704, 81.0],
  ["M7", 414.504, 81.0], ["M7", 425.304, 81.0], ["M7", 436.104, 81.0], ["M7", 446.904, 81.0],
  ["M7", 457.704, 81.0], ["M7", 468.504, 81.0], ["M7", 479.304, 81.0], ["M7", 490.104, 81.0],
  ["M7", 500.904, 81.0], ["M7", 511.704, 81.0], ["M7", 522.504, 81.0], ["M7", 533.304, 81.0],
  ["M7", 544.104, 81.0], ["M7", 554.904, 81.0], ["M7", 565.704, 81.0], ["M7", 576.504, 81.0],
  ["M7", 587.304, 81.0], ["M7", 598.104, 81.0], ["M7", 608.904, 81.0], ["M7", 619.704, 81.0],
  ["M7", 4.104, 91.8], ["M7", 14.904, 91.8], ["M7", 25.704, 91.8], ["M7", 36.504, 91.8],
  ["M7", 47.304, 91.8], ["M7", 58.104, 91.8], ["M7", 68.904, 91.8], ["M7", 79.704, 91.8],
  ["M7", 90.504, 91.8], ["M7", 101.304, 91.8], ["M7", 112.104, 91.8], ["M7", 122.904, 91.8],
  ["M7", 133.704, 91.8], ["M7", 144.504, 91.8], ["M7", 155.304, 91.8], ["M7", 166.104, 91.8],
  ["M7", 176.904, 91.8], ["M7", 187.704, 91.8], ["M7", 198.504, 91.8], ["M7", 209.304, 91.8],
  ["M7", 220.104, 91.8], ["M7", 230.904, 91.8], ["M7", 241.704, 91.8], ["M7", 252.504, 91.8],
  ["M7", 263.304, 91.8], ["M7", 274.104, 91.8], ["M7", 284.904, 91.8], ["M7", 295.704, 91.8],
  ["M7", 306.504, 91.8], ["M7", 317.304, 91.8], ["M7", 328.104, 91.8], ["M7", 338.904, 91.8],
  ["M7", 349.704, 91.8], ["M7", 360.504, 91.8], ["M7", 371.304, 91.8], ["M7", 382.104, 91.8],
  ["M7", 392.904, 91.8], ["M7", 403.704, 91.8], ["M7", 414.504, 91.8], ["M7", 425.304, 91.8],
  ["M7", 436.104, 91.8], ["M7", 446.904, 91.8], ["M7", 457.704, 91.8], ["M7", 468.504, 91.8],
  ["M7", 479.304, 91.8], ["M7", 490.104, 91.8], ["M7", 500.904, 91.8], ["M7", 511.704, 91.8],
  ["M7", 522.504, 91.8], ["M7", 533.304, 91.8], ["M7", 544.104, 91.8], ["M7", 554.904, 91.8],
  ["M7", 565.704, 91.8], ["M7", 576.504, 91.8], ["M7", 587.304, 91.8], ["M7", 598.104, 91.8],
  ["M7", 608.904, 91.8], ["M7", 619.704, 91.8], ["M7", 4.104, 102.6], ["M7", 14.904, 102.6],
  ["M7", 25.704, 102.6], ["M7", 36.504, 102.6], ["M7", 47.304, 102.6], ["M7", 58.104, 102.6],
  ["M7", 68.904, 102.6], ["M7", 79.704, 102.6], ["M7", 90.504, 102.6], ["M7", 101.304, 102.6],
  ["M7", 112.104, 102.6], ["M7", 122.904, 102.6], ["M7", 133.704, 102.6], ["M7", 144.504, 102.6],
  ["M7", 155.304, 102.6], ["M7", 166.104, 102.6], ["M7", 176.904, 102.6], ["M7", 187.704, 102.6],
  ["M7", 198.504, 102.6], ["M7", 209.304, 102.6], ["M7", 220.104, 102.6], ["M7", 230.904, 102.6],
  ["M7", 241.704, 102.6], ["M7", 252.504, 102.6], ["M7", 263.304, 102.6], ["M7", 274.104, 102.6],
  ["M7", 284.904, 102.6], ["M7", 295.704, 102.6], ["M7", 306.504, 102.6], ["M7", 317.304, 102.6],
  ["M7", 328.104, 102.6], ["M7", 338.904, 102.6], ["M7", 349.704, 102.6], ["M7", 360.504, 102.6],
  ["M7", 371.304, 102.6], ["M7", 382.104, 102.6], ["M7", 392.904, 102.6], ["M7", 403.704, 102.6],
  ["M7", 414.504, 102.6], ["M7", 425.304, 102.6], ["M7", 436.104, 102.6], ["M7", 446.904, 102.6],
  ["M7", 457.704, 102.6], ["M7", 468.504, 102.6], ["M7", 479.304, 102.6], ["M7", 490.104, 102.6],
  ["M7", 500.904, 102.6], ["M7", 511.704, 102.6], ["M7", 522.504, 102.6], ["M7", 533.304, 102.6],
  ["M7", 544.104, 102.6], ["M7", 554.904, 102.6], ["M7", 565.704, 102.6], ["M7", 576.504, 102.6],
  ["M7", 587.304, 102.6], ["M7", 598.104, 102.6], ["M7", 608.904, 102.6], ["M7", 619.704, 102.6],
  ["M7", 4.104, 113.4], ["M7", 14.904, 113.4], ["M7", 25.704, 113.4], ["M7", 36.504, 113.4],
  ["M7", 47.304, 113.4], ["M7", 58.104, 113.4], ["M7", 68.904, 113.4], ["M7", 79.704, 113.4],
  ["M7", 90.504, 113.4], ["M7", 101.304, 113.4], ["M7", 112.104, 113.4], ["M7", 122.904, 113.4],
  ["M7", 133.704, 113.4], ["M7", 144.504, 113.4], ["M7", 155.304, 113.4], ["M7", 166.104, 113.4],
  ["M7", 176.904, 113.4], ["M7", 187.704, 113.4], ["M7", 198.504, 113.4], ["M7", 209.304, 113.4],
  ["M7", 220.104, 113.4], ["M7", 230.904, 113.4], ["M7", 241.704, 113.4], ["M7", 252.504, 113.4],
  ["M7", 263.304, 113.4], ["M7", 274.104, 113.4], ["M7", 284.904, 113.4], ["M7", 295.704, 113.4],
  ["M7", 306.504, 113.4], ["M7", 317.304, 113.4], ["M7", 328.104, 113.4], ["M7", 338.904, 113.4],
  ["M7", 349.704, 113.4], ["M7", 360.504, 113.4], ["M7", 371.304, 113.4], ["M7", 382.104, 113.4],
  ["M7", 392.904, 113.4], ["M7", 403.704, 113.4], ["M7", 414.504, 113.4], ["M7", 425.304, 113.4],
  ["M7", 436.104, 113.4], ["M7", 446.904, 113.4], ["M7", 457.704, 113.4], ["M7", 468.504, 113.4],
  ["M7", 479.304, 113.4], ["M7", 490.104, 113.4], ["M7", 500.904, 113.4], ["M7", 511.704, 113.4],
  ["M7", 522.504, 113.4], ["M7", 533.304, 113.4], ["M7", 544.104, 113.4], ["M7", 554.904, 113.4],
  ["M7", 565.704, 113.4], ["M7", 576.504, 113.4], ["M7", 587.304, 113.4], ["M7", 598.104, 113.4],
  ["M7", 608.904, 113.4], ["M7", 619.704, 113.4],
]
sources.VSS = [
  ["M7", 3.080, 5.4], ["M7", 13.880, 5.4], ["M7", 24.680, 5.4], ["M7", 35.480, 5.4],
  ["M7", 46.280, 5.4], ["M7", 57.080, 5.4], ["M7", 67.880, 5.4], ["M7", 78.680, 5.4],
  ["M7", 89.480, 5.4], ["M7", 100.280, 5.4], ["M7", 111.080, 5.4], ["M7", 121.880, 5.4],
  ["M7", 132.680, 5.4], ["M7", 143.480, 5.4], ["M7", 154.280, 5.4], ["M7", 165.080, 5.4],
  ["M7", 175.880, 5.4], ["M7", 186.680, 5.4], ["M7", 197.480, 5.4], ["M7", 208.280, 5.4],
  ["M7", 219.080, 5.4], ["M7", 229.880, 5.4], ["M7", 240.680, 5.4], ["M7", 251.480, 5.4],
  ["M7", 262.280, 5.4], ["M7", 273.080, 5.4], ["M7", 283.880, 5.4], ["M7", 294.680, 5.4],
  ["M7", 305.480, 5.4], ["M7", 316.280, 5.4], ["M7", 327.080, 5.4], ["M7", 337.880, 5.4],
  ["M7", 348.680, 5.4], ["M7", 359.480, 5.4], ["M7", 370.280, 5.4], ["M7", 381.080, 5.4],
  ["M7", 391.880, 5.4], ["M7", 402.680, 5.4], ["M7", 413.480, 5.4], ["M7", 424.280, 5.4],
  ["M7", 435.080, 5.4], ["M7", 445.880, 5.4], ["M7", 456.680, 5.4], ["M7", 467.480, 5.4],
  ["M7", 478.280, 5.4], ["M7", 489.080, 5.4], ["M7", 499.880, 5.4], ["M7", 510.680, 5.4],
  ["M7", 521.480, 5.4], ["M7", 532.280, 5.4], ["M7", 543.080, 5.4], ["M7", 553.880, 5.4],
  ["M7", 564.680, 5.4], ["M7", 575.480, 5.4], ["M7", 586.280, 5.4], ["M7", 597.080, 5.4],
  ["M7", 607.880, 5.4], ["M7", 618.680, 5.4], ["M7", 3.080, 16.2], ["M7", 13.880, 16.2],
  ["M7", 24.680, 16.2], ["M7", 35.480, 16.2], ["M7", 46.280, 16.2], ["M7", 57.080, 16.2],
  ["M7", 67.880, 16.2], ["M7", 78.680, 16.2], ["M7", 89.480, 16.2], ["M7", 100.280, 16.2],
  ["M7", 111.080, 16.2], ["M7", 121.880, 16.2], ["M7", 132.680, 16.2], ["M7", 143.480, 16.2],
  ["M7", 154.280, 16.2], ["M7", 165.080, 16.2], ["M7", 175.880, 16.2], ["M7", 186.680, 16.2],
  ["M7", 197.480, 16.2], ["M7", 208.280, 16.2], ["M7", 219.080, 16.2], ["M7", 229.880, 16.2],
  ["M7", 240.680, 16.2], ["M7", 251.480, 16.2], ["M7", 262.280, 16.2], ["M7", 273.080, 16.2],
  ["M7", 283.880, 16.2], ["M7", 294.680, 16.2], ["M7", 305.480, 16.2], ["M7", 316.280, 16.2],
  ["M7", 327.080, 16.2], ["M7", 337.880, 16.2], ["M7", 348.680, 16.2], ["M7", 359.480, 16.2],
  ["M7", 370.280, 16.2], ["M7", 381.080, 16.2], ["M7", 391.880, 16.2], ["M7", 402.680, 16.2],
  ["M7", 413.480, 16.2], ["M7", 424.280, 16.2], ["M7", 435.080, 16.2], ["M7", 445.880, 16.2],
  ["M7", 456.680, 16.2], ["M7", 467.480, 16.2], ["M7", 478.280, 16.2], ["M7", 489.080, 16.2],
  ["M7", 499.880, 16.2], ["M7", 510.680, 16.2], ["M7", 521.480, 16.2], ["M7", 532.280, 16.2],
  ["M7", 543.080, 16.2], ["M7", 553.880, 16.2], ["M7", 564.680, 16.2], ["M7", 575.480, 16.2],
  ["M7", 586.280, 16.2], ["M7", 597.080, 16.2], ["M7", 607.880, 16.2], ["M7", 618.680, 16.2],
  ["M7", 3.080, 27.0], ["M7", 13.880, 27.0], ["M7", 24.680, 27.0], ["M7", 35.480, 27.0],
  ["M7", 46.280, 27.0], ["M7", 57.080, 27.0], ["M7", 67.880, 27.0], ["M7", 78.680, 27.0],
  ["M7", 89.480, 27.0], ["M7", 100.280, 27.0], ["M7", 111.080, 27.0], ["M7", 121.880, 27.0],
  ["M7", 132.680, 27.0], ["M7", 143.480, 27.0], ["M7", 154.280, 27.0], ["M7", 165.080, 27.0],
  ["M7", 175.880, 27.0], ["M7", 186.680, 27.0], ["M7", 197.480, 27.0], ["M7", 208.280, 27.0],
  ["M7", 219.080, 27.0], ["M7", 229.880, 27.0], ["M7", 240.680, 27.0], ["M7", 251.480, 27.0],
  ["M7", 262.280, 27.0], ["M7", 273.080, 27.0], ["M7", 283.880, 27.0], ["M7", 294.680, 27.0],
  ["M7", 305.480, 27.0], ["M7", 316.280, 27.0], ["M7", 327.080, 27.0], ["M7", 337.880, 27.0],
  ["M7", 348.680, 27.0], ["M7", 359.480, 27.0], ["M7", 370.280, 27.0], ["M7", 381.080, 27.0],
  ["M7", 391.880, 27.0], ["M7", 402.680, 27.0], ["M7", 413.480, 27.0], ["M7", 424.280, 27.0],
  ["M7", 435.080, 27.0], ["M7", 445.880, 27.0], ["M7", 456.680, 27.0], ["M7", 467.480, 27.0],
  ["M7", 478.280, 27.0], ["M7", 489.080, 27.0], ["M7", 499.880, 27.0], ["M7", 510.680, 27.0],
  ["M7", 521.480, 27.0], ["M7", 532.280, 27.0], ["M7", 543.080, 27.0], ["M7", 553.880, 27.0],
  ["M7", 564.680, 27.0], ["M7", 575.480, 27.0], ["M7", 586.280, 27.0], ["M7", 597.080, 27.0],
  ["M7", 607.880, 27.0], ["M7", 618.680, 27.0], ["M7", 3.080, 37.8], ["M7", 13.880, 37.8],
  ["M7", 24.680, 37.8], ["M7", 35.480, 37.8], ["M7", 46.280, 37.8], ["M7", 57.080, 37.8],
  ["M7", 67.880, 37.8], ["M7", 78.680, 37.8], ["M7", 89.480, 37.8], ["M7", 100.280, 37.8],
  ["M7", 111.080, 37.8], ["M7", 121.880, 37.8], ["M7", 132.680, 37.8], ["M7", 143.480, 37.8],
  ["M7", 154.280, 37.8], ["M7", 165.080, 37.8], ["M7", 175.880, 37.8], ["M7", 186.680, 37.8],
  ["M7", 197.480, 37.8], ["M7", 208.280, 37.8], ["M7", 219.080, 37.8], ["M7", 229.880, 37.8],
  ["M7", 240.680, 37.8], ["M7", 251.480, 37.8], ["M7", 262.280, 37.8], ["M7", 273.080, 37.8],
  ["M7", 283.880, 37.8], ["M7", 294.680, 37.8], ["M7", 305.480, 37.8], ["M7", 316.280, 37.8],
  ["M7", 327.080, 37.8], ["M7", 337.880, 37.8], ["M7", 348.680, 37.8], ["M7", 359.480, 37.8],
  ["M7", 370.280, 37.8], ["M7", 381.080, 37.8], ["M7", 391.880, 37.8], ["M7", 402.680, 37.8],
  ["M7", 413.480, 37.8], ["M7", 424.280, 37.8], ["M7", 435.080, 37.8], ["M7", 445.880, 37.8],
  ["M7", 456.680, 37.8], ["M7", 467.480, 37.8], ["M7", 478.280, 37.8], ["M7", 489.080, 37.8],
  ["M7", 499.880, 37.8], ["M7", 510.680, 37.8], ["M7", 521.480, 37.8], ["M7", 532.280, 37.8],
  ["M7", 543.080, 37.8], ["M7", 553.880, 37.8], ["M7", 564.680, 37.8], ["M7", 575.480, 37.8],
  ["M7", 586.280, 37.8], ["M7", 597.080, 37.8], ["M7", 607.880, 37.8], ["M7", 618.680, 37.8],
  ["M7", 3.080, 48.6], ["M7", 13.880, 48.6], ["M7", 24.680, 48.6], ["M7", 35.480, 48.6],
  ["M7", 46.280, 48.6], ["M7", 57.080, 48.6], ["M7", 67.880, 48.6], ["M7", 78.680, 48.6],
  ["M7", 89.480, 48.6], ["M7", 100.280, 48.6], ["M7", 111.080, 48.6], ["M7", 121.880, 48.6],
  ["M7", 132.680, 48.6], ["M7", 143.480, 48.6], ["M7", 154.280, 48.6], ["M7", 165.080, 48.6],
  ["M7", 175.880, 48.6], ["M7", 186.680, 48.6], ["M7", 197.480, 48.6], ["M7", 208.280, 48.6],
  ["M7", 219.080, 48.6], ["M7", 229.880, 48.6], ["M7", 240.680, 48.6], ["M7", 251.480, 48.6],
  ["M7", 262.280, 48.6], ["M7", 273.080, 48.6], ["M7", 283.880, 48.6], ["M7", 294.680, 48.6],
  ["M7", 305.480, 48.6], ["M7", 316.280, 48.6], ["M7", 327.080, 48.6], ["M7", 337.880, 48.6],
  ["M7", 348.680, 48.6], ["M7", 359.480, 48.6], ["M7", 370.280, 48.6], ["M7", 381.080, 48.6],
  ["M7", 391.880, 48.6], ["M7", 402.680, 48.6], ["M7", 413.480, 48.6], ["M7", 424.280, 48.6],
  ["M7", 435.080, 48.6], ["M7", 445.880, 48.6], ["M7", 456.680, 48.6], ["M7", 467.480, 48.6],
  ["M7", 478.280, 48.6], ["M7", 489.080, 48.6], ["M7", 499.880, 48.6], ["M7", 510.680, 48.6],
  ["M7", 521.480, 48.6], ["M7", 532.280, 48.6], ["M7", 543.080, 48.6], ["M7", 553.880, 48.6],
  ["M7", 564.680, 48.6], ["M7", 575.480, 48.6], ["M7", 586.280, 48.6], ["M7", 597.080, 48.6],
  ["M7", 607.880, 48.6], ["M7", 618.680, 48.6], ["M7", 3.080, 59.4], ["M7", 13.880, 59.4],
  ["M7", 24.680, 59.4], ["M7", 35.480, 59.4], ["M7", 46.280, 59.4], ["M7", 57.080, 59.4],
  ["M7", 67.880, 59.4], ["M7", 78.680, 59.4], ["M7", 89.480, 59.4], ["M7", 100.280, 59.4],
  ["M7", 111.080, 59.4], ["M7", 121.880, 59.4], ["M7", 132.680, 59.4], ["M7", 143.480, 59.4],
  ["M7", 154.280, 59.4], ["M7", 165.080, 59.4], ["M7", 175.880, 59.4], ["M7", 186.680, 59.4],
  ["M7", 197.480, 59.4], ["M7", 208.280, 59.4], ["M7", 219.080, 59.4], ["M7", 229.880, 59.4],
  ["M7", 240.680, 59.4], ["M7", 251.480, 59.4], ["M7", 262.280, 59.4], ["M7", 273.080, 59.4],
  ["M7", 283.880, 59.4], ["M7", 294.680, 59.4], ["M7", 305.480, 59.4], ["M7", 316.280, 59.4],
  ["M7", 327.080, 59.4], ["M7", 337.880, 59.4], ["M7", 348.680, 59.4], ["M7", 359.480, 59.4],
  ["M7", 370.280, 59.4], ["M7", 381.080, 59.4], ["M7", 391.880, 59.4], ["M7", 402.680, 59.4],
  ["M7", 413.480, 59.4], ["M7", 424.280, 59.4], ["M7", 435.080, 59.4], ["M7", 445.880, 59.4],
  ["M7", 456.680, 59.4], ["M7", 467.480, 59.4], ["M7", 478.280, 59.4], ["M7", 489.080, 59.4],
  ["M7", 499.880, 59.4], ["M7", 510.680, 59.4], ["M7", 521.480, 59.4], ["M7", 532.280, 59.4],
  ["M7", 543.080, 59.4], ["M7", 553.880, 59.4], ["M7", 564.680, 59.4], ["M7", 575.480, 59.4],
  ["M7", 586.280, 59.4], ["M7", 597.080, 59.4], ["M7", 607.880, 59.4], ["M7", 618.680, 59.4],
  ["M7", 3.080, 70.2], ["M7", 13.880, 70.2], ["M7", 24.680, 70.2], ["M7", 35.480, 70.2],
  ["M7", 46.280, 70.2], ["M7", 57.080, 70.2], ["M7", 67.880, 70.2], ["M7", 78.680, 70.2],
  ["M7", 89.480, 70.2], ["M7", 100.280, 70.2], ["M7", 111.080, 70.2], ["M7", 121.880, 70.2],
  ["M7", 132.680, 70.2], ["M7", 143.480, 70.2], ["M7", 154.280, 70.2], ["M7", 165.080, 70.2],
  ["M7", 175.880, 70.2], ["M7", 186.680, 70.2], ["M7", 197.480, 70.2], ["M7", 208.280, 70.2],
  ["M7", 219.080, 70.2], ["M7", 229.880, 70.2], ["M7", 240.680, 70.2], ["M7", 251.480, 70.2],
  ["M7", 262.280, 70.2], ["M7", 273.080, 70.2], ["M7", 283.880, 70.2], ["M7", 294.680, 70.2],
  ["M7", 305.480, 70.2], ["M7", 316.280, 70.2], ["M7", 327.080, 70.2], ["M7", 337.880, 70.2],
  ["M7", 348.680, 70.2], ["M7", 359.480, 70.2], ["M7", 370.280, 70.2], ["M7", 381.080, 70.2],
  ["M7", 391.880, 70.2], ["M7", 402.680, 70.2], ["M7", 413.480, 70.2], ["M7", 424.280, 70.2],
  ["M7", 435.080, 70.2], ["M7", 445.880, 70.2], ["M7", 456.680, 70.2], ["M7", 467.480, 70.2],
  ["M7", 478.280, 70.2], ["M7", 489.080, 70.2], ["M7", 499.880, 70.2], ["M7", 510.680, 70.2],
  ["M7", 521.480, 70.2], ["M7", 532.280, 70.2], ["M7", 543.080, 70.2], ["M7", 553.880, 70.2],
  ["M7", 564.680, 70.2], ["M7", 575.480, 70.2], ["M7", 586.280, 70.2], ["M7", 597.080, 70.2],
  ["M7", 607.880, 70.2], ["M7", 618.680, 70.2], ["M7", 3.080, 81.0], ["M7", 13.880, 81.0],
  ["M7", 24.680, 81.0], ["M7", 35.480, 81.0], ["M7", 46.280, 81.0], ["M7", 57.080, 81.0],
  ["M7", 67.880, 81.0], ["M7", 78.680, 81.0], ["M7", 89.480, 81.0], ["M7", 100.280, 81.0],
  ["M7", 111.080, 81.0], ["M7", 121.880, 81.0], ["M7", 132.680, 81.0], ["M7", 143.480, 81.0],
  ["M7", 154.280, 81.0], ["M7", 165.080, 81.0], ["M7", 175.880, 81.0], ["M7", 186.680, 81.0],
  ["M7", 197.480, 81.0], ["M7", 208.280, 81.0], ["M7", 219.080, 81.0], ["M7", 229.880, 81.0],
  ["M7", 240.680, 81.0], ["M7", 251.480, 81.0], ["M7", 262.280, 81.0], ["M7", 273.080, 81.0],
  ["M7", 283.880, 81.0], ["M7", 294.680, 81.0], ["M7", 305.480, 81.0], ["M7", 316.280, 81.0],
  ["M7", 327.080, 81.0], ["M7", 337.880, 81.0], ["M7", 348.680, 81.0], ["M7", 359.480, 81.0],
  ["M7", 370.280, 81.0], ["M7", 381.080, 81.0], ["M7", 391.880, 81.0], ["M7", 402.680, 81.0],
  ["M7", 413.480, 81.0], ["M7", 424.280, 81.0], ["M7", 435.080, 81.0], ["M7", 445.880, 81.0],
  ["M7", 456.680, 81.0], ["M7", 467.480, 81.0], ["M7", 478.280, 81.0], ["M7", 489.080, 81.0],
  ["M7", 499.880, 81.0], ["M7", 510.680, 81.0], ["M7", 521.480, 81.0], ["M7", 532.280, 81.0],
  ["M7", 543.080, 81.0], ["M7", 553.880, 81.0], ["M7", 564.680, 81.0], ["M7", 575.480, 81.0],
  ["M7", 586.280, 81.0], ["M7", 597.080, 81.0], ["M7", 607.880, 81.0], ["M7", 618.680, 81.0],
  ["M7", 3.080, 91.8], ["M7", 13.880, 91.8], ["M7", 24.680, 91.8], ["M7", 35.480, 91.8],
  ["M7", 46.280, 91.8], ["M7", 57.080, 91.8], ["M7", 67.880, 91.8], ["M7", 78.680, 91.8],
  ["M7", 89.480, 91.8], ["M7", 100.280, 91.8], ["M7", 111.080, 91.8], ["M7", 121.880, 91.8],
  ["M7", 132.680, 91.8], ["M7", 143.480, 91.8], ["M7", 154.280, 91.8], ["M7", 165.080, 91.8],
  ["M7", 175.880, 91.8], ["M7", 186.680, 91.8], ["M7", 197.480, 91.8], ["M7", 208.280, 91.8],
  ["M7", 219.080, 91.8], ["M7", 229.880, 91.8], ["M7", 240.680, 91.8], ["M7", 251.480, 91.8],
  ["M7", 262.280, 91.8], ["M7", 273.080, 91.8], ["M7", 283.880, 91.8], ["M7", 294.680, 91.8],
  ["M7", 305.480, 91.8], ["M7", 316.280, 91.8], ["M7", 327.080, 91.8], ["M7", 337.880, 91.8],
  ["M7", 348.680, 91.8], ["M7", 359.480, 91.8], ["M7", 370.280, 91.8], ["M7", 381.080, 91.8],
  ["M7", 391.880, 91.8], ["M7", 402.680, 91.8], ["M7", 413.480, 91.8], ["M7", 424.280, 91.8],
  ["M7", 435.080, 91.8], ["M7", 445.880, 91.8], ["M7", 456.680, 91.8], ["M7", 467.480, 91.8],
  ["M7", 478.280, 91.8], ["M7", 489.080, 91.8], ["M7", 499.880, 91.8], ["M7", 510.680, 91.8],
  ["M7", 521.480, 91.8], ["M7", 532.280, 91.8], ["M7", 543.080, 91.8], ["M7", 553.880, 91.8],
  ["M7", 564.680, 91.8], ["M7", 575.480, 91.8], ["M7", 586.280, 91.8], ["M7", 597.080, 91.8],
  ["M7", 607.880, 91.8], ["M7", 618.680, 91.8], ["M7", 3.080, 102.6], ["M7", 13.880, 102.6],
  ["M7", 24.680, 102.6], ["M7", 35.480, 102.6], ["M7", 46.280, 102.6], ["M7", 57.080, 102.6],
  ["M7", 67.880, 102.6], ["M7", 78.680, 102.6], ["M7", 89.480, 102.6], ["M7", 100.280, 102.6],
  ["M7", 111.080, 102.6], ["M7", 121.880, 102.6], ["M7", 132.680, 102.6], ["M7", 143.480, 102.6],
  ["M7", 154.280, 102.6], ["M7", 165.080, 102.6], ["M7", 175.880, 102.6], ["M7", 186.680, 102.6],
  ["M7", 197.480, 102.6], ["M7", 208.280, 102.6], ["M7", 219.080, 102.6], ["M7", 229.880, 102.6],
  ["M7", 240.680, 102.6], ["M7", 251.480, 102.6], ["M7", 262.280, 102.6], ["M7", 273.080, 102.6],
  ["M7", 283.880, 102.6], ["M7", 294.680, 102.6], ["M7", 305.480, 102.6], ["M7", 316.280, 102.6],
  ["M7", 327.080, 102.6], ["M7", 337.880, 102.6], ["M7", 348.680, 102.6], ["M7", 359.480, 102.6],
  ["M7", 370.280, 102.6], ["M7", 381.080, 102.6], ["M7", 391.880, 102.6], ["M7", 402.680, 102.6],
  ["M7", 413.480, 102.6], ["M7", 424.280, 102.6], ["M7", 435.080, 102.6], ["M7", 445.880, 102.6],
  ["M7", 456.680, 102.6], ["M7", 467.480, 102.6], ["M7", 478.280, 102.6], ["M7", 489.080, 102.6],
  ["M7", 499.880, 102.6], ["M7", 510.680, 102.6], ["M7", 521.480, 102.6], ["M7", 532.280, 102.6],
  ["M7", 543.080, 102.6], ["M7", 553.880, 102.6], ["M7", 564.680, 102.6], ["M7", 575.480, 102.6],
  ["M7", 586.280, 102.6], ["M7", 597.080, 102.6], ["M7", 607.880, 102.6], ["M7", 618.680, 102.6],
  ["M7", 3.080, 113.4], ["M7", 13.880, 113.4], ["M7", 24.680, 113.4], ["M7", 35.480, 113.4],
  ["M7", 46.280, 113.4], ["M7", 57.080, 113.4], ["M7", 67.880, 113.4], ["M7", 78.680, 113.4],
  ["M7", 89.480, 113.4], ["M7", 100.280, 113.4], ["M7", 111.080, 113.4], ["M7", 121.880, 113.4],
  ["M7", 132.680, 113.4], ["M7", 143.480, 113.4], ["M7", 154.280, 113.4], ["M7", 165.080, 113.4],
  ["M7", 175.880, 113.4], ["M7", 186.680, 113.4], ["M7", 197.480, 113.4], ["M7", 208.280, 113.4],
  ["M7", 219.080, 113.4], ["M7", 229.880, 113.4], ["M7", 240.680, 113.4], ["M7", 251.480, 113.4],
  ["M7", 262.280, 113.4], ["M7", 273.080, 113.4], ["M7", 283.880, 113.4], ["M7", 294.680, 113.4],
  ["M7", 305.480, 113.4], ["M7", 316.280, 113.4], ["M7", 327.080, 113.4], ["M7", 337.880, 113.4],
  ["M7", 348.680, 113.4], ["M7", 359.480, 113.4], ["M7", 370.280, 113.4], ["M7", 381.080, 113.4],
  ["M7", 391.880, 113.4], ["M7", 402.680, 113.4], ["M7", 413.480, 113.4], ["M7", 424.280, 113.4],
  ["M7", 435.080, 113.4], ["M7", 445.880, 113.4], ["M7", 456.680, 113.4], ["M7", 467.480, 113.4],
  ["M7", 478.280, 113.4], ["M7", 489.080, 113.4], ["M7", 499.880, 113.4], ["M7", 510.680, 113.4],
  ["M7", 521.480, 113.4], ["M7", 532.280, 113.4], ["M7", 543.080, 113.4], ["M7", 553.880, 113.4],
  ["M7", 564.680, 113.4], ["M7", 575.480, 113.4], ["M7", 586.280, 113.4], ["M7", 597.080, 113.4],
  ["M7", 607.880, 113.4], ["M7", 618.680, 113.4],
]
# power sources: end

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
scheme = "synchroniser"
from   = ["rst_agent_n", "rst_power_n"]
modes  = ["func"]
reason = "asynchronous reset requests, taken as data by a two-stage synchronizer on aclk or pclk, so that the agent and power resets change only on their own clock's edges"

# The release of rst_ring_n is a timed rclk input, so it is no crossing. Its
# assertion clears the synchronizers directly.
[[timing.port]]
name      = ["rst_ring_n"]
modes     = ["func"]
input_ns  = [0.0, 0.444]

# The scan ports carry no functional data: with scan_en low no flip-flop
# selects its scan input. Every scan_out, the stops' too, leaves through a
# gate on scan_mode at the top, which holds it at 0 and so needs no entry.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_stop*.scan_in"]
modes  = ["func"]
reason = "scan_in is read only through scan inputs of flip-flops, which scan_en low leaves unselected in functional mode"

# Shift mode only shifts the scan chains, and the sign-off command searches
# no crossing there, so the resets need no entry of that mode.
