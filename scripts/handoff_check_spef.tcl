# ----------------------------------------------------------------------
# handoff_check_spef.tcl
# Parasitics read on the netlist with every loaded net annotated
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set spef    [required_file [required_env HANDOFF_SPEF]]
set netlist [required_file [required_env HANDOFF_NETLIST]]

read_corner_libraries SS
read_verilog $netlist
link_design bonny_jta

set warnings [read_warnings {read_spef $spef}]
verdict spef_read [expr {[llength $warnings] == 0}] \
  "[file tail $spef] on [file tail $netlist], [llength $warnings] warnings [lrange $warnings 0 2]"

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

# A driver without a load has no wire and no entry in the SPEF (unread
# inputs, unused macro outputs, the tree builder's dummy loads). Every
# other driver must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  verdict spef_annotated 0 "annotation report not understood"
  exit 1
}
set loaded {}
set unresolved {}
set listed 0
foreach line [split $text \n] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
    set others 1
  } elseif { $port ne "" } {
    set net [get_nets -quiet $name]
    set others 0
  } else {
    lappend unresolved $name
    continue
  }
  if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > $others } {
    lappend loaded $name
  }
}
verdict spef_annotated [expr {[llength $loaded] == 0 && [llength $unresolved] == 0 && $partial == 0
                              && $listed == $unannotated}] \
  "$unannotated drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 4],\
 [llength $unresolved] not found [lrange $unresolved 0 2], $partial partly annotated"

puts "END failures $failures"
exit [expr {$failures > 0}]
