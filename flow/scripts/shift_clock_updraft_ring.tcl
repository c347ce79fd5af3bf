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
# (scan_mode 1) it takes the clock from ahead of the divider gates, which
# scan_mode holds open in that mode (their test enable), so that the gate and
# the chain's buffers ahead of the mux are bypassed. That clock comes from a
# buffer of its own on the root delay chain's input to the buffer that drives
# the gates, so that the net of the gates and the rclk trunk keeps its
# loads. The select pins share the nets of the root clock mux, scan_mode and
# its inverse. Each mode's case analysis holds scan_mode, so that the timer
# follows one input of each mux in each mode (read on a trial layout: in
# functional mode the ungated input carries no clock past the mux, and in
# shift mode the chain's input none).
#
# Trials on R37's ECO database, flat timing at SS:
# - R39, the mux's shift-mode input at the gate's output: the gate, an
#   ICGx1, drove a second branch and came 5.8 ps later, the low-threshold
#   mux took 3.5 ps more than the buffer it replaced, and aclk came 12.3 ps
#   later in functional mode (flat hold -5.5 ps at FF into the register file
#   block); the scan clock's registers still spread over 101.1 ps.
# - R40, the mux's shift-mode input on the gates' own clock net: that net's
#   driver, a BUFx2 of the root delay chain, came 4.3 ps later with the two
#   new branches, every clock about 6 ps later, and the rclk mean 626.1 ps
#   left its window of 565 to 625 ps (flat setup -0.2 ps). The super-low-
#   threshold mux in place of an aclk chain buffer added 1.4 ps; in place of
#   a pclk chain buffer, whose load is a BUFx2, 5.4 ps with the slower edge.
#   Flat hold at FF was then -0.3 ps, on an agent input into stop 1 (R37:
#   +0.7 ps).
#
# - R41, as below with the aclk mux in place of the chain's second buffer
#   (aclk about 68 ps earlier in shift mode): flat timing passed in every
#   mode and corner, the scan clock's registers within 85.9 ps at SS, but
#   the sign-off command, which also times the scan flip-flops' D pins in
#   shift mode, read hold at -6.9 ps at SS from a register file register
#   (an aclk register) into a slot manager's rclk register: the bypass had
#   brought the aclk launch 68 ps closer to the rclk capture.
#
# Offsets removed in shift mode at SS, from R37's, R40's and R41's timing:
# the bypass clock leaves its buffer about 16 ps before the gates' clock net
# (149 ps against 165 ps) and each gate takes about 32 ps, so that with each
# mux in place of its chain's first buffer aclk comes about 49 ps earlier
# and pclk about 48 ps. That brings the divided clocks' registers into the
# late half of the spread of the rclk registers and the SRAM clock pins
# (590.5 to 676.3 ps on R41 in shift mode; aclk 671.8 to 710.6 ps and pclk
# 655.7 to 712.8 ps in functional mode), which sets the scan clock's spread,
# and keeps the shift-mode relation of aclk and pclk launches to rclk
# captures within about 20 ps of the functional one.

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

# The bypass clock: a buffer beside the driver of the gates' clock net, on
# that driver's input, made once for both gates.
proc shift_clock_source {gate} {
  set block [ord::get_db_block]
  set net [$block findNet clock_shift_bypass_net]
  if {$net ne "NULL"} {
    return $net
  }
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "shift clock bypass: the divider gates' clock net has no buffer as its driver"
  }
  set driver [$driver getInst]
  set input [[$driver findITerm A] getNet]
  set mark [$input isDoNotTouch]
  $input setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clock_shift_bypass_root]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_shift_bypass_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $input setDoNotTouch $mark
  puts [format "shift clock bypass: %s on %s, beside %s" [$buffer getName] [$input getName] [$driver getName]]
  return $net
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
  set source [shift_clock_source $gate]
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

  # The chain's last buffer, when it comes after the mux, takes the super-
  # low threshold where it has another, which gives back about the mux's
  # delay over the buffer that it replaced (before any route, on R37's
  # database: 3.8 ps at SS for the aclk chain's third buffer; the pclk chain
  # is of that threshold throughout).
  foreach inst [lrange $chain [expr {max($bypassed + 1, [llength $chain] - 1)}] end] {
    set name [[$inst getMaster] getName]
    if {[regsub {_(L|R)$} $name {_SL} faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
      set mark [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $faster]
      $inst setDoNotTouch $mark
      puts "shift clock bypass $clock: [$inst getName] from $name to $faster"
    }
  }
  puts [format "shift clock bypass %s: %s (%d of %d chain buffers) replaced by %s at (%.2f, %.2f); %d buffers bypassed in shift mode" \
    $clock $replaced_name [expr {$bypassed + 1}] [llength $chain] $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $bypassed]
}

shift_clock_bypass aclk u_clock_divider.u_agent_gate.u_icg 0 AO22x2_ASAP7_75t_SL
shift_clock_bypass pclk u_clock_divider.u_power_gate.u_icg 0 AO22x2_ASAP7_75t_SL
