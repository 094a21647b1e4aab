# ----------------------------------------------------------------------
# handoff_check_netlist.tcl
# Logical and physical netlists linked and compared
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set logical  [required_file [required_env HANDOFF_NETLIST]]
set physical [required_file [required_env HANDOFF_PHYSICAL]]

# Warnings of a read and link, and the count of each cell master
proc load_netlist { path } {
  sta::redirect_string_begin
  set status [catch {
    read_verilog $path
    link_design bonny_jta
  } message]
  set text [sta::redirect_string_end]
  set warnings {}
  foreach line [split $text \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      lappend warnings $line
    }
  }
  if { $status } {
    lappend warnings "Error: $message"
  }
  set masters [dict create]
  if { !$status } {
    foreach cell [get_cells *] {
      dict incr masters [get_property $cell ref_name]
    }
  }
  return [list $warnings $masters]
}

read_corner_libraries SS

# Fill, decap and tap cells have no timing view
set physical_only {DECAP* FILLER* TAPCELL*}
proc is_physical_only { master } {
  global physical_only
  foreach pattern $physical_only {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Logical netlist
# ----------------------------------------------------------------------

# Every cell resolves to a Liberty cell, and none is physical only
lassign [load_netlist $logical] warnings logic_masters
set logic_ports [llength [get_ports *]]
set logic_count 0
set strays {}
dict for {master count} $logic_masters {
  incr logic_count $count
  if { [is_physical_only $master] } {
    lappend strays $master
  }
}
verdict netlist_logical [expr {[llength $warnings] == 0 && [llength $strays] == 0 && $logic_count > 0}] \
  "$logic_count cells, $logic_ports ports, [llength $warnings] link warnings [lrange $warnings 0 2] $strays"

# ----------------------------------------------------------------------
# Physical netlist
# ----------------------------------------------------------------------

# The same cells and ports with the fill, decap and tap cells and the two
# supplies added. Those cells link as black boxes, and nothing else may.
# The macros' Liberty views have no supply pins, so each macro's two
# supply connections warn as well.
lassign [load_netlist $physical] warnings physical_masters
set unexpected {}
set supply_warnings 0
foreach warning $warnings {
  if { [regexp {module (\S+) not found} $warning -> master] && [is_physical_only $master] } {
    continue
  }
  if { [regexp {port (VDD|VSS) not found} $warning] } {
    incr supply_warnings
    continue
  }
  lappend unexpected $warning
}
set macros 0
dict for {master count} $physical_masters {
  if { [llength [get_lib_cells -quiet */$master]] == 1 && [get_property [get_lib_cells */$master] is_memory] } {
    incr macros $count
  }
}
if { $supply_warnings != 2 * $macros } {
  lappend unexpected "$supply_warnings supply warnings for $macros macros"
}
set added 0
set differences {}
dict for {master count} $physical_masters {
  if { [is_physical_only $master] } {
    incr added $count
  } elseif { ![dict exists $logic_masters $master] || [dict get $logic_masters $master] != $count } {
    lappend differences $master
  }
}
dict for {master count} $logic_masters {
  if { ![dict exists $physical_masters $master] } {
    lappend differences $master
  }
}
set supplies [llength [get_ports -quiet {VDD VSS}]]
verdict netlist_physical [expr {[llength $unexpected] == 0 && [llength $differences] == 0 && $added > 0
                                && $supplies == 2 && [llength [get_ports *]] == $logic_ports + 2}] \
  "$added fill, decap and tap cells added, [llength $differences] masters differ [lrange $differences 0 4], $supplies supply ports, [llength $unexpected] other warnings [lrange $unexpected 0 2]"

puts "END failures $failures"
exit [expr {$failures > 0}]
