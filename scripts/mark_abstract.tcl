# =============================================================================
# mark_abstract.tcl : register-file model statement in a Liberty header
# =============================================================================

# tclsh scripts/mark_abstract.tcl LIBERTY NETLIST SDC CORNER OUTPUT
lassign $argv liberty netlist sdc corner output
if {[llength $argv] != 5} {
  puts "mark_abstract: FAIL, usage: LIBERTY NETLIST SDC CORNER OUTPUT"
  exit 1
}
foreach path [list $liberty $netlist $sdc] {
  if {![file readable $path]} {
    puts "mark_abstract: FAIL, $path cannot be read"
    exit 1
  }
}

# =============================================================================
# Register files in the netlist
# =============================================================================

set channel [open $netlist]
set instances [regexp -all -line {^\s*fakeregfile_64x64\s+\S+\s*\(} [read $channel]]
close $channel

set channel [open $sdc]
set derate ""
regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s+\[get_lib_cells\s+\*/fakeregfile_64x64\]} \
  [read $channel] -> derate
close $channel

# =============================================================================
# Statement
# =============================================================================

set tag [dict get {slow SS typical TT fast FF} $corner]
if {$instances == 0} {
  set statement "No register file inside, so no arc rests on the typical-only fakeregfile_64x64 model."
} else {
  set statement "Rests on the typical-only fakeregfile_64x64 model ($instances instances), read at $tag"
  if {$derate ne ""} {
    append statement [format " with its cell delays derated by %.0f%%" [expr {($derate - 1) * 100}]]
  }
  append statement ". Arcs through the register files are estimates."
}
append statement " Wires come from the single set of ASAP7 extraction rules, shared by every corner."

# The library group opens on the first line, and write_timing_model puts an
# empty comment attribute right below it.
set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel
if {![regexp {^\s*library\s*\(} [lindex $lines 0]]} {
  puts "mark_abstract: FAIL, $liberty does not open with a library group"
  exit 1
}
set line "  comment                        : \"$statement\";"
set at [lsearch -regexp [lrange $lines 0 20] {^\s*comment\s*:}]
if {$at >= 0} {
  lset lines $at $line
} else {
  set lines [linsert $lines 1 $line]
}

set channel [open $output w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "mark_abstract: [file tail $output], $instances register files"
