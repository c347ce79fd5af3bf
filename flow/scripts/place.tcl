# =============================================================================
# place.tcl : timing-driven placement, scan stitching and legalization
# =============================================================================

source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# =============================================================================
# Credit registers
# =============================================================================

# The credit loop leaves a stop's eject decision, passes the slot manager's
# credit registers and returns to the stop within one ring cycle. Global
# placement pulled some of these registers 130 um away from their stop's
# credit pins (R16), so each slot manager's set is held in a region in the
# rows under those pins. The regions are made here, after the scan swap,
# which rebuilds every flip-flop and would empty a group made earlier.
if {[info exists credit_region_width]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach stop {0 1 2 3} {
    set inst [$block findInst u_stop$stop]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match credit_* [[$iterm getMTerm] getName]]} {
        lappend pins [[$iterm getBBox] xCenter]
      }
    }
    set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    set half_width [expr {round($credit_region_width * $units / 2)}]
    set bottom [[$inst getBBox] yMin]
    set region [odb::dbRegion_create $block credit_region$stop]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$middle - $half_width}] [expr {$bottom - round($credit_region_height * $units)}] \
      [expr {$middle + $half_width}] $bottom
    set group [odb::dbGroup_create $region credit_group$stop]
    set prefix "g_stop\\\[$stop\\\].u_slot_manager.credit_"
    foreach register [$block getInsts] {
      if {[string first $prefix [$register getName]] == 0 && [[$register getMaster] isSequential]} {
        $group addInst $register
      }
    }
    if {![llength [$group getInsts]]} {
      error "no credit register of stop $stop was found"
    }

    # The eject decision selects the next state of every slot manager
    # register, and global placement drew stop 0's and stop 3's sets 130 to
    # 175 um toward the register file at the middle (R45), which put 420 um
    # of wire on the credit loop. The rest of the set is held below the
    # credit region.
    if {[info exists slot_region_width]} {
      set half_width [expr {round($slot_region_width * $units / 2)}]
      set left [expr {$middle - $half_width}]
      set right [expr {$middle + $half_width}]

      # The register files' pins face the logic between the banks, and the
      # region keeps clear of them, since a region that reached them
      # overflowed the rows beside them in global route (R45).
      set clearance [expr {round($slot_region_clearance * $units)}]
      foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || [string match u_stop* [$macro getName]]} {
          continue
        }
        set box [$macro getBBox]
        if {[$box xMax] + $clearance > $left && [$box xMax] < $middle} {
          set left [expr {[$box xMax] + $clearance}]
        }
        if {[$box xMin] - $clearance < $right && [$box xMin] > $middle} {
          set right [expr {[$box xMin] - $clearance}]
        }
      }
      set core [$block getCoreArea]
      set region [odb::dbRegion_create $block slot_region$stop]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region $left [$core yMin] $right \
        [expr {$bottom - round($credit_region_height * $units)}]
      set group [odb::dbGroup_create $region slot_group$stop]
      set prefix "g_stop\\\[$stop\\\].u_slot_manager."
      foreach register [$block getInsts] {
        if {[string first $prefix [$register getName]] == 0 && [[$register getMaster] isSequential]
            && [$register getGroup] eq "NULL"} {
          $group addInst $register
        }
      }
      if {![llength [$group getInsts]]} {
        error "no slot manager register of stop $stop was found"
      }
      puts [format "stop %d: %d slot manager registers in %s, x %.1f to %.1f um" $stop [llength [$group getInsts]] \
        [$region getName] [expr {double($left) / $units}] [expr {double($right) / $units}]]
    }
  }
}

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -density $place_density
write_db $::env(BUILD)/global.odb

# =============================================================================
# Scan chains
# =============================================================================

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# =============================================================================
# Port buffers and electrical repair
# =============================================================================

estimate_parasitics -placement
buffer_ports
repair_design

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
write_def $::env(BUILD)/placed.def

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set reports $::env(BUILD)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1

# Slack at the data pins of each clock's own registers, macros left out
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  foreach pin [all_registers -clock $clock -data_pins] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || $name ni [lmap active [get_property $clock_pin clocks] {get_name $active}]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts [format "%-9s WNS %8.1f ps  TNS %10.1f ps (register endpoints)" $name $worst $total]
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

# Cell count and threshold voltage mix, taps left out
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  switch -regexp -matchvar vt -- $master {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    default          { dict incr counts other }
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d, flip-flops %d, clock gates %d, SLVT %.1f%% (LVT %d, RVT %d, SLVT %d, macros %d)" \
  $total $flops $gates [expr {100.0 * [dict get $counts SLVT] / $total}] \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts other]]
