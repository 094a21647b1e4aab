# ----------------------------------------------------------------------
# handoff_bad.tcl
# Broken copies of the hand-off views for their checks
# ----------------------------------------------------------------------
#
# tclsh tests/cases/handoff_bad.tcl HANDOFF_DIR BAD_DIR

lassign $argv views bad

proc slurp { path } {
  set in [open $path rb]
  set text [read $in]
  close $in
  return $text
}

proc spill { path text } {
  set out [open $path wb]
  puts -nonewline $out $text
  close $out
}

proc replace_first { text old new } {
  set at [string first $old $text]
  if { $at < 0 } {
    puts stderr "handoff_bad: no '$old' to replace"
    exit 1
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

# dac_valid moved from the east edge to the west edge
set lef [slurp $views/bonny_jta.lef]
set start [string first "PIN dac_valid\n" $lef]
set rect  [string first "RECT" $lef [string first "LAYER" $lef $start]]
set end   [string first ";" $lef $rect]
spill $bad/lef_pin_edge.lef [string replace $lef $rect $end "RECT  0 100.008 0.24 100.032 ;"]

# The tool's own abstract, whose obstructions cover the pins
file copy -force $views/work/bonny_jta.stock.lef $bad/lef_stock.lef

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# The model as written, before the block's derates are folded in
file copy -force $views/work/bonny_jta_func_SS.raw.lib $bad/liberty_raw.lib

# A model cut off part way
set library [slurp $views/bonny_jta_func_SS.lib]
spill $bad/liberty_cut.lib [string range $library 0 [expr {[string length $library] * 2 / 5}]]

# ----------------------------------------------------------------------
# SDC, netlist, SPEF and GDS
# ----------------------------------------------------------------------

# A synchronizer stage under a name that the netlist does not have
set sdc [slurp $views/bonny_jta.func.sdc]
spill $bad/sdc_renamed.sdc [string map {u_sync_start/stage1 u_sync_start/stage_1} $sdc]

# One buffer of a master that no library holds
set netlist [slurp $views/bonny_jta.v]
spill $bad/netlist_unknown.v [replace_first $netlist " BUFx2_ASAP7_75t_L " " BUFx2_ASAP7_75t_X "]

# The parasitics of the tone_valid net left out
set spef [slurp $views/bonny_jta.SS.spef]
if { ![regexp -line {^(\*\d+) tone_valid$} $spef -> index] } {
  puts stderr "handoff_bad: tone_valid not in the SPEF name map"
  exit 1
}
set start [string first "*D_NET $index " $spef]
set end   [string first "*END" $spef $start]
if { $start < 0 || $end < 0 } {
  puts stderr "handoff_bad: no D_NET for tone_valid"
  exit 1
}
spill $bad/spef_dropped.spef [string replace $spef $start [expr {$end + 3}] ""]

# The first megabyte of the GDS
set in [open $views/bonny_jta.gds rb]
spill $bad/gds_cut.gds [read $in 1048576]
close $in
