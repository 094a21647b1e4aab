# ----------------------------------------------------------------------
# handoff_check_sdc.tcl
# Written constraints read back on the netlist
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set sdc     [required_file [required_env HANDOFF_SDC]]
set netlist [required_file [required_env HANDOFF_NETLIST]]
set failures 0

proc verdict { name ok detail } {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if { !$ok } {
    incr failures
  }
}

read_corner_libraries SS
read_verilog $netlist
link_design bonny_jta

# Every warning of the read counts, since a name that the netlist lacks
# shows only as a warning and the command is then dropped
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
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
verdict sdc_read [expr {[llength $warnings] == 0}] \
  "[file tail $sdc] on [file tail $netlist], [llength $warnings] warnings [lrange $warnings 0 2]"

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
verdict sdc_clocks [expr {[llength $clocks] > 0}] "clocks {$clocks}"

puts "END failures $failures"
exit [expr {$failures > 0}]
