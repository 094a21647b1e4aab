# ----------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of each clock tree
# ----------------------------------------------------------------------

source scripts/report_load.tcl

set insertion_limit 350
set skew_limit      80

# Each tree starts at its root clock_mux and is named by its functional clock
set trees {
  clk_core u_clock_mux_core/u_mux
  clk_tx   u_clock_mux_tx/u_mux
  pclk     u_clock_mux_apb/u_mux
}

# OpenSTA passes no clock through an ICG whose SE or ENA is held by case
# analysis, so in shift the registers and macros below the clock gates
# would have no arrival. scan_en is released here, since it reaches the
# clock network only at the gates' SE pins. The placement estimate is made
# again, so that the gated nets take the clock wire RC.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  if { $spef eq "" } {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

source scripts/clock_sinks.tcl

# Walk from the root through every cell that is not a register or macro.
# A register or macro reached on a data pin ends the walk there.
proc tree_sinks { root } {
  global registers
  set cell [get_cells -quiet $root]
  if { $cell eq "" } {
    give_up tree_root "no cell $root"
  }
  set drivers [get_pins -of_objects $cell -filter "direction == output"]
  set visited [dict create]
  set sinks {}
  set data_loads 0
  while { [llength $drivers] > 0 } {
    set drivers [lassign $drivers driver]
    set net [get_nets -quiet -of_objects $driver]
    if { $net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]] } {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if { [is_sink $load $load_cell] } {
        lappend sinks $load
      } elseif { [dict exists $registers [get_full_name $load_cell]] || [is_macro $load_cell] } {
        incr data_loads
      } else {
        lappend drivers {*}[get_pins -of_objects $load_cell -filter "direction == output"]
      }
    }
  }
  return [list $sinks $data_loads]
}

set tree_pins [dict create]
set owner [dict create]
dict for {tree root} $trees {
  lassign [tree_sinks $root] sinks data_loads
  if { [llength $sinks] == 0 } {
    give_up ${tree}_sinks "no register or macro clock pin below $root"
  }
  set macro_pins 0
  foreach pin $sinks {
    dict lappend owner [get_full_name $pin] $tree
    if { [is_macro [get_cells -of_objects $pin]] } {
      incr macro_pins
    }
  }
  dict set tree_pins $tree $sinks
  report_line [format "INFO %-8s root %-22s sinks %6d  macro pins %2d  data loads %d" \
                 $tree $root [llength $sinks] $macro_pins $data_loads]
}

# Every register and macro clock pin belongs to exactly one tree
set expected [dict create]
foreach pin [all_registers -clock_pins] {
  dict set expected [get_full_name $pin] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [is_sink $pin $cell] } {
        dict set expected [get_full_name $pin] 1
      }
    }
  }
}
set outside 0
dict for {name value} $expected {
  if { ![dict exists $owner $name] } {
    if { $outside < 5 } {
      report_line "INFO outside every tree: $name"
    }
    incr outside
  }
}
set shared 0
dict for {name owners} $owner {
  if { [llength $owners] > 1 } {
    incr shared
  }
}
verdict sinks_outside_trees $outside 0
verdict sinks_in_two_trees  $shared  0

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# A register's late clock arrival holds the source latency, which the
# timer's own latency report gives for each clock
proc source_latency { clock } {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock]
  set text [sta::redirect_string_end]
  if { ![regexp {rise -> rise\s+min\s+max\s+\S+\s+(\S+) source latency} $text -> latency] } {
    give_up source_latency "no source latency for $clock in the latency report"
  }
  return $latency
}

proc arrivals { pins } {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc statistics { values } {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc unclocked { values } {
  set count 0
  foreach value $values {
    if { ![string is double -strict $value] || abs($value) > 1e9 } {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------
# Latency and skew
# ----------------------------------------------------------------------

set all_insertion {}
dict for {tree sinks} $tree_pins {
  set clocks {}
  foreach pin $sinks {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 } {
    give_up ${tree}_clock "clocks {$clocks} reach the tree"
  }
  set total [arrivals $sinks]
  set missing [unclocked $total]
  verdict ${tree}_unclocked_sinks $missing 0
  if { $missing > 0 } {
    continue
  }

  set source [source_latency $clocks]
  set network {}
  foreach arrival $total {
    lappend network [expr {$arrival - $source}]
  }
  lappend all_insertion {*}$total
  lassign [statistics $network] network_min network_mean network_max
  lassign [statistics $total] total_min total_mean total_max
  set latest  [lindex $sinks [lsearch -exact -real $total $total_max]]
  set earliest [lindex $sinks [lsearch -exact -real $total $total_min]]

  report_line [format "INFO %-8s clock %-9s source %7.1f ps" $tree $clocks $source]
  report_line [format "INFO %-8s network   min %7.1f  mean %7.1f  max %7.1f ps" \
                 $tree $network_min $network_mean $network_max]
  report_line [format "INFO %-8s insertion min %7.1f  mean %7.1f  max %7.1f ps" \
                 $tree $total_min $total_mean $total_max]
  report_line "INFO $tree earliest [get_full_name $earliest] latest [get_full_name $latest]"

  # The interface budget binds clk_core in functional mode
  if { $tree eq "clk_core" && $mode eq "func" } {
    verdict clk_core_insertion_ps $total_max $insertion_limit [get_full_name $latest]
  }
  verdict ${tree}_skew_ps [expr {$total_max - $total_min}] $skew_limit
}

# In shift the three trees share scan_clk, but no chain leaves its tree
if { $mode eq "shift" && [llength $all_insertion] > 0 } {
  lassign [statistics $all_insertion] spread_min spread_mean spread_max
  report_line [format "INFO scan_clk spread over the trees %7.1f ps" [expr {$spread_max - $spread_min}]]
}

finish
