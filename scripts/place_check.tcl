# ----------------------------------------------------------------------
# place_check.tcl
# Constraint, macro and grid checks on the placed database
# ----------------------------------------------------------------------
#
# openroad -exit scripts/place_check.tcl, from the project root, with
# MODE set to flow, func or shift. PLACE_CHECK_CASE names a script that
# alters the design after the SDC is read. The make target also fails on
# any object that the SDC names and the netlist lacks ("not found").

set work     [expr {[info exists env(FLOW_WORK)] ? $env(FLOW_WORK) : "build/flow"}]
set mode     [expr {[info exists env(MODE)] ? $env(MODE) : "flow"}]
set failures 0

proc verdict { name ok detail } {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if { !$ok } {
    incr failures
  }
}

if { ![file exists $work/placed.odb] } {
  puts "FAIL missing      $work/placed.odb"
  exit 1
}

# Slow corner views of the flow's threshold voltages and macros
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $work/placed.odb
read_sdc constraints/bonny_jta.$mode.sdc
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
if { [info exists env(PLACE_CHECK_CASE)] } {
  puts "Case $env(PLACE_CHECK_CASE)"
  source $env(PLACE_CHECK_CASE)
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every endpoint constrained, every register clocked, no loop
set report $work/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set findings [open $report]
set lines [split [string trim [read $findings]] \n]
close $findings

set endpoints {}
set other     {}
set listed    0
set section   ""
foreach line $lines {
  if { [regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed] } {
    set section endpoints
  } elseif { [string match Warning* $line] } {
    set section other
    lappend other $line
  } elseif { $line ne "" && $section eq "endpoints" } {
    lappend endpoints [string trim $line]
  }
}
if { [llength $endpoints] != $listed } {
  lappend other "[llength $endpoints] endpoint names read of $listed"
}

# Register clock pins fed through buffers alone by a clock gate that is
# clocked and whose SE is held at 1
set gate_of [dict create]
set held    0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name==SE"]
  set clock  [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
  if { [sta::pin_sim_logic_value $enable] ne "1" || [llength [get_property $clock clocks]] == 0 } {
    continue
  }
  incr held
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if { [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        dict set gate_of [get_full_name $load] [get_full_name $gate]
      }
    }
  }
}

# In shift OpenSTA passes no rising edge through an ICG whose SE is held
# at 1, so the registers behind it launch nothing and the endpoints that
# they alone feed have no arrival. Such an endpoint is waived when its own
# register is clocked and every startpoint of its fan-in is the clock pin
# of a register behind a gate held open. Any other is a failure.
set waived   {}
set unwaived {}
array set gate_count {}
foreach name $endpoints {
  set endpoint [get_pins -quiet $name]
  set is_port  [expr {[llength $endpoint] == 0}]
  if { $is_port } {
    set endpoint [get_ports -quiet $name]
  }
  if { $mode ne "shift" || [llength $endpoint] != 1 } {
    lappend unwaived $name
    continue
  }

  set reason ""
  if { !$is_port } {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock==1"] {
      if { [llength [get_property $clock_pin clocks]] == 0 } {
        set reason "[get_full_name $clock_pin] has no clock"
      }
    }
  }
  set gates {}
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if { $reason eq "" && [llength $starts] == 0 } {
    set reason "no startpoint"
  }
  foreach start [expr {$reason eq "" ? $starts : {}}] {
    set start [get_full_name $start]
    if { ![dict exists $gate_of $start] } {
      set reason "startpoint $start is not behind a gate held open"
      break
    }
    set gate [dict get $gate_of $start]
    if { $gate ni $gates } {
      lappend gates $gate
    }
  }

  if { $reason ne "" } {
    lappend unwaived "$name ($reason)"
  } else {
    lappend waived $name
    foreach gate $gates {
      incr gate_count($gate)
    }
  }
}

foreach name $unwaived {
  puts [format "FAIL %-12s %s" unconstrained $name]
}
if { [llength $waived] > 0 } {
  puts [format "WAIVE %-12s %s" setup_$mode \
    "[llength $waived] unconstrained endpoints fed only by registers behind [array size gate_count] of the $held clock gates held open by scan_en; signoff times them"]
  foreach gate [lsort -dictionary [array names gate_count]] {
    puts [format "WAIVE %-12s %6d endpoints behind %s" gate $gate_count($gate) $gate]
  }
}
verdict setup_$mode [expr {[llength $unwaived] == 0 && [llength $other] == 0}] \
  "[llength $unwaived] unconstrained endpoints left, [llength $other] other findings [lrange $other 0 2]"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ni {FIXED FIRM LOCKED} } {
    lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro &&
         [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
set placement_ok [expr {![catch { check_placement -verbose } message]}]
if { !$placement_ok } {
  lappend illegal $message
}
verdict macros [expr {[llength $macros] == 22 && [llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 2]"

# ----------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  set ok [expr {![catch { check_power_grid -net $net } message]}]
  verdict grid_$net $ok [expr {$ok ? "every $net pin reaches the M9 pins" : $message}]
}

puts "[expr {$failures == 0 ? "PASS" : "FAIL"}] place check in $mode, $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
