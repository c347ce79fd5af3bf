# =============================================================================
# shift_clock_updraft_ring.tcl : scan clock bypass of the divided clocks' offset
# =============================================================================

# In shift mode the scan clock enters at the root clock mux and reaches every
# register through the functional trees, the divided clocks' offset chains
# included. Those chains set aclk and pclk some 65 ps after rclk, as the
# functional insertion targets ask (595 ps on rclk, 714 ps on the divided
# clocks), so that in shift mode the scan clock's registers spread over
# 122.2 ps at SS on R37 (SRAM clock pins from 589.6 ps, the segment's aclk
# registers up to 711.8 ps), against the target of 100 ps within each
# domain.
#
# Each divider gate's offset chain gets an AO22 clock mux in place of one of
# its buffers: in functional mode (scan_mode 0) the mux takes the chain as it
# was, with its own delay in place of the removed buffer's; in shift mode
# (scan_mode 1) it takes the gate's output directly, so that the buffers
# ahead of it are bypassed. The select pins share the nets of the root clock
# mux, scan_mode and its inverse, whose cells stand beside the divider gates.
# Each mode's case analysis holds scan_mode, so that the timer follows one
# input of each mux in each mode.
#
# Measured on R37's routed database at SS before this stage (no route of the
# new nets): the aclk chain's three buffers take 60.2 ps from the gate and
# its first two 38.4 ps; the pclk chain's first four take 68.4 ps and its
# first three 51.8 ps. An AO22x2 of the low threshold in place of the aclk
# chain's third buffer put the aclk trunk's input 1.1 ps later, and one of
# the super-low threshold in place of the pclk chain's fourth buffer put the
# next buffer's input 0.7 ps later; the regular-threshold mux was 5.2 ps
# later there.

# The buffers of a divider gate's offset chain, from the gate on: one load a
# net, each a delay buffer of the tree stage.
proc shift_clock_chain {gate} {
  set chain {}
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_*delay* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# The mux takes the place of the chain's buffer number $bypassed (from 0):
# the buffers ahead of it are bypassed in shift mode.
proc shift_clock_bypass {clock gate_name bypassed master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set select [$block findInst u_clock_mux.u_select]
  set gate [$block findInst $gate_name]
  if {$select eq "NULL" || $gate eq "NULL"} {
    error "shift clock bypass: root clock mux or divider gate $gate_name not found"
  }
  set mode_net [[$select findITerm A2] getNet]
  set mode_n_net [[$select findITerm B2] getNet]
  set source [[$gate findITerm GCLK] getNet]
  set chain [shift_clock_chain $gate]
  if {[llength $chain] <= $bypassed} {
    error "shift clock bypass: the $clock chain has [llength $chain] buffers, $bypassed to bypass"
  }
  set replaced [lindex $chain $bypassed]
  set replaced_name [$replaced getName]
  set functional [[$replaced findITerm A] getNet]
  set output [[$replaced findITerm Y] getNet]
  lassign [$replaced getLocation] x y

  # The tree stage marks its cells and nets dont_touch against timing
  # repair; the marks of the nets are put back.
  set nets [list $source $functional $output $mode_net $mode_n_net]
  set marks [lmap net $nets {$net isDoNotTouch}]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  $replaced setDoNotTouch 0
  [$replaced findITerm A] disconnect
  [$replaced findITerm Y] disconnect
  odb::dbInst_destroy $replaced

  set mux [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_${clock}_shift_bypass]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  [$mux findITerm A1] connect $source
  [$mux findITerm A2] connect $mode_net
  [$mux findITerm B1] connect $functional
  [$mux findITerm B2] connect $mode_n_net
  [$mux findITerm Y] connect $output
  foreach net $nets mark $marks {
    $net setDoNotTouch $mark
  }
  puts [format "shift clock bypass %s: %s (%d of %d chain buffers) replaced by %s at (%.2f, %.2f); %d buffers bypassed in shift mode" \
    $clock $replaced_name [expr {$bypassed + 1}] [llength $chain] $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $bypassed]
}

# Shift-mode offsets that the bypass removes, at SS: aclk 38.4 ps less the
# mux's delay over the removed buffer's, pclk 51.8 ps likewise. Both bring
# the divided clocks' registers inside the spread of the rclk registers and
# the SRAM clock pins.
shift_clock_bypass aclk u_clock_divider.u_agent_gate.u_icg 2 AO22x2_ASAP7_75t_L
shift_clock_bypass pclk u_clock_divider.u_power_gate.u_icg 3 AO22x2_ASAP7_75t_SL
