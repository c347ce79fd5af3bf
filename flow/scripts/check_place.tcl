# =============================================================================
# check_place.tcl : constraint, placement and supply reports of a stage
# =============================================================================

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl

set failures {}

# =============================================================================
# Constraints
# =============================================================================

# OpenSTA only warns when a name matches nothing, so its messages are read.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    lappend failures "check_setup: $warning"
  }
}

# =============================================================================
# Placement and macros
# =============================================================================

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed"
}
puts "PASS constraints, placement, macros and supplies"
