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
# (scan_mode 1) it takes the clock from ahead of the divider gate, which
# scan_mode holds open in that mode (its test enable), so that the gate and
# the chain's buffers ahead of the mux are bypassed. The select pins share
# the nets of the root clock mux, scan_mode and its inverse. Each mode's case
# analysis holds scan_mode, so that the timer follows one input of each mux
# in each mode (read on a trial layout: in functional mode the ungated input
# carries no clock past the mux, and in shift mode the chain's input none).
#
# A first trial (R39) took the shift-mode input from the gate's output. The
# gate, an ICGx1, then drove a second branch and came 5.8 ps later at SS,
# the low-threshold mux took 3.5 ps more than the buffer it replaced and
# gave the aclk trunk a slower edge: aclk came 12.3 ps later in functional
# mode (flat hold -5.5 ps at FF into the register file block), and the
# scan clock's registers still spread over 101.1 ps at SS. The ungated clock
# ahead of the gate is driven by a root delay buffer and already reaches
# both gates, and the super-low-threshold mux is the faster one (AO22x2 in
# place of the aclk chain's third buffer, on R37's database before any
# route: 1.1 ps later than the buffer with the low threshold, 4.0 ps earlier
# with the super-low one).
#
# Offsets removed in shift mode at SS, from R37's timing: aclk, the gate
# (32.4 ps) and the first two chain buffers (38.4 ps); pclk, the gate
# (31.3 ps) and the first chain buffer (18.7 ps). Both bring the divided
# clocks' registers to the middle of the spread of the rclk registers and
# the SRAM clock pins (589.6 to 675.5 ps on R37 in shift mode, aclk 673.2
# to 711.8 ps and pclk 650.8 to 707.4 ps).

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
# the gate and the buffers ahead of the mux are bypassed in shift mode.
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
  set source [[$gate findITerm CLK] getNet]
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

shift_clock_bypass aclk u_clock_divider.u_agent_gate.u_icg 2 AO22x2_ASAP7_75t_SL
shift_clock_bypass pclk u_clock_divider.u_power_gate.u_icg 1 AO22x2_ASAP7_75t_SL
