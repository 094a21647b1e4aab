# ----------------------------------------------------------------------
# region_report.tcl
# clk_core arrival by quadrant and spine
# ----------------------------------------------------------------------

source scripts/report_load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# Each region is fed from the root mux by a feed of its own. The sinks
# are split into quadrants at the medians, x first and then y, so the
# quadrants are numbered SW, NW, SE and NE.
set regions {
  clock_feed_0_0     SW
  clock_feed_1_0     NW
  clock_feed_2_0     SE
  clock_feed_3_0     NE
  clock_spine_feed_0 spine
}

set root_name u_clock_mux_core/u_mux
set root [get_cells -quiet $root_name]
if { $root eq "" } {
  give_up clk_core_root "no cell $root_name"
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
report_line [format "INFO clk_core pin at (%.1f, %.1f) um" $pin_x $pin_y]

# ----------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------

source scripts/clock_sinks.tcl

proc output_pins { cell } {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Sinks directly on the root net belong to no region. Below the root,
# the walk passes every cell that is not a register or macro.
set region_of_pin [dict create]
set visited [dict create]
set queue {}
foreach driver [output_pins $root] {
  lappend queue [list $driver none]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue entry]
  lassign $entry driver region
  set net [get_nets -quiet -of_objects $driver]
  if { $net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]] } {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if { [is_sink $load $cell] } {
      dict set region_of_pin [get_full_name $load] $region
    } elseif { ![dict exists $registers $name] && ![is_macro $cell] } {
      set next $region
      if { $region eq "none" && [dict exists $regions $name] } {
        set next [dict get $regions $name]
      }
      foreach output [output_pins $cell] {
        lappend queue [list $output $next]
      }
    }
  }
}
if { [dict size $region_of_pin] == 0 } {
  give_up clk_core_sinks "no register or macro clock pin below $root_name"
}

# Every clk_core register and macro clock pin must be in one region
set expected 0
set missing 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if { "clk_core" ni $clocks } {
    continue
  }
  incr expected
  if { ![dict exists $region_of_pin [get_full_name $pin]] } {
    if { $missing < 5 } {
      report_line "INFO clk_core sink below no region feed: [get_full_name $pin]"
    }
    incr missing
  }
}
dict for {name region} $region_of_pin {
  if { $region eq "none" } {
    if { $missing < 5 } {
      report_line "INFO clk_core sink below no region feed: $name"
    }
    incr missing
  }
}
report_line "INFO clk_core register clock pins $expected, sinks below the root [dict size $region_of_pin]"
verdict clk_core_sinks_outside_regions $missing 0

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

proc sink_place { pin_name } {
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_distance { place } {
  return [expr {abs([lindex $place 0] - $::pin_x) + abs([lindex $place 1] - $::pin_y)}]
}

set arrivals [dict create]
set unclocked 0
dict for {name region} $region_of_pin {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
    incr unclocked
    continue
  }
  dict lappend arrivals $region [list $name $arrival]
}
verdict clk_core_unclocked_sinks $unclocked 0

report_line [format "REGION %-6s %6s %8s %8s %8s %10s %12s  %s" \
               region sinks min mean max latest_um earliest_um latest]
set latest_pins {}
foreach region [concat [dict values $regions] none] {
  if { ![dict exists $arrivals $region] } {
    continue
  }
  set entries [lsort -real -index 1 [dict get $arrivals $region]]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  lassign [lindex $entries 0] earliest minimum
  lassign [lindex $entries end] latest maximum
  set near [sink_place $earliest]
  set far  [sink_place $latest]
  report_line [format "REGION %-6s %6d %8.1f %8.1f %8.1f %10.1f %12.1f  %s at (%.1f, %.1f)" \
                 $region [llength $entries] $minimum [expr {$total / [llength $entries]}] $maximum \
                 [pin_distance $far] [pin_distance $near] $latest {*}$far]
  lappend latest_pins $region $latest
}

# Farthest sink of each region
foreach region [dict values $regions] {
  if { ![dict exists $arrivals $region] } {
    continue
  }
  set farthest ""
  set farthest_distance -1.0
  foreach entry [dict get $arrivals $region] {
    set distance [pin_distance [sink_place [lindex $entry 0]]]
    if { $distance > $farthest_distance } {
      set farthest_distance $distance
      set farthest $entry
    }
  }
  report_line [format "FARTHEST %-6s %8.1f um %8.1f ps  %s" \
                 $region $farthest_distance [lindex $farthest 1] [lindex $farthest 0]]
}

# ----------------------------------------------------------------------
# Path to the latest sink of each region
# ----------------------------------------------------------------------

# Each clock cell from the sink up to the root, with the arrival at its
# output and its place
proc clock_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}

proc clock_input_of { cell } {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if { $pin ne "" } {
      return $pin
    }
  }
  return ""
}

foreach {region sink} $latest_pins {
  set steps {}
  set pin [get_pins $sink]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $pin]
    if { $driver eq "" } {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend steps [list [get_full_name $cell] [get_property $cell ref_name] \
                     [get_property $driver arrival_max_rise] [sink_place [get_full_name $driver]]]
    if { [get_full_name $cell] eq $root_name } {
      break
    }
    set pin [clock_input_of $cell]
    if { $pin eq "" } {
      break
    }
  }
  foreach step [lreverse $steps] {
    lassign $step name master arrival place
    report_line [format "PATH %-6s %-44s %-22s %7.1f  (%.1f, %.1f)" \
                   $region $name $master $arrival {*}$place]
  }
  report_line [format "PATH %-6s %-44s %-22s %7.1f  (%.1f, %.1f)" \
                 $region $sink sink [get_property [get_pins $sink] arrival_max_rise] {*}[sink_place $sink]]
}

finish
