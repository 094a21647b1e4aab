# ----------------------------------------------------------------------
# tree_report.tcl
# clk_core arrival at each tree level at one corner
# ----------------------------------------------------------------------

source scripts/report_load.tcl

set block [ord::get_db_block]

# On a placed database the tree is built first, as the flow builds it,
# so that each level can be estimated before the tree is routed
if { [info exists env(TREE_BUILD)] && $env(TREE_BUILD) eq "1" } {
  unset_propagated_clock [all_clocks]
  source flow/clock_tree.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc arrival { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    give_up arrival "no pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

proc driver_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

proc clock_input { instance } {
  set input [$instance findITerm A]
  if { $input eq "NULL" } {
    set input [$instance findITerm CLK]
  }
  return $input
}

proc summary { values } {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

proc level_line { name values } {
  lassign [summary $values] low mean high
  report_line [format "LEVEL %-22s %5d %8.1f %8.1f %8.1f" $name [llength $values] $low $mean $high]
}

# ----------------------------------------------------------------------
# Cells of the tree by level
# ----------------------------------------------------------------------

# Arrival at each level's output, in ps, including the source latency
report_line [format "LEVEL %-22s %5s %8s %8s %8s" level cells min mean max]
level_line root_mux [list [arrival u_clock_mux_core/u_mux/Y]]
foreach {level pattern} {feed clock_feed_* pad clock_pad_* quadrant clock_htree_* tap clock_tap_*_? \
                         spine clock_spine} {
  set values {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if { [string match $pattern $name] && ![string match *leaf* $name] && ![string match *gate* $name] } {
      lappend values [arrival $name/Y]
    }
  }
  if { [llength $values] } {
    level_line $level $values
  }
}

# Leaves and sinks of each quadrant, found from each register upwards
set leaves {}
set sinks  {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [lsearch [lmap clock $clocks {get_property $clock full_name}] clk_core] < 0 } {
    continue
  }
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$instance getMaster] isBlock] } {
    continue
  }
  set leaf [driver_of [$instance findITerm [get_property $pin lib_pin_name]]]
  if { $leaf eq "" } {
    continue
  }
  set tap [driver_of [clock_input $leaf]]
  set group other
  if { $tap ne "" && [regexp {^clock_tap_(\d+)_} [$tap getName] -> quadrant] } {
    set group quadrant_$quadrant
  } elseif { $tap ne "" && [$tap getName] eq "clock_spine" } {
    set group spine
  }
  set kind [expr {[string match ICG* [[$leaf getMaster] getName]] ? "gate" : "buffer"}]
  dict set leaves [$leaf getName] [list "$group $kind" [arrival [$leaf getName]/[expr {$kind eq "gate" ? "GCLK" : "Y"}]]]
  dict lappend sinks $group [get_property $pin arrival_max_rise]
}
# Macro clock pins on clk_core
foreach instance [$block getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set pin [get_pins -quiet [$instance getName]/$pin_name]
    if { $pin eq "" } {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
    if { [lsearch $clocks clk_core] >= 0 } {
      dict lappend sinks macro [get_property $pin arrival_max_rise]
    }
  }
}

set leaf_levels {}
dict for {name entry} $leaves {
  dict lappend leaf_levels [lindex $entry 0] [lindex $entry 1]
}
foreach key [lsort [dict keys $leaf_levels]] {
  level_line "leaf [join $key]" [dict get $leaf_levels $key]
}
set all {}
foreach group [lsort [dict keys $sinks]] {
  level_line "sinks $group" [dict get $sinks $group]
  lappend all {*}[dict get $sinks $group]
}
lassign [summary $all] low mean high
level_line "sinks all" $all
report_line [format "SKEW clk_core %.1f" [expr {$high - $low}]]
finish
