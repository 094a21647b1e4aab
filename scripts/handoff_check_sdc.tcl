# ----------------------------------------------------------------------
# handoff_check_sdc.tcl
# Written constraints read back on the netlist
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set sdc     [required_file [required_env HANDOFF_SDC]]
set netlist [required_file [required_env HANDOFF_NETLIST]]

read_corner_libraries SS
read_verilog $netlist
link_design bonny_jta

set warnings [read_warnings {read_sdc $sdc}]
verdict sdc_read [expr {[llength $warnings] == 0}] \
  "[file tail $sdc] on [file tail $netlist], [llength $warnings] warnings [lrange $warnings 0 2]"

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
verdict sdc_clocks [expr {[llength $clocks] > 0}] "clocks {$clocks}"

puts "END failures $failures"
exit [expr {$failures > 0}]
