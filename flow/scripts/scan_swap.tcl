# =============================================================================
# scan_swap.tcl : scan flip-flops and clock gate test enables
# =============================================================================

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]

# =============================================================================
# Flip-flop swap
# =============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, which swapMaster refuses, so
# each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orientation
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "Swapped $swapped flip-flops to scan flip-flops"

# =============================================================================
# Clock gate test enables
# =============================================================================

# Synthesis ties SE low. In shift mode every gate must pass its clock, so
# every gate takes scan_mode.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_mode} {
    $test_enable disconnect
    $test_enable connect $scan_mode
    incr gates
  }
}
puts "Tied the test enable of $gates clock gates to scan_mode"

# Ties left with no load
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} {
    continue
  }
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}

global_connect
write_db $::env(OUTPUT)
